# Power of one level at one corner on the workload's activity from sign-off's power run

proc words {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [split [string trim $::env($name)]]
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

source [file dirname [info script]]/power_activity.tcl

proc run {} {
  set level [setting POWER_LEVEL]
  set report [setting POWER_REPORT]
  set libs [words POWER_LIBS]
  set inputs [concat $libs [list [setting POWER_NETLIST] [setting POWER_SPEF] [setting POWER_SDC] \
    [setting POWER_ACTIVITY]]]
  set missing {}
  foreach path $inputs {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing]} {
    error "no [join $missing {, no }]"
  }

  set_cmd_units -time ns
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $::env(POWER_NETLIST)
  link_design $level
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation > $report.annotation
  set file [open $report.annotation]
  set annotation [read $file]
  close $file
  file delete $report.annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }

  # Only the ports' drive and load are taken from the hand-off SDC. No clock and no case
  # is set, so that every pin keeps the workload's activity.
  set sdc [open $::env(POWER_SDC)]
  set port_lines 0
  while {[gets $sdc line] >= 0} {
    if {[regexp {^(set_driving_cell|set_load) } $line]} {
      eval $line
      incr port_lines
    }
  }
  close $sdc
  if {$port_lines == 0} {
    error "$::env(POWER_SDC) sets no port drive or load"
  }

  # An activity of another netlist names few of this one's pins.
  lassign [annotate [read_activity $::env(POWER_ACTIVITY)]] annotated all
  if {$all == 0 || $annotated < 0.95 * $all} {
    error "the activity names $annotated of $all pins"
  }

  # Blocks placed in this level, whose own power comes from their own run
  set blocks {}
  if {[info exists ::env(POWER_BLOCK)] && $::env(POWER_BLOCK) ne $level} {
    set blocks [get_cells -quiet -filter "ref_name == $::env(POWER_BLOCK)" *]
  }

  set out [open $report.part w]
  puts $out "level $level"
  puts $out "corner [setting POWER_CORNER]"
  foreach path $inputs {
    puts $out "input $path"
  }
  puts $out "port constraints $port_lines"
  puts $out "activity on $annotated of $all pins"
  puts $out "unannotated drivers $unannotated"
  puts $out "blocks [llength $blocks]"
  close $out
  report_power -digits 6 >> $report.part
  if {[llength $blocks]} {
    report_power -instances $blocks -digits 6 >> $report.part
  }
  file rename -force $report.part $report
}

if {[catch run message]} {
  set session [lmap name {POWER_LEVEL POWER_CORNER} {
    expr {[info exists ::env($name)] ? $::env($name) : "?"}
  }]
  puts "FAIL power_corners: [join $session { at }]: $message"
  exit 1
}
