# procedures shared by the hand-off checks

proc env_or {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc need {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  return $path
}

# Signal ports of a Liberty cell as {name direction width}, buses joined. One reader
# lists a bus as one port, another as its bits, so bits are grouped by name.
proc model_ports {cell_name} {
  set cell [sta::find_liberty_cell $cell_name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no Liberty cell $cell_name"
  }
  set directions [dict create]
  set widths [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set width 0
    if {[$port is_bus]} {
      regexp {\[(\d+):(\d+)\]} [$port bus_name] -> high low
      set width [expr {abs($high - $low) + 1}]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      set width [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
    }
    dict set directions $name [sta::liberty_port_direction $port]
    dict set widths $name $width
  }
  $ports finish
  set found {}
  foreach name [lsort [dict keys $directions]] {
    lappend found [list $name [dict get $directions $name] [dict get $widths $name]]
  }
  return $found
}

# A top of one instance, u_block, whose every port goes straight to a port of the same name.
proc write_wrapper {cell_name path} {
  set declarations {}
  set connections {}
  set names {}
  foreach port [model_ports $cell_name] {
    lassign $port name direction width
    if {$direction ni {input output}} {
      error "$cell_name port $name is $direction"
    }
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set stream [open $path w]
  puts $stream "module handoff_top ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $cell_name u_block (\n[join $connections ,\n]\n  );"
  puts $stream "endmodule"
  close $stream
}

# Drivers without parasitics whose nets reach a load. Outputs of a memory or engine that
# nothing reads have no wire and nothing in the SPEF.
proc loaded_unannotated {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
  }
  set count 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      puts "unannotated: $name"
      incr count
    }
  }
  return $count
}

# verdict: check name, list of faults, figures line
proc verdict {check faults figures} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  if {[llength $faults] > 0} {
    puts "FAIL $check: [llength $faults] faults, first: [lindex $faults 0]; $figures"
    exit 1
  }
  puts "PASS $check: $figures"
}
