# Release 1.3: ENGINE_STATUS at 0x060 and ID version 2, as a functional ECO on the routed
# top of release 1.2. The logic is written here gate by gate from the patched RTL, and
# sign-off proves it equal to that RTL resynthesized.

source [file dirname [info script]]/../stages.tcl

read_corner_stage $::env(ECO_DB)
read_built_sdc
set_wire_values

set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# The plan (Release 1.3 ECO) estimates 65 new cells, fillers aside, and the stage stops at
# twice that.
set planned_cells 65
puts "eco: the plan estimates $planned_cells new cells"

set block [ord::get_db_block]
set db [ord::get_db]
set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental

# registers by their RTL names
# Register names keep the RTL's name ahead of the '$' that synthesis appends; the
# database writes the brackets escaped.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The net that the top's logic reads for an input port, behind its port buffer if it has one
proc port_signal {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [pin_net $inst X]
    }
  }
  return $net
}

# new cells
set added {}
set output_pin {and2 X and3 X and4 X or2 X a21o X buf X nor2 Y nor3 Y nor4 Y nand4 Y inv Y}

proc add_gate {master name inputs} {
  global block db added output_pin
  set cell [$db findMaster sg13g2_$master]
  if {$cell eq "NULL"} {
    error "eco: no cell sg13g2_$master"
  }
  set inst [odb::dbInst_create $block $cell u_eco_$name]
  lappend added $inst
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set kind [lindex [split $master _] 0]
  set net [odb::dbNet_create $block eco_$name]
  [$inst findITerm [dict get $output_pin $kind]] connect $net
  return $net
}

# Put a gate between a register's D pin and the net that fed it. The returned net is the
# old next state, for the new gate's inputs.
proc detach_d {inst} {
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  return $net
}

proc attach_d {inst net} {
  [$inst findITerm D] connect $net
}

# read data and response state of the AHB slave
set read_phase [register u_ahb_slave.read_phase]
set error_phase [register u_ahb_slave.error_phase]
set hresp [register u_ahb_slave.hresp]
set read_phase_q [pin_net $read_phase Q]
set valid_q [pin_net [register u_ahb_slave.snapshot_valid] Q]
for {set bit 0} {$bit < 10} {incr bit} {
  set index($bit) [pin_net [register "u_ahb_slave.access_index\[$bit\]"] Q]
}

# snapshot registers
# Each new flag register goes on a leaf of the snapshot clock gate's tree that has room
# under the cells' fanout limit of 8, beside that leaf's registers.
set capture_gate [$block findInst u_counters.u_capture_gate.u_cell]
if {$capture_gate eq "NULL"} {
  error "eco: no snapshot clock gate"
}
set capture_clock [pin_net $capture_gate GCLK]
set leaves {}
foreach net [$block getNets] {
  if {[regexp "^clknet_leaf_\\d+_[$capture_clock getName]\$" [$net getName]]} {
    set sinks [llength [$net getITerms]]
    lappend leaves [list [expr {$sinks - 1}] [$net getName]]
  }
}
set leaves [lsort -integer -index 0 [lsort -dictionary -index 1 $leaves]]
if {[llength $leaves] < 4 || [lindex $leaves 3 0] >= 8} {
  error "eco: fewer than four leaves of [$capture_clock getName] have room for a register"
}

set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set flag_leaf {}
for {set engine 0} {$engine < 4} {incr engine} {
  set leaf [$block findNet [lindex $leaves $engine 1]]
  set flop [odb::dbInst_create $block $flop_master "u_counters.snapshot_overflow\\\[$engine\\\]\$_DFF_P_"]
  set tie [odb::dbInst_create $block $tie_master u_eco_flag_tie_$engine]
  lappend added $flop $tie
  set flag($engine) [odb::dbNet_create $block "u_counters.snapshot_overflow\\\[$engine\\\]"]
  [$flop findITerm Q] connect $flag($engine)
  [$flop findITerm CLK] connect $leaf
  set tie_net [odb::dbNet_create $block eco_flag_tie_$engine]
  [$tie findITerm L_HI] connect $tie_net
  [$flop findITerm RESET_B] connect $tie_net
  set flag_flop($engine) $flop
  lappend flag_leaf $leaf
}

# snapshot handshake
# The core takes a request and raises its acknowledge only with its tables ready, so that
# a request answered just before a core reset is not captured again after it.
set tables_ready_q [pin_net [register u_tables.tables_ready] Q]
set acknowledge [register u_counters.snapshot_acknowledge]
set acknowledge_q [pin_net $acknowledge Q]
set held [add_gate or2_1 acknowledge_held [dict create A $acknowledge_q B $tables_ready_q]]
set old [detach_d $acknowledge]
attach_d $acknowledge [add_gate and2_1 acknowledge_next [dict create A $old B $held]]
set gate_pin [$capture_gate findITerm GATE]
set old [$gate_pin getNet]
$gate_pin disconnect
$gate_pin connect [add_gate and2_1 capture [dict create A $old B $tables_ready_q]]

# engine flags
# Each engine drives its flag through a one-cell buffer whose limit is 0.3 pF, so a
# buffer beside the engine's pin drives the long wire to the snapshot. The engine's
# abstract gives the router no antenna figures, so the buffer gets a diode, as every gate
# that an engine drives does in the route stage.
set diode_master [$db findMaster sg13g2_antennanp]
for {set engine 0} {$engine < 4} {incr engine} {
  set source [pin_net [$block findInst u_engine_$engine] status_overflow]
  set driven [add_gate buf_4 flag_buffer_$engine [dict create A $source]]
  attach_d $flag_flop($engine) $driven
  set diode [odb::dbInst_create $block $diode_master u_eco_flag_diode_$engine]
  lappend added $diode
  [$diode findITerm A] connect $source
}

# ENGINE_STATUS and ID reads
# hrdata takes the new word where access_index is 0x018, and bits 1:0 of ID change. The
# old read value is 0x5641_4D01 at 0x018, since the 1.2 decode lets that index fall
# through to ID, so its set bits are cleared there.
set high_index_zero [add_gate nor4_1 index_9_6_zero [dict create A $index(9) B $index(8) C $index(7) D $index(6)]]
set low_index_zero [add_gate nor4_1 index_5_0_zero [dict create A $index(5) B $index(2) C $index(1) D $index(0)]]
set status_index [add_gate and4_1 index_is_status [dict create A $high_index_zero B $low_index_zero C $index(4) D $index(3)]]
set status_read [add_gate and2_1 status_read [dict create A $status_index B $read_phase_q]]
# The clear of ID's set bits at 0x018 reaches eleven pins, over the fanout limit of 8, so
# two inverters share it, one for hrdata[15:0] and one for hrdata[31:16].
set status_read_n(low) [add_gate inv_1 status_read_low_n [dict create A $status_read]]
set status_read_n(high) [add_gate inv_1 status_read_high_n [dict create A $status_read]]
set status_valid [add_gate and2_1 status_read_valid [dict create A $status_read B $valid_q]]

# The 1.2 decode reads ID at every index with bits 2:0 at 0 that is no table entry and no
# counter, mapped or not, so the new ID bits apply at all of them, as in the patched RTL.
set top_two_zero [add_gate nor2_1 index_9_8_zero [dict create A $index(9) B $index(8)]]
set training_rest_zero [add_gate nor3_1 index_7_5_4_zero [dict create A $index(7) B $index(5) C $index(4)]]
set training_index [add_gate and3_1 index_is_training [dict create A $top_two_zero B $training_rest_zero C $index(6)]]
set index_6_n [add_gate inv_1 index_6_n [dict create A $index(6)]]
set pairing_index [add_gate and3_1 index_is_pairing [dict create A $top_two_zero B $index(7) C $index_6_n]]
set index_5_n [add_gate inv_1 index_5_n [dict create A $index(5)]]
set top_five_zero [add_gate and2_1 index_9_5_zero [dict create A $high_index_zero B $index_5_n]]
set counter_index [add_gate and2_1 index_is_counter [dict create A $top_five_zero B $index(4)]]
set word_zero_index [add_gate nor3_1 index_2_0_zero [dict create A $index(2) B $index(1) C $index(0)]]
set other_index [add_gate nor3_1 index_is_register [dict create A $training_index B $pairing_index C $counter_index]]
set id_read [add_gate and3_1 id_read [dict create A $read_phase_q B $word_zero_index C $other_index]]
set id_read_n [add_gate inv_1 id_read_n [dict create A $id_read]]

set old_id 0x56414D01
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "u_ahb_slave.hrdata\[$bit\]"]
  if {$bit >= 4} {
    if {($old_id >> $bit) & 1} {
      set old [detach_d $flop]
      set half [expr {$bit < 16 ? "low" : "high"}]
      attach_d $flop [add_gate and2_1 hrdata_$bit [dict create A $old B $status_read_n($half)]]
    }
    continue
  }
  set old [detach_d $flop]
  if {$bit == 0} {
    set kept [add_gate and3_1 hrdata_kept_0 [dict create A $old B $status_read_n(low) C $id_read_n]]
  } elseif {$bit == 1} {
    set kept [add_gate or2_1 hrdata_kept_1 [dict create A $old B $id_read]]
  } else {
    set kept $old
  }
  attach_d $flop [add_gate a21o_1 hrdata_$bit [dict create A1 $status_valid A2 $flag($bit) B1 $kept]]
}

# address phase of 0x060
# A word read of 0x060 with a snapshot held now gets OKAY and a read phase where it got
# ERROR. hreadyout and write_phase take the same values either way.
foreach port {hsel htrans[1] hready hwrite hsize[2] hsize[1] hsize[0]} {
  set bus($port) [port_signal $port]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set address($bit) [port_signal "haddr\[$bit\]"]
}
set high_address_zero [add_gate nor4_1 address_11_8_zero [dict create A $address(11) B $address(10) C $address(9) D $address(8)]]
set mid_address_zero [add_gate nor4_1 address_7_2_zero [dict create A $address(7) B $address(4) C $address(3) D $address(2)]]
set word_zero [add_gate nor4_1 word_access_zero [dict create A $address(1) B $address(0) C $bus(hsize\[2\]) D $bus(hsize\[0\])]]
set transfer [add_gate and4_1 transfer_word [dict create A $bus(hsel) B $bus(htrans\[1\]) C $bus(hready) D $bus(hsize\[1\])]]
set status_address [add_gate and4_1 status_address [dict create A $address(6) B $address(5) C $valid_q D $high_address_zero]]
set status_access_n [add_gate nand4_1 status_access_n [dict create A $mid_address_zero B $word_zero C $transfer D $status_address]]
set status_ok [add_gate nor2_1 status_ok [dict create A $bus(hwrite) B $status_access_n]]
set status_ok_n [add_gate or2_1 status_ok_n [dict create A $bus(hwrite) B $status_access_n]]

set old [detach_d $hresp]
attach_d $hresp [add_gate and2_1 hresp [dict create A $old B $status_ok_n]]
set old [detach_d $error_phase]
attach_d $error_phase [add_gate and2_1 error_phase [dict create A $old B $status_ok_n]]
set old [detach_d $read_phase]
attach_d $read_phase [add_gate or2_1 read_phase [dict create A $old B $status_ok]]

# scan
# Each new register joins the chain of a register on its clock leaf, straight after it,
# where that register's Q feeds the next scan input without a buffer between them.
set chains_in [open $::env(SCAN_CHAINS)]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set chain_index -1
foreach line $chain_lines {
  if {[regexp {^chain (\d+)} $line -> chain_index]} {
    continue
  }
  if {$chain_index >= 0 && ![string match partition* $line] && ![string match #* $line]} {
    set chain_of($line) $chain_index
  }
}
set stitched [dict create]
for {set engine 0} {$engine < 4} {incr engine} {
  set flop $flag_flop($engine)
  set leaf [lindex $flag_leaf $engine]
  set found 0
  foreach sink [$leaf getITerms] {
    set before [$sink getInst]
    if {[$before getMaster] ne $flop_master || $before eq $flop || [dict exists $stitched [$before getName]]
        || ![info exists chain_of([$before getName])]} {
      continue
    }
    set shifted [pin_net $before Q]
    foreach load [$shifted getITerms] {
      set after [$load getInst]
      if {[[$load getMTerm] getName] eq "SCD" && [info exists chain_of([$after getName])]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "eco: no chain register on [$leaf getName] feeds a scan input directly"
  }
  $load disconnect
  $load connect $flag($engine)
  [$flop findITerm SCD] connect $shifted
  [$flop findITerm SCE] connect [pin_net $after SCE]
  dict set stitched [$before getName] [$flop getName]
  puts "scan: [$flop getName] after [$before getName] in chain $chain_of([$before getName])"
}

# chain list of the ECO
set chains_out [open $results_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number clock scan_in scan_out own]} {
    set grown 0
    dict for {before flop} $stitched {
      if {$chain_of($before) == $number} {
        incr grown
      }
    }
    puts $chains_out "chain $number $clock $scan_in $scan_out [expr {$own + $grown}]"
    continue
  }
  puts $chains_out $line
  if {[dict exists $stitched $line]} {
    puts $chains_out [dict get $stitched $line]
  }
}
close $chains_out

# placement
# Every new cell goes to the mean place of the pins it connects to, found again a few
# times so that chains of new gates settle between their ends. Nets of more than 16 pins,
# such as scan enables and decoded address bits, don't pull. Then each cell takes the
# nearest run of abutting fillers that it fits in; only those fillers are removed, and
# the rest of their sites are filled again.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$inst getLocation] x y
  return [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

proc leaf_place {net} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set place [pin_place $iterm]
      if {$place ne {}} {
        set xs [expr {$xs + [lindex $place 0]}]
        set ys [expr {$ys + [lindex $place 1]}]
        incr count
      }
    }
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# fixed places: buffers and diodes beside the engine pins, registers and ties at their leaves
array set target {}
for {set engine 0} {$engine < 4} {incr engine} {
  set place [pin_place [[$block findInst u_engine_$engine] findITerm status_overflow]]
  set target(u_eco_flag_buffer_$engine) $place
  set target(u_eco_flag_diode_$engine) $place
  set place [leaf_place [lindex $flag_leaf $engine]]
  set target([$flag_flop($engine) getName]) $place
  set target(u_eco_flag_tie_$engine) $place
}
set fixed [array names target]

foreach round {1 2 3 4 5 6} {
  foreach inst $added {
    if {[$inst getName] in $fixed} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists target([$neighbour getName])]} {
          lassign $target([$neighbour getName]) x y
        } else {
          set place [pin_place $other]
          if {$place eq {}} {
            continue
          }
          lassign $place x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count == 0} {
      error "eco: [$inst getName] connects to nothing placed"
    }
    set target([$inst getName]) [list [expr {$xs / $count}] [expr {$ys / $count}]]
  }
}

# fillers by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set row_fillers {}
array set row_of {}
foreach row [$block getRows] {
  set row_of([[$row getBBox] yMin]) $row
  set row_fillers([[$row getBBox] yMin]) {}
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend row_fillers($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
foreach y [array names row_fillers] {
  set row_fillers($y) [lsort -integer -index 0 $row_fillers($y)]
}

set removed {}
proc take_sites {inst} {
  global target site_width row_height removed row_fillers row_of
  lassign $target([$inst getName]) tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  foreach y [array names row_fillers] {
    set distance_y [expr {abs($y + $row_height / 2 - $ty)}]
    if {$distance_y > 40 * $row_height} {
      continue
    }
    set row_left [[$row_of($y) getBBox] xMin]
    set runs {}
    set run {}
    foreach filler $row_fillers($y) {
      lassign $filler left right
      if {$run ne {} && $left == [lindex $run 1]} {
        lset run 1 $right
        lset run 2 end+1 $filler
      } else {
        if {$run ne {}} {
          lappend runs $run
        }
        set run [list $left $right [list $filler]]
      }
    }
    if {$run ne {}} {
      lappend runs $run
    }
    foreach run $runs {
      lassign $run left right
      if {$right - $left < $width} {
        continue
      }
      set x [expr {max($left, min($right - $width, $tx - $width / 2))}]
      set x [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
      if {$x < $left} {
        incr x $site_width
      }
      if {$x + $width > $right} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $tx) + $distance_y}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best x y
  set kept {}
  foreach filler $row_fillers($y) {
    lassign $filler left right cell
    if {$right > $x && $left < $x + $width} {
      lappend removed [list [$cell getName] [[$cell getMaster] getName] $left $y]
      odb::dbInst_destroy $cell
    } else {
      lappend kept $filler
    }
  }
  set row_fillers($y) $kept
  $inst setOrient [$row_of($y) getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach inst $added {
  take_sites $inst
}
global_connect
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# routing of the touched nets
# Only nets whose pins changed lose their wires; the router redoes those and repairs
# what they cross.
set touched [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
file delete $reports_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $reports_dir/congestion.rpt
set overflow [count_markers $reports_dir/congestion.rpt]
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
global_connect
set drc_count [count_markers $reports_dir/eco_drc.rpt]
set antenna_count [check_antennas -report_file $reports_dir/antenna.rpt]
check_placement

# record of the change
set places_after [cell_places]
set record [open $reports_dir/eco_changes.txt w]
set added_count 0
set logic_count 0
set removed_count 0
set moved_count 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    puts $record "added $name $place"
    incr added_count
    if {![string match sg13g2_fill_* [lindex $place 0]]} {
      incr logic_count
    }
  } elseif {[dict get $places_before $name] ne $place} {
    puts $record "moved $name [dict get $places_before $name] -> $place"
    incr moved_count
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    puts $record "removed $name $place"
    incr removed_count
  }
}
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  puts $record "rerouted $name"
  incr rerouted
}
close $record
puts "eco: $added_count cells added ($logic_count of them not fillers), $removed_count removed, $moved_count moved, $rerouted nets rerouted, see $reports_dir/eco_changes.txt"
if {$logic_count > 2 * $planned_cells || $moved_count > 0} {
  error "eco: $logic_count new cells against a plan of $planned_cells, and $moved_count start cells moved"
}

save_stage final
write_verilog $results_dir/final.v
write_parasitics final
foreach corner $corners {
  read_spef -corner $corner $results_dir/parasitics/final_$corner.spef
}
report_stage eco [dict create overflow_adjusted $overflow drc $drc_count antennas $antenna_count \
  added $added_count logic_added $logic_count removed $removed_count moved $moved_count rerouted $rerouted]
