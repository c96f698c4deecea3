# Flat timing of the top with its four engines, beside each level timed alone

proc env_or {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set stage [env_or FLAT_STAGE placed]
set scope $::env(FLAT_SCOPE)
set out [env_or FLAT_OUT build/checks/flat_timing]
set corner [env_or FLAT_CORNER slow]
set mode [env_or FLAT_MODE func]
set level_dirs [dict create \
  vamos_engine [env_or ENGINE_DIR build/vamos_engine] \
  vamos_canceller [env_or TOP_DIR build/vamos_canceller]]
set sdc_dir [env_or FLAT_SDC_DIR constraints]
set signoff_dir [env_or SIGNOFF_DIR build/signoff]
set signoff_runs [dict create vamos_engine vamos_engine vamos_canceller [env_or FLAT_TOP_RUN vamos_canceller]]
set port_reference [env_or FLAT_PORT_REFERENCE top]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memory_masters [env_or FLAT_MEMORIES {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}]
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
file mkdir $out/results $out/paths $out/netlists $out/parasitics $out/sdc

# Setup is judged at the slow corner, hold at both.
set judged {{slow setup} {slow hold} {fast hold}}

proc engine_dir {} {
  return [dict get $::level_dirs vamos_engine]
}

proc need {path} {
  if {![file exists $path]} {
    error "flat timing: no $path"
  }
  return $path
}

# stage inputs
# The sign-off run keeps its netlist and its extraction by corner. The flow's finish stage
# writes final.v and one SPEF a corner. Placed databases get estimated wires here.
proc netlist_of {level} {
  global stage signoff_dir out
  switch $stage {
    signoff {
      return [need $signoff_dir/[dict get $::signoff_runs $level]/layout/final.v]
    }
    final {
      return [need [dict get $::level_dirs $level]/final.v]
    }
    placed {
      return [need $out/netlists/$level.v]
    }
  }
  error "flat timing: FLAT_STAGE is signoff, final or placed, not $stage"
}

proc parasitics_of {level corner} {
  global stage signoff_dir out cell_corner
  switch $stage {
    signoff {
      return [need $signoff_dir/[dict get $::signoff_runs $level]/parasitics/$cell_corner($corner).spef]
    }
    final {
      return [need [dict get $::level_dirs $level]/parasitics/final_$corner.spef]
    }
    placed {
      return [need $out/parasitics/${level}_$corner.spef]
    }
  }
}

proc read_kit {corner with_lef} {
  global kit_dir memory_masters cell_corner memory_corner
  if {$with_lef} {
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $memory_masters {
      read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $memory_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$memory_corner($corner).lib
  }
}

# Before the tree the clocks are ideal. From the tree on they are propagated, and port
# budgets count from the mean arrival at the registers, as in the flow.
proc read_mode_sdc {level} {
  global stage sdc_dir mode
  if {$stage ne "placed"} {
    set ::clock_tree_built 1
  }
  read_sdc [need $sdc_dir/$level.$mode.sdc]
  if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
  }
}

proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat timing: no parasitic annotation report"
  }
  return $count
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc record {extra} {
  global out scope mode corner
  set setup_wns [ns [sta::worst_slack_cmd max]]
  set setup_tns [ns [sta::total_negative_slack_cmd max]]
  set hold_wns [ns [sta::worst_slack_cmd min]]
  set hold_tns [ns [sta::total_negative_slack_cmd min]]
  set name ${scope}_${mode}_$corner
  set paths $out/paths/$name.rpt
  report_checks -path_delay max -group_path_count 3 -format end -digits 3 > $paths
  report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 3 >> $paths
  report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $paths
  report_checks -path_delay min -format full_clock_expanded -digits 3 >> $paths
  set line "$scope $mode $corner setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns unannotated [unannotated] $extra"
  set stream [open $out/results/$name.txt w]
  puts $stream $line
  close $stream
  puts "flat timing: $line"
}

# one level alone
proc time_level {level} {
  global stage corner out
  set with_engine_view [expr {$level eq "vamos_canceller"}]
  if {$stage eq "placed"} {
    read_kit $corner 1
    if {$with_engine_view} {
      read_lef [need [engine_dir]/vamos_engine.lef]
      read_liberty [need [engine_dir]/vamos_engine_$corner.lib]
    }
    read_db [need [dict get $::level_dirs $level]/placed.odb]
    read_mode_sdc $level
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $out/parasitics/${level}_$corner.spef
    write_verilog $out/netlists/$level.v
  } else {
    read_kit $corner 0
    if {$with_engine_view} {
      read_liberty [need [engine_dir]/vamos_engine_$corner.lib]
    }
    read_verilog [netlist_of $level]
    link_design $level
    read_mode_sdc $level
    read_spef [parasitics_of $level $corner]
  }
  if {$level eq "vamos_canceller"} {
    write_sdc -no_timestamp $out/sdc/vamos_canceller_${::mode}_$corner.sdc
  }
  record ""
}

# The engines are linked as netlists, so no engine view is read, and each takes the
# engine's parasitics below its instance.
proc time_flat {} {
  global corner
  read_kit $corner 0
  read_verilog [netlist_of vamos_canceller]
  read_verilog [netlist_of vamos_engine]
  link_design -hier vamos_canceller
  set engines {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "vamos_engine"} {
      lappend engines [get_full_name $cell]
    }
  }
  if {[llength $engines] == 0} {
    error "flat timing: no vamos_engine instance in the top"
  }
  # The top's port budgets count from the mean clock arrival at the top's own registers,
  # as in its sign-off run and its timing model. Read flat, the SDC would take the mean
  # over the engines' registers too, whose deeper trees move every port's reference late,
  # so the flat run reads the SDC as the top's own session resolved it.
  if {$::port_reference eq "top"} {
    if {$::stage ne "placed"} {
      set ::clock_tree_built 1
    }
    read_sdc [need $::out/sdc/vamos_canceller_${::mode}_$corner.sdc]
    if {$::stage ne "placed"} {
      set_propagated_clock [all_clocks]
    }
  } else {
    read_mode_sdc vamos_canceller
  }
  read_spef [parasitics_of vamos_canceller $corner]
  foreach engine $engines {
    read_spef -path $engine [parasitics_of vamos_engine $corner]
  }
  record "engines [llength $engines]"
}

# report
proc read_results {} {
  global out
  set found [dict create]
  foreach path [glob -nocomplain $out/results/*.txt] {
    set stream [open $path]
    set words [gets $stream]
    close $stream
    set key [lrange $words 0 2]
    dict set found $key [dict create {*}[lrange $words 3 end]]
  }
  return $found
}

proc figure {found key field} {
  if {![dict exists $found $key]} {
    return "-"
  }
  return [dict get $found $key $field]
}

proc write_report {} {
  global out stage judged
  # the release's setup goal in func at slow, none by default
  set setup_goal 0.0
  if {[info exists ::env(FLAT_SETUP_GOAL)] && $::env(FLAT_SETUP_GOAL) ne ""} {
    set setup_goal $::env(FLAT_SETUP_GOAL)
  }
  set found [read_results]
  set notes [dict create \
    placed "placed databases with wires estimated from the placement and ideal clocks, so every figure is an estimate" \
    final "the flow's routed databases with its own extraction and propagated clocks" \
    signoff "the sign-off run's netlists and extraction with propagated clocks"]
  set lines {}
  lappend lines "Flat timing of vamos_canceller with its engines, from [dict get $notes $stage]."
  lappend lines "Slacks in ns. Gap is flat minus the worse of the two levels alone."
  lappend lines ""
  set rule "====== ====== ====== ========= ============ =============== ======== ========"
  lappend lines $rule
  lappend lines [format "%-6s %-6s %-6s %9s %12s %15s %8s %8s" mode corner check flat vamos_engine vamos_canceller gap judged]
  lappend lines $rule
  set failures {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        set field ${check}_wns
        set flat [figure $found [list flat $mode $corner] $field]
        set engine [figure $found [list vamos_engine $mode $corner] $field]
        set top [figure $found [list vamos_canceller $mode $corner] $field]
        set gap "-"
        set levels [lsearch -all -inline -not [list $engine $top] "-"]
        if {$flat ne "-" && [llength $levels] > 0} {
          set gap [format %.3f [expr {$flat - [::tcl::mathfunc::min {*}$levels]}]]
        }
        set is_judged [expr {[list $corner $check] in $judged}]
        if {$is_judged} {
          if {$flat eq "-"} {
            lappend failures "no flat $check figure for $mode at $corner"
          } elseif {$flat < 0} {
            lappend failures "flat $check $flat ns in $mode at $corner"
          } elseif {$check eq "setup" && $mode eq "func" && $corner eq "slow" && $flat < $setup_goal} {
            lappend failures "flat setup $flat ns in func at slow, below the goal of $setup_goal ns"
          }
        }
        lappend lines [format "%-6s %-6s %-6s %9s %12s %15s %8s %8s" $mode $corner $check $flat $engine $top $gap \
          [expr {$is_judged ? "yes" : "no"}]]
      }
    }
  }
  lappend lines $rule
  lappend lines ""
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set key [list flat $mode $corner]
      if {![dict exists $found $key]} {
        continue
      }
      set engines [dict get $found $key engines]
      set bare [dict get $found $key unannotated]
      lappend lines "$mode $corner: $engines engines linked, $bare drivers without parasitics; worst paths in $out/paths/flat_${mode}_$corner.rpt"

      # A net that has parasitics in its own level must keep them in the flat run.
      set engine_key [list vamos_engine $mode $corner]
      set top_key [list vamos_canceller $mode $corner]
      if {[dict exists $found $engine_key] && [dict exists $found $top_key]} {
        set alone [expr {[dict get $found $top_key unannotated] + $engines * [dict get $found $engine_key unannotated]}]
        if {$bare > $alone} {
          lappend failures "[expr {$bare - $alone}] drivers lost their parasitics in the flat run ($mode, $corner)"
        }
      }
    }
  }
  set stream [open $out/report.txt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  if {[llength $failures] > 0} {
    puts "FAIL flat_timing: [join $failures {; }] ($stage)"
    exit 1
  }
  puts "PASS flat_timing: flat setup at slow and hold at slow and fast are met in func and shift, setup in func at slow at least $setup_goal ns ($stage)"
}

switch $scope {
  vamos_engine -
  vamos_canceller {
    time_level $scope
  }
  flat {
    time_flat
  }
  report {
    write_report
  }
  default {
    error "flat timing: FLAT_SCOPE is vamos_engine, vamos_canceller, flat or report, not $scope"
  }
}
