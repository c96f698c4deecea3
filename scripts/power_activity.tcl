# Workload activity from sign-off's power run, put on a level's pins

# Sign-off writes one line a pin or port, set "::so::activity(NAME)" {DENSITY DUTY}, with
# DENSITY in transitions a second and NAME in dots, its [, ] and $ escaped.
proc read_activity {path} {
  set activity [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $file
  return $activity
}

# Pins are grouped by their activity, one command a group. Densities go in per ns.
proc annotate {activity} {
  set groups [dict create]
  set all 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    incr all
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      dict lappend groups [dict get $activity $name] $pin
    }
  }
  set annotated 0
  dict for {figures pins} $groups {
    lassign $figures density duty
    set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
    incr annotated [llength $pins]
  }
  foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
  }
  return [list $annotated $all]
}
