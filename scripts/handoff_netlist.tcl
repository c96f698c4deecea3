# The hand-off netlist held to the routed database, cell by cell and pin by pin

source [file dirname [info script]]/handoff_common.tcl

set role $::env(HANDOFF_ROLE)
set level $::env(HANDOFF_LEVEL)
set out [env_or HANDOFF_OUT build/checks/handoff/$level]
file mkdir $out

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Each pin is listed with the first terminal of its net, so that the two sides may name
# nets differently. Nets with one terminal and cells without signal pins (fill and tap
# cells) join nothing and are only counted.
proc write_listing {path cells terminals physical} {
  set stream [open $path w]
  puts $stream "physical $physical"
  dict for {name master} $cells {
    puts $stream "cell $name $master"
  }
  set single 0
  dict for {net members} $terminals {
    if {[llength $members] < 2} {
      incr single
      continue
    }
    set members [lsort $members]
    set key [lindex $members 0]
    foreach member $members {
      puts $stream "pin $member $key"
    }
  }
  puts $stream "single $single"
  close $stream
}

if {$role eq "database"} {
  read_db [need $::env(HANDOFF_DB)]
  set block [ord::get_db_block]
  set cells [dict create]
  set physical 0
  foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      incr physical
      continue
    }
    dict set cells [plain [$inst getName]] [[$inst getMaster] getName]
  }
  set terminals [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lappend members [plain [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend members [plain [$bterm getName]]
    }
    dict set terminals [$net getName] $members
  }
  write_listing $out/database.txt $cells $terminals $physical
  puts "database of $level: [dict size $cells] cells, $physical without signal pins, [dict size $terminals] nets"
  exit 0
}

# netlist session
foreach lib [split [string trim $::env(HANDOFF_LIBS)]] {
  read_liberty [need $lib]
}
read_verilog [need $::env(HANDOFF_NETLIST)]
link_design $level

set cells [dict create]
set physical 0
foreach cell [get_cells *] {
  if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
    incr physical
    continue
  }
  dict set cells [plain [get_full_name $cell]] [get_property $cell ref_name]
}
set terminals [dict create]
foreach net [get_nets *] {
  set members {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend members [plain [get_full_name $pin]]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend members [plain [get_full_name $port]]
  }
  dict set terminals [get_full_name $net] $members
}
write_listing $out/netlist.txt $cells $terminals $physical

# compare
proc read_listing {path} {
  set listing [dict create cell {} pin {} physical 0 single 0]
  set stream [open [need $path]]
  while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      cell - pin {
        dict set listing [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
      }
      physical - single {
        dict set listing [lindex $fields 0] [lindex $fields 1]
      }
      default {
        error "unread line in $path: $line"
      }
    }
  }
  close $stream
  return $listing
}

set database [read_listing $out/database.txt]
set netlist [read_listing $out/netlist.txt]
set faults {}
foreach kind {cell pin} {
  set ours [dict get $database $kind]
  set theirs [dict get $netlist $kind]
  dict for {name value} $ours {
    if {![dict exists $theirs $name]} {
      lappend faults "$kind $name is in the database alone"
    } elseif {[dict get $theirs $name] ne $value} {
      lappend faults "$kind $name: [dict get $theirs $name] in the netlist, $value in the database"
    }
  }
  dict for {name value} $theirs {
    if {![dict exists $ours $name]} {
      lappend faults "$kind $name is in the netlist alone"
    }
  }
}
verdict netlist $faults [format "%s, %d cells and %d connected pins in the netlist; %d cells without signal pins in the database, %d in the netlist" \
  $level [dict size [dict get $netlist cell]] [dict size [dict get $netlist pin]] \
  [dict get $database physical] [dict get $netlist physical]]
