# Clock arrival at the registers by gated group, and the clock gates' enable timing

source [file dirname [info script]]/../flow/stages.tcl

proc env_or {name default} {
  set value [split_env $name]
  if {$value eq ""} {
    return $default
  }
  return $value
}

proc need {path} {
  if {![file exists $path]} {
    error "clock groups: no $path"
  }
  return $path
}

set label [env_or GROUPS_LABEL design]
set clock_name [env_or GROUPS_CLOCK core_clk]
set clock_gate_masters [env_or GROUPS_GATE_MASTERS $clock_gate_masters]
set offset_limit [env_or GROUPS_OFFSET_LIMIT 0.15]
set setup_floor [env_or GROUPS_SETUP_FLOOR $setup_goal]
set hold_floor [env_or GROUPS_HOLD_FLOOR 0.0]
set table_path $results_dir/clock_groups.tsv

# design and constraints
# A routed or post-tree database, or a placed DEF for small cases
read_corner_views
if {[split_env GROUPS_DB] ne ""} {
  read_db [need $::env(GROUPS_DB)]
} elseif {[split_env GROUPS_DEF] ne ""} {
  read_def [need $::env(GROUPS_DEF)]
} else {
  error "clock groups: neither GROUPS_DB nor GROUPS_DEF is set"
}
set ::clock_tree_built 1
read_sdc [need $::env(GROUPS_SDC)]
set_propagated_clock [all_clocks]

# parasitics
# GROUPS_PARASITICS names a stem whose _slow.spef and _fast.spef are read; without it the
# wires are estimated from placement, and the report says so.
set stem [split_env GROUPS_PARASITICS]
if {$stem ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [need ${stem}_$corner.spef]
  }
  set wires "extracted ([file tail $stem]_*.spef)"
} else {
  set_wire_values
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  error "clock groups: no clock $clock_name in $::env(GROUPS_SDC)"
}

# A group is named by its gate, or as ungated or macros
proc group_name {group} {
  if {[string match "*_p_odb__dbInst" $group]} {
    return [get_full_name [sta::db_inst_to_sta $group]]
  }
  return $group
}

set registers [register_clock_pins $clock]
if {[dict size $registers] == 0} {
  error "clock groups: $clock_name clocks no register"
}
set groups [clock_groups $clock $registers]
set gate_count [expr {[llength $groups] - 1}]
set other_loads 0
foreach group $groups {
  incr other_loads [lindex $group 3]
}

# Memories and hardened blocks are sinks of the tree too, and form a group of their own.
set reached 0
set register_groups {}
set macro_sinks {}
foreach group $groups {
  lassign $group gate parent sinks
  set kept {}
  foreach iterm $sinks {
    incr reached
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_sinks $iterm
    } else {
      lappend kept $iterm
    }
  }
  lappend register_groups [list $gate $parent $kept]
}
if {$macro_sinks ne {}} {
  lappend register_groups [list macros ungated $macro_sinks]
}
set unreached [expr {[dict size $registers] - $reached}]

proc arrivals {sinks corner} {
  set values {}
  foreach iterm $sinks {
    lappend values [clock_arrival [sta::db_to_sta_pin $iterm] $corner]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Enable slack of a gate at one corner: the clock gating check at its enable pin
proc enable_slack {gate delay corner} {
  set pin [sta::db_to_sta_pin [clock_gate_pin $gate enable]]
  with_output_to_variable text {report_checks -to $pin -path_delay $delay -scene $corner -digits 4}
  if {![regexp {Endpoint: (\S+)} $text -> endpoint] || $endpoint ne [group_name $gate]
      || ![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "clock groups: no $delay check at [get_full_name $pin] at $corner"
  }
  return $slack
}

set faults {}
set rows {}
set ungated_mean {}
foreach group $register_groups {
  lassign $group gate parent sinks
  set name [group_name $gate]
  if {$sinks eq {}} {
    if {$name eq "ungated"} {
      continue
    }
    lappend faults "$name has no sinks"
    continue
  }
  set slow [arrivals $sinks slow]
  set fast [arrivals $sinks fast]
  set row [dict create group $name parent [group_name $parent] sinks [llength $sinks] \
    min [tcl::mathfunc::min {*}$slow] mean [mean $slow] max [tcl::mathfunc::max {*}$slow] fast_mean [mean $fast]]
  if {$name eq "ungated"} {
    set ungated_mean [dict get $row mean]
    set ungated_fast [dict get $row fast_mean]
  }
  if {$name ne $gate} {
    lassign [sink_centroid $sinks] cx cy
    lassign [inst_centre $gate] gx gy
    dict set row distance [expr {hypot($gx - $cx, $gy - $cy)}]
    dict set row gate_clk [clock_arrival [sta::db_to_sta_pin [clock_gate_pin $gate clock]] slow]
    foreach corner $corners {
      dict set row setup_$corner [enable_slack $gate max $corner]
      dict set row hold_$corner [enable_slack $gate min $corner]
    }
  }
  lappend rows $row
}
if {$ungated_mean eq {}} {
  error "clock groups: no register of $clock_name is ungated"
}

proc cell {row key {format %.3f}} {
  if {![dict exists $row $key]} {
    return -
  }
  return [format $format [dict get $row $key]]
}

# table
set out [open $table_path w]
puts $out [join {group parent sinks distance_um gate_clk_ns min_ns mean_ns max_ns spread_ns offset_ns
  offset_fast_ns setup_slow_ns hold_slow_ns setup_fast_ns hold_fast_ns} \t]
set worst_offset [dict create value 0.0 group -]
set worst_spread [dict create value 0.0 group -]
set worst_setup [dict create value inf group -]
set worst_hold [dict create value inf group -]
set gated_sinks 0
foreach row $rows {
  set name [dict get $row group]
  dict set row spread [expr {[dict get $row max] - [dict get $row min]}]
  dict set row offset [expr {[dict get $row mean] - $ungated_mean}]
  dict set row offset_fast [expr {[dict get $row fast_mean] - $ungated_fast}]
  puts $out [join [list $name [dict get $row parent] [dict get $row sinks] [cell $row distance %.1f] \
    [cell $row gate_clk] [cell $row min] [cell $row mean] [cell $row max] [cell $row spread] [cell $row offset] \
    [cell $row offset_fast] [cell $row setup_slow] [cell $row hold_slow] [cell $row setup_fast] [cell $row hold_fast]] \t]
  if {[dict get $row spread] > [dict get $worst_spread value]} {
    set worst_spread [dict create value [dict get $row spread] group $name]
  }
  if {![dict exists $row setup_slow]} {
    continue
  }
  incr gated_sinks [dict get $row sinks]
  if {abs([dict get $row offset]) > abs([dict get $worst_offset value])} {
    set worst_offset [dict create value [dict get $row offset] group $name]
  }
  if {abs([dict get $row offset]) > $offset_limit} {
    lappend faults [format "%s mean %+.3f ns from the ungated registers" $name [dict get $row offset]]
  }
  if {[dict get $row setup_slow] < [dict get $worst_setup value]} {
    set worst_setup [dict create value [dict get $row setup_slow] group $name]
  }
  if {[dict get $row setup_slow] < $setup_floor} {
    lappend faults "$name enable setup [dict get $row setup_slow] ns at slow"
  }
  foreach corner $corners {
    set hold [dict get $row hold_$corner]
    if {$hold < [dict get $worst_hold value]} {
      set worst_hold [dict create value $hold group "$name at $corner"]
    }
    if {$hold < $hold_floor} {
      lappend faults "$name enable hold $hold ns at $corner"
    }
  }
}
close $out

# summary
if {$gate_count == 0} {
  lappend faults "no clock gate ($clock_gate_masters) on $clock_name"
}
if {$unreached > 0} {
  lappend faults "$unreached register clock pins of $clock_name lie behind neither a gate nor the tree's buffers"
}
set all {}
foreach row $rows {
  if {[dict get $row group] ne "macros"} {
    lappend all [dict get $row min] [dict get $row max]
  }
}
puts "clock groups: $label, $clock_name, wires $wires"
puts [format "clock groups: %d gates, %d registers behind them, %d ungated, %d macro pins, %d other loads on the tree" \
  $gate_count $gated_sinks [dict get [lindex $rows 0] sinks] [llength $macro_sinks] $other_loads]
puts [format "clock groups: ungated mean %.3f ns at slow, registers from %.3f to %.3f ns" \
  $ungated_mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
puts [format "clock groups: largest offset %+.3f ns (%s), largest spread %.3f ns (%s)" \
  [dict get $worst_offset value] [dict get $worst_offset group] [dict get $worst_spread value] [dict get $worst_spread group]]
if {$gate_count > 0} {
  puts [format "clock groups: enable setup %.3f ns at slow (%s), hold %.3f ns (%s)" \
    [dict get $worst_setup value] [dict get $worst_setup group] [dict get $worst_hold value] [dict get $worst_hold group]]
}
puts "clock groups: table in $table_path"
if {$faults ne {}} {
  puts "FAIL clock_groups: $label: [join $faults {; }]"
  exit 1
}
puts [format "PASS clock_groups: %s: %d gates within %.3f ns of the ungated mean, enables met" $label $gate_count $offset_limit]
