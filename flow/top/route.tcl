source [file dirname [info script]]/../stages.tcl

read_corner_stage $results_dir/cts.odb
read_built_sdc
set_wire_values

# global route
# Signals go up to TopMetal1, over the engines where their TopMetal1 straps leave tracks.
# Crowding Metal2 slows detailed routing most, so the lower layers keep the larger share
# of their tracks free.
set_routing_layers -signal Metal2-TopMetal1
lassign [route_globally {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}] full_overflow overflow

# timing repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
file delete $reports_dir/congestion.rpt
global_route -end_incremental
set overflow [count_markers $reports_dir/congestion.rpt]

# diodes at the engines' edges
# The engines' abstract states no gate area on its inputs and no diffusion on its
# outputs, so the antenna check can't judge the wires that cross its edge. Every engine
# input gets a diode beside its pin, and every gate that an engine drives gets one beside
# it. They go in after repair, so that no buffer comes between a diode and its gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc place_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master engine_diode_$diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_count
}

global_route -start_incremental
foreach engine [macro_instances] {
  if {[[$engine getMaster] getName] ne "vamos_engine"} {
    continue
  }
  set outline [$engine getBBox]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMax] >= [$outline yMax]} {
        set y [$outline yMax]
      } else {
        set y [expr {[$outline yMin] - [$diode_master getHeight]}]
      }
      place_diode $net $x $y
    } elseif {$direction eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {$gate eq $engine || ![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        place_diode $net [expr {$x + [[$gate getMaster] getWidth]}] $y
      }
    }
  }
}
puts "antenna: $diode_count diodes at the engines' edges"
global_connect
detailed_placement
check_placement
file delete $reports_dir/congestion.rpt
global_route -end_incremental
set overflow [count_markers $reports_dir/congestion.rpt]

# antennas of the top's own wires
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

place_fill

# detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
save_stage routed

# extracted timing
# Hold on extracted wires can read up to 0.1 ns below what the global routes gave. Where
# setup is short of the goal or hold keeps less than half its margin, one round of repair on the
# extracted wires follows.
read_extracted routed
if {![timing_met $setup_goal 0.05]} {
  repair_routed $setup_margin 0.1
  file copy -force $reports_dir/repair_drc.rpt $reports_dir/route_drc.rpt
  save_stage routed
  read_extracted routed
}
set drc_count [count_markers $reports_dir/route_drc.rpt]
set antenna_count [check_antennas -report_file $reports_dir/antenna.rpt]
report_stage route [dict create overflow $full_overflow overflow_adjusted $overflow drc $drc_count antennas $antenna_count \
  edge_diodes $diode_count]
