# corners, constraints and reports of the stages after placement

source [file dirname [info script]]/common.tcl

set corners {slow fast}
set rc_rules $platform_dir/rcx_patterns.rules

# Setup repair aims past the project's goal of +0.10 ns at slow, since sign-off's
# extraction differs a little from the flow's wires.
set setup_margin 0.15
set setup_goal 0.10

# Hardened blocks come in through BLOCK_VIEWS, the stems of their timing views, which
# end in _slow.lib, _typ.lib and _fast.lib.
proc read_corner_views {} {
  global kit_dir tech_lef cell_lef memory_masters cell_corner memory_corner corners
  define_corners {*}$corners
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $memory_masters {
    read_lef [memory_lef $master]
  }
  foreach lef [split_env BLOCK_LEFS] {
    read_lef $lef
  }
  foreach corner $corners {
    read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $memory_masters {
      read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$memory_corner($corner).lib
    }
    foreach stem [split_env BLOCK_VIEWS] {
      read_liberty -corner $corner ${stem}_$corner.lib
    }
  }
}

proc read_corner_stage {path} {
  read_corner_views
  read_db $path
}

# flow constraints
# The flow times the functional SDC with scan_en left free, so that repair also sees the
# shift paths into the scan inputs, which functional mode switches off. Sign-off holds
# scan_en by case analysis in each mode.
proc read_flow_sdc {} {
  global results_dir
  set sdc_in [open $::env(SDC)]
  set flow_sdc $results_dir/flow.sdc
  set sdc_out [open $flow_sdc w]
  foreach line [split [read $sdc_in] \n] {
    if {[regexp {^\s*set_case_analysis\s.*scan_en} $line]} {
      continue
    }
    puts $sdc_out $line
  }
  close $sdc_in
  close $sdc_out
  read_sdc $flow_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The tree is in place from the clock stage on, so port budgets count from the mean
# arrival at the registers.
proc read_built_sdc {} {
  set ::clock_tree_built 1
  read_flow_sdc
}

proc ui_time {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Setup with at least the given slack, and hold with at least the given slack in hand.
proc timing_met {setup_floor hold_floor} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor
      || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
    return 0
  }
  return 1
}

# stage figures
# WNS and TNS of setup at the slow corner, and the worst hold slack at each corner, into
# NAME_timing.rpt and one line of figures in NAME_figures.txt.
proc report_stage {name {extra {}}} {
  global reports_dir corners
  set report $reports_dir/${name}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 3 >> $report
  report_clock_skew -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report

  set figures [dict create]
  dict set figures wns [ui_time [sta::worst_slack_cmd max]]
  dict set figures tns [ui_time [sta::total_negative_slack_cmd max]]
  foreach scene [sta::scenes] {
    dict set figures hold_[$scene name] [ui_time [sta::worst_slack_scene $scene min]]
  }
  dict set figures hold_tns [ui_time [sta::total_negative_slack_cmd min]]
  dict for {key value} $extra {
    dict set figures $key $value
  }
  set line "$name"
  dict for {key value} $figures {
    append line " $key $value"
  }
  set out [open $reports_dir/${name}_figures.txt w]
  puts $out $line
  close $out
  puts "figures: $line"
  return $figures
}

# clock arrival at a pin, midway between early and late rise, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# The clock tree latency inside a hardened block, as its timing view states it: the
# midpoint of the early and late rise tables at the given slew on its clock pin.
proc block_tree_latency {lib_file slew} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  if {![regexp {min_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template early]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]*)"\)} $text -> late]
      || ![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
    error "no clock tree latency in $lib_file"
  }
  set slews [split $index ,]
  set latency {}
  foreach table [list [split $early ,] [split $late ,]] {
    set value [lindex $table end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $table [expr {$i - 1}]] + $share * ([lindex $table $i] - [lindex $table [expr {$i - 1}]])}]
        break
      }
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# Macro clock pins against the mean arrival at the registers, at each corner. A pin whose
# offset lies outside the window fails the stage. A hardened block's pin counts with the
# latency inside it, from its timing view of that corner.
proc check_macro_clocks {clock window} {
  global corners reports_dir
  set out [open $reports_dir/macro_clocks.rpt w]
  set faults 0
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    puts $out [format "%s mean register arrival %.3f ns" $corner $mean]
    foreach inst [macro_instances] {
      set master [[$inst getMaster] getName]
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          continue
        }
        set inside 0.0
        foreach stem [split_env BLOCK_VIEWS] {
          if {[file tail $stem] eq $master} {
            set inside [block_tree_latency ${stem}_$corner.lib [get_property $pin slew_max]]
          }
        }
        set offset [expr {[clock_arrival $pin $corner] + $inside - $mean}]
        set verdict ok
        if {abs($offset) > $window} {
          set verdict FAIL
          incr faults
        }
        puts $out [format "%s %s %+.3f ns (%.3f inside) %s" $corner [get_full_name $pin] $offset $inside $verdict]
      }
    }
  }
  close $out
  if {$faults > 0} {
    error "clock: $faults macro clock pins lie over $window ns from the registers, see $reports_dir/macro_clocks.rpt"
  }
}

# global routing
# The router plans with the layer adjustments, but routes past them on free tracks, and
# detailed routing finishes such routes cleanly (the engine at 1,910 gcell edges over
# the adjusted capacity routed with no violation). A first route without adjustments
# therefore finds overflow of the full track capacity, and the stage stops on any. The
# route that is kept has the adjustments, and its overflow is reported as a figure.
proc route_globally {adjustments} {
  global reports_dir
  dict for {layers share} $adjustments {
    set_global_routing_layer_adjustment $layers 0
  }
  set full_report $reports_dir/congestion_full.rpt
  file delete $full_report
  global_route -congestion_report_file $full_report -allow_congestion
  set full_overflow [count_markers $full_report]
  if {$full_overflow > 0} {
    error "global route: $full_overflow gcell edges over their full track capacity, see $full_report"
  }

  dict for {layers share} $adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
  set report $reports_dir/congestion.rpt
  file delete $report
  global_route -congestion_report_file $report -allow_congestion
  return [list $full_overflow [count_markers $report]]
}

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# fill cells alone, since the decap cells break rule M1.b
proc place_fill {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
}

# Parasitics come from extraction with the platform's rules, which hold one model. Each
# corner reads it with its own capacitance scale.
proc read_extracted {name {for_corners {}}} {
  global results_dir rc_rules corners
  if {$for_corners eq {}} {
    set for_corners $corners
  }
  extract_with_lef_cuts $rc_rules
  write_spef $results_dir/$name.spef
  foreach corner $for_corners {
    write_corner_spef $results_dir/$name.spef $corner $results_dir/${name}_$corner.spef
    read_spef -corner $corner $results_dir/${name}_$corner.spef
  }
}

# repair on routed wires
# One round of timing repair on extracted parasitics. Only new and resized cells are
# legalized, the rest stay locked, and only nets whose pins changed or moved lose their
# wires, so that the router redoes these alone.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

proc repair_routed {setup_margin hold_margin} {
  global reports_dir
  set block [ord::get_db_block]
  remove_fillers
  set places_before [cell_places]
  set pins_before [net_pins]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # legalize new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED" && [dict exists $places_before $name]
        && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # touched nets
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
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
  puts "repair: [dict size $touched] nets to route again"

  file delete $reports_dir/congestion.rpt
  global_route -end_incremental -congestion_report_file $reports_dir/congestion.rpt
  place_fill
  detailed_route -output_drc $reports_dir/repair_drc.rpt -verbose 1
  global_connect
  return [dict size $touched]
}

# One extraction, written once for each corner that sign-off and the block's views name,
# with that corner's capacitance scale
proc write_parasitics {name} {
  global results_dir rc_rules
  set folder $results_dir/parasitics
  file mkdir $folder
  extract_with_lef_cuts $rc_rules
  write_spef $folder/${name}_nominal.spef
  foreach corner {slow typ fast} {
    write_corner_spef $folder/${name}_nominal.spef $corner $folder/${name}_$corner.spef
  }
  file delete $folder/${name}_nominal.spef
}

# Parasitics for an ECO: sign-off's SPEF of each corner where ECO_SPEF_DIR holds one, named
# as the kit's Liberty files end, else our own extraction.
proc read_eco_parasitics {} {
  global corners cell_corner
  set folder [split_env ECO_SPEF_DIR]
  set missing {}
  foreach corner $corners {
    set spef $folder/$cell_corner($corner).spef
    if {$folder ne "" && [file exists $spef]} {
      read_spef -corner $corner $spef
      puts "eco: $corner parasitics from $spef"
    } else {
      lappend missing $corner
    }
  }
  if {$missing ne {}} {
    puts "eco: no sign-off parasitics at $missing, extracting our own"
    read_extracted eco_start $missing
  }
}
