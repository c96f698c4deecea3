# Port slack through a timing model against the block's own, at one corner

source [file dirname [info script]]/handoff_common.tcl

set role $::env(HANDOFF_ROLE)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out [env_or HANDOFF_OUT build/checks/handoff/$level]
set tolerance [env_or HANDOFF_TOLERANCE 0.020]
set compare_sdc $out/compare_$corner.sdc
set block_results $out/block_$corner.txt
file mkdir $out

# shared constraints
# The SDC that the model was written from, less its port budgets and drivers, which the
# model leaves out. Every other input and output gets a budget of 0 against each clock,
# and paths between clocks are left out, so that each port is timed against the clock of
# its own registers. A bound that ignores clock latency can't hold for a model whose
# arcs carry the latency inside them, so such bounds are left out and their paths are
# timed as plain setup checks. The constraints are read here as they are written.
proc write_compare_sdc {view_sdc} {
  global compare_sdc
  set stream [open $view_sdc]
  set lines {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_input_transition)\s} $line]
        || [string match "*at_mean_arrival*" $line] || [string match "*-ignore_clock_latency*" $line]} {
      continue
    }
    lappend lines $line
  }
  close $stream
  set stream [open $compare_sdc w]
  puts $stream [join $lines \n]
  close $stream
  read_sdc $compare_sdc

  set budgets {}
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  set clock_ports [clock_ports]
  foreach port [lsort [lmap port [all_inputs] { get_name $port }]] {
    if {$port in $clock_ports} {
      continue
    }
    set add {}
    foreach clock $clocks {
      lappend budgets "set_input_delay 0 -clock $clock $add\[get_ports {$port}\]"
      set add "-add_delay "
    }
  }
  foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
    set add {}
    foreach clock $clocks {
      lappend budgets "set_output_delay 0 -clock $clock $add\[get_ports {$port}\]"
      set add "-add_delay "
    }
  }
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        lappend budgets "set_false_path -from \[get_clocks $from\] -to \[get_clocks $to\]"
      }
    }
  }
  foreach line $budgets {
    eval $line
  }
  set stream [open $compare_sdc a]
  puts $stream "\n# port budgets of the comparison"
  puts $stream [join $budgets \n]
  close $stream
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_name $source]
    }
  }
  return [lsort -unique $ports]
}

# worst slack of each port: setup and hold from an input, late and early to an output
proc port_slacks {} {
  set found [dict create]
  set clock_ports [clock_ports]
  foreach port [lsort [lmap port [all_inputs] { get_name $port }]] {
    if {$port in $clock_ports} {
      continue
    }
    foreach {kind delay} {setup max hold min} {
      dict set found "$port $kind" [worst_slack [find_timing_paths -from [get_ports $port] -path_delay $delay]]
    }
  }
  foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
    foreach {kind delay} {late max early min} {
      dict set found "$port $kind" [worst_slack [find_timing_paths -to [get_ports $port] -path_delay $delay]]
    }
  }
  return $found
}

proc worst_slack {paths} {
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc read_kit_libraries {} {
  global corner
  foreach lib [split [string trim $::env(HANDOFF_KIT_LIBS)]] {
    read_liberty [need $lib]
  }
}

# block session: routed database, hand-off SPEF, and the constraints both sessions share
if {$role eq "block"} {
  read_kit_libraries
  read_db [need $::env(HANDOFF_DB)]
  set ::clock_tree_built 1
  write_compare_sdc [need $::env(HANDOFF_VIEW_SDC)]
  set_propagated_clock [all_clocks]
  read_spef [need $::env(HANDOFF_SPEF)]
  set unannotated [loaded_unannotated]
  set slacks [port_slacks]
  set stream [open $block_results w]
  puts $stream "unannotated $unannotated"
  dict for {key slack} $slacks {
    puts $stream "$key $slack"
  }
  close $stream
  puts "block timing of $level at $corner: [dict size $slacks] port checks, $unannotated unannotated drivers"
  exit 0
}

# model session: the hand-off Liberty alone, under a top of one instance
read_liberty [need $::env(HANDOFF_LIB)]
write_wrapper $level $out/timing_top_$corner.v
read_verilog $out/timing_top_$corner.v
link_design handoff_top
set ::clock_tree_built 1
read_sdc [need $compare_sdc]
set_propagated_clock [all_clocks]
set model [port_slacks]

set block [dict create]
set stream [open [need $block_results]]
foreach line [split [string trim [read $stream]] \n] {
  if {[regexp {^unannotated (\d+)$} $line -> unannotated]} {
    continue
  }
  if {![regexp {^(\S+) (setup|hold|late|early) (\S+)$} $line -> port kind slack]} {
    error "unread line in $block_results: $line"
  }
  dict set block "$port $kind" $slack
}
close $stream

set faults {}
if {![info exists unannotated]} {
  lappend faults "no annotation count in $block_results"
} elseif {$unannotated > 0} {
  lappend faults "$unannotated drivers of the block have no parasitics in the SPEF"
}
set compared 0
set worst_difference 0.0
set worst_key none
set total 0.0
dict for {key slack} $block {
  if {![dict exists $model $key]} {
    lappend faults "$key: not timed through the model"
    continue
  }
  set model_slack [dict get $model $key]
  if {$slack eq "none" || $model_slack eq "none"} {
    if {$slack ne $model_slack} {
      lappend faults "$key: block slack $slack, model slack $model_slack"
    }
    continue
  }
  set difference [expr {$model_slack - $slack}]
  incr compared
  set total [expr {$total + $difference}]
  if {abs($difference) > abs($worst_difference) || $worst_key eq "none"} {
    set worst_difference $difference
    set worst_key $key
  }
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s: model slack %.3f ns, block slack %.3f ns, %+.3f ns apart" $key $model_slack $slack $difference]
  }
}
foreach key [dict keys $model] {
  if {![dict exists $block $key]} {
    lappend faults "$key: timed through the model alone"
  }
}
set mean [expr {$compared > 0 ? $total / $compared : 0.0}]
verdict timing $faults [format "%s %s, %d port checks against a tolerance of %.3f ns, largest difference %+.4f ns (%s), mean %+.4f ns" \
  $level $corner $compared $tolerance $worst_difference $worst_key $mean]
