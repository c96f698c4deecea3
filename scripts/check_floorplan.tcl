# Holds a level's layout and the flow's settings to the floorplan targets of the specification.
# LEVEL is engine or top, STAGE is start (the floorplan before any cell is added) or placed.

set level $::env(LEVEL)
set stage $::env(STAGE)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file dirname [info script]]/..]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  if {[file exists $platform_dir/lef/$master.lef]} {
    read_lef $platform_dir/lef/$master.lef
  } else {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set opened 0

# listed misses
# With PENDING set, an item whose row floorplan-NAME stands in that list is reported open and
# does not fail the check, and a listed item that passes fails it, since its row must go.
set listed {}
if {[info exists ::env(PENDING)]} {
  set pending [open $::env(PENDING)]
  while {[gets $pending line] >= 0} {
    if {[regexp {^floorplan-(\S+)\s} $line -> item]} {
      lappend listed $item
    }
  }
  close $pending
}

proc report_item {name passed detail} {
  global failures listed
  if {$name in $listed} {
    if {$passed} {
      puts "FAIL $name: $detail, but signoff/pending still lists floorplan-$name"
      incr failures
    } else {
      puts "OPEN $name: $detail (listed in signoff/pending)"
      incr ::opened
    }
  } elseif {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global scale
  return [expr {$value / $scale}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 0.01 && $oy0 <= $iy0 + 0.01 && $ox1 >= $ix1 - 0.01 && $oy1 >= $iy1 - 0.01}]
}

# gap between two boxes, negative where they overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
}

proc macros {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {part} {
  foreach inst [macros] {
    if {[string match "*${part}*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

proc core_box {} {
  global block
  set rows [$block getRows]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach row $rows {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    set x0 [expr {min($x0, $rx0)}]
    set y0 [expr {min($y0, $ry0)}]
    set x1 [expr {max($x1, $rx1)}]
    set y1 [expr {max($y1, $ry1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# limits and flow settings
set limits_file [expr {$level eq "engine" ? "vamos_engine" : "vamos_canceller"}]
set limits_text [read [open $root/signoff/$limits_file.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> top_supply_layer
set place_text [read [open $root/flow/$level/place.tcl]]
set flow_layers ""
regexp -line {^\s*set_routing_layers\s+-signal\s+(\S+)-(\S+)} $place_text -> flow_bottom flow_layers

set tech [ord::get_db_tech]
proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# utilization at start
if {$level eq "engine" && $stage eq "start"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [core_box] x0 y0 x1 y1
  set utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
  report_item utilization [expr {abs($utilization - 53.0) <= 0.5}] \
    [format "%.2f%% of the core (target 53%% within 0.5)" $utilization]
}

if {$stage eq "placed"} {

  # pin sides
  set misplaced {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {$level eq "engine"} {
      set side north
    } elseif {[string match ingress_* $name]} {
      set side west
    } elseif {[string match egress_* $name]} {
      set side east
    } else {
      set side south
    }
    incr pin_count
    foreach pin [$bterm getBPins] {
      lassign [box_um [$pin getBBox]] px0 py0 px1 py1
      set on_side [dict create \
        north [expr {abs($py1 - $die_y1) < 0.01}] south [expr {abs($py0 - $die_y0) < 0.01}] \
        west [expr {abs($px0 - $die_x0) < 0.01}] east [expr {abs($px1 - $die_x1) < 0.01}]]
      if {![dict get $on_side $side]} {
        lappend misplaced "$name (wants $side)"
      }
    }
  }
  report_item pin_sides [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
    [expr {[llength $misplaced] == 0 ? "$pin_count signal pins on their edges" : "off their edge: [lrange $misplaced 0 7]"}]

  # routing layers
  report_item routing_layers [expr {$flow_layers eq $top_layer}] \
    "the flow routes signals up to '$flow_layers', the limit is $top_layer"
  set wrong_pins {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne $top_supply_layer} {
            lappend wrong_pins "[$bterm getName] on $layer"
          }
        } elseif {[layer_number $layer] > [layer_number $top_layer]} {
          lappend wrong_pins "[$bterm getName] on $layer"
        }
      }
    }
  }
  report_item pin_layers [expr {[llength $wrong_pins] == 0}] \
    [expr {[llength $wrong_pins] == 0 ? "signal pins up to $top_layer, supply pins on $top_supply_layer" : [lrange [lsort -unique $wrong_pins] 0 7]}]
  set high_wires {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [layer_number [[$wire getTechLayer] getName]] > [layer_number $top_supply_layer]} {
          lappend high_wires "[$net getName] on [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  report_item grid_layers [expr {[llength $high_wires] == 0}] \
    [expr {[llength $high_wires] == 0 ? "grid up to $top_supply_layer" : [lrange [lsort -unique $high_wires] 0 7]}]

  # macro orientations and channels
  if {$level eq "engine"} {
    set orientations {burst_store_0 MX burst_store_1 MX residual_store R90 coefficient_store R270}
  } else {
    set orientations {u_engine_0 R0 u_engine_1 MX u_engine_2 MX u_engine_3 R0}
  }
  foreach {part wanted} $orientations {
    set inst [find_macro $part]
    if {$inst eq ""} {
      report_item orientation_$part 0 "no macro named *$part*"
      continue
    }
    set actual [$inst getOrient]
    report_item orientation_$part [expr {$actual eq $wanted}] "$actual (plan $wanted)"
  }

  if {$level eq "engine"} {
    set narrow {}
    set memories [macros]
    for {set i 0} {$i < [llength $memories]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
        set a [lindex $memories $i]
        set b [lindex $memories $j]
        set gap [box_gap [box_um [$a getBBox]] [box_um [$b getBBox]]]
        if {$gap < 39.99} {
          lappend narrow "[$a getName] to [$b getName] [format %.2f $gap] um"
        }
      }
    }
    report_item macro_channels [expr {[llength $narrow] == 0}] \
      [expr {[llength $narrow] == 0 ? "every channel between macros is 40 um or wider" : $narrow}]
  }

  # halos: no cell within 20 um of a macro
  set crowded {}
  foreach macro [macros] {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set halo [list [expr {$mx0 - 19.99}] [expr {$my0 - 19.99}] [expr {$mx1 + 19.99}] [expr {$my1 + 19.99}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      if {[overlaps $halo [box_um [$inst getBBox]]]} {
        lappend crowded "[$inst getName] by [$macro getName]"
      }
    }
  }
  report_item macro_halos [expr {[llength $crowded] == 0}] \
    [expr {[llength $crowded] == 0 ? "no cell within 20 um of a macro" : "[llength $crowded] cells, such as [lrange $crowded 0 3]"}]

  if {$level eq "top"} {

    # outline
    set ratio [expr {$die_width / $die_height}]
    report_item outline [expr {abs($ratio - 1.5) < 0.001}] \
      [format "%.2f x %.2f um, %.4f:1" $die_width $die_height $ratio]

    # engine channel
    set west_box [box_um [[find_macro u_engine_1] getBBox]]
    set east_box [box_um [[find_macro u_engine_2] getBBox]]
    set channel [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
    report_item engine_channel [expr {$channel >= 0 && $channel <= 25.0}] \
      [format "%.2f um between u_engine_1 and u_engine_2 (at most 25)" $channel]

    # keep-out
    set keepout [list [expr {$die_x0 + $die_width * 5.0 / 6.0}] [expr {$die_y0 + $die_height * 3.0 / 4.0}] $die_x1 $die_y1]
    set inside {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps $keepout [box_um [$inst getBBox]]]} {
        lappend inside [$inst getName]
      }
    }
    foreach row [$block getRows] {
      if {[overlaps $keepout [box_um [$row getBBox]]]} {
        lappend inside "row [$row getName]"
      }
    }
    report_item keepout_cells [expr {[llength $inside] == 0}] \
      [expr {[llength $inside] == 0 ? "no cell or row in [format {%.1f %.1f %.1f %.1f} {*}$keepout]" : [lrange $inside 0 7]}]

    set hard_blockage 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
        set hard_blockage 1
      }
    }
    report_item keepout_placement_blockage $hard_blockage "a hard placement blockage covers the keep-out"

    set missing {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers [box_um $box] $keepout]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend missing $layer
      }
    }
    report_item keepout_routing_blockages [expr {[llength $missing] == 0}] \
      [expr {[llength $missing] == 0 ? "Metal1 to Metal5 blocked" : "not blocked on $missing"}]

    set low_wires {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            set layer [[[$wire getBlockVia] getBottomLayer] getName]
          } else {
            set layer [[$wire getTechLayer] getName]
          }
          if {[layer_number $layer] < [layer_number TopMetal1] && [overlaps $keepout [box_um $wire]]} {
            lappend low_wires "[$net getName] on $layer"
          }
        }
      }
    }
    report_item keepout_wires [expr {[llength $low_wires] == 0}] \
      [expr {[llength $low_wires] == 0 ? "no wire below TopMetal1" : [lrange [lsort -unique $low_wires] 0 7]}]

    # reorder macros in the south pocket, facing its centre
    set pocket_west [lindex [box_um [[find_macro u_engine_0] getBBox]] 2]
    set pocket_east [lindex [box_um [[find_macro u_engine_3] getBBox]] 0]
    set band_south [lindex [box_um [[find_macro u_engine_0] getBBox]] 3]
    set pocket [list $pocket_west $die_y0 $pocket_east $band_south]
    set pocket_centre [expr {($pocket_west + $pocket_east) / 2.0}]
    set reorder_faults {}
    set reorder_count 0
    foreach inst [macros] {
      if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        continue
      }
      incr reorder_count
      set box [box_um [$inst getBBox]]
      set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
      set wanted [expr {$centre < $pocket_centre ? "R90" : "R270"}]
      if {![covers $pocket $box]} {
        lappend reorder_faults "[$inst getName] outside the pocket"
      }
      if {[$inst getOrient] ne $wanted} {
        lappend reorder_faults "[$inst getName] [$inst getOrient] (wants $wanted)"
      }
    }
    report_item reorder_macros [expr {[llength $reorder_faults] == 0 && $reorder_count == 2}] \
      [expr {[llength $reorder_faults] == 0 ? "$reorder_count in the south pocket, pins to its centre" : $reorder_faults}]
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
if {$opened > 0} {
  puts "floorplan check: all passed but $opened listed in signoff/pending"
} else {
  puts "floorplan check: all passed"
}
