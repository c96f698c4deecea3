# The router's power of a level at one stage of the flow, on the workload's activity

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/power_activity.tcl

proc run {} {
  set stage $::env(STAGE)
  set report $::env(STAGE_REPORT)
  foreach path [list $::env(STAGE_DB) $::env(STAGE_SDC) $::env(STAGE_ACTIVITY)] {
    if {![file exists $path]} {
      error "no $path"
    }
  }

  read_views typ
  read_db $::env(STAGE_DB)
  read_sdc $::env(STAGE_SDC)
  if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  estimate_parasitics -placement

  # Cells that repair and the tree add later carry no activity and take the propagated one.
  lassign [annotate [read_activity $::env(STAGE_ACTIVITY)]] annotated all
  if {$all == 0 || $annotated < 0.8 * $all} {
    error "the activity names $annotated of $all pins"
  }

  set out [open $report w]
  puts $out "stage $stage"
  puts $out "database $::env(STAGE_DB)"
  puts $out "activity $::env(STAGE_ACTIVITY) on $annotated of $all pins"
  close $out
  report_power -digits 4 >> $report

  # total, sequential, combinational, clock and macro groups, four figures each in watts
  set groups [sta::design_power [sta::cmd_scene]]
  set figures {}
  foreach {name index} {total 3 sequential 7 combinational 11 clock 15 macro 19} {
    lappend figures "$name [format %.2f [expr {[lindex $groups $index] * 1000.0}]]"
  }
  puts "stage power: $stage [join $figures {, }] mW at typ_1p20V_25C, activity on $annotated of $all pins"
}

if {[catch run message]} {
  puts "FAIL stage_power: $message"
  exit 1
}
