# The abstract and slow timing model read into the router under a top of one instance

source [file dirname [info script]]/handoff_common.tcl

set level $::env(HANDOFF_LEVEL)
set lef [need $::env(HANDOFF_LEF)]
set lib [need $::env(HANDOFF_LIB)]
set out [env_or HANDOFF_OUT build/checks/handoff/$level]
set edge_rules $::env(HANDOFF_EDGES)
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
set blocked_layers [env_or HANDOFF_BLOCKED {}]
set covered_layers [env_or HANDOFF_COVERED {}]
set with_keepout [env_or HANDOFF_KEEPOUT 0]
file mkdir $out

read_lef [need $::env(HANDOFF_TECH_LEF)]
read_lef [need $::env(HANDOFF_CELL_LEF)]
read_lef $lef
read_liberty $lib

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "no macro $level in $lef"
}
set units [[ord::get_db] getDbuPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# tiny top
write_wrapper $level $out/handoff_top.v
read_verilog $out/handoff_top.v
link_design handoff_top

# The block stands on the cell grid, 100 site widths and 120 track pitches in.
set place_x 48.0
set place_y 50.4
set die_width [expr {double($width) / $units + 2 * $place_x}]
set die_height [expr {double($height) / $units + 2 * $place_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]]
make_tracks
place_macro -macro_name u_block -location [list $place_x $place_y] -orientation R0

set faults {}
set block [ord::get_db_block]
set inst [$block findInst u_block]
set box [$inst getBBox]
if {[$box dx] != $width || [$box dy] != $height || [$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
  lappend faults "u_block was not placed at its full size"
}

# ports: every bit of the model on the abstract, and back
set model_bits [dict create]
foreach port [model_ports $level] {
  lassign $port name direction bus_width
  if {$bus_width == 0} {
    dict set model_bits $name $direction
  } else {
    for {set bit 0} {$bit < $bus_width} {incr bit} {
      dict set model_bits "$name\[$bit\]" $direction
    }
  }
}
set signal_terms {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend signal_terms $mterm
  if {![dict exists $model_bits $name]} {
    lappend faults "abstract pin $name is not in the timing model"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $model_bits $name]} {
    lappend faults "$name is $direction in the abstract and [dict get $model_bits $name] in the model"
  }
  dict unset model_bits $name
}
foreach name [dict keys $model_bits] {
  lappend faults "model port $name has no pin in the abstract"
}
set unconnected 0
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    incr unconnected
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected pins of u_block are not connected in the top"
}

# keep-out: the north-east corner, a sixth of the width by a quarter of the height
set keepout {}
if {$with_keepout} {
  set keepout [list [expr {$width * 5 / 6}] [expr {$height * 3 / 4}] $width $height]
}

proc overlaps {rect area} {
  if {$area eq {}} {
    return 0
  }
  lassign $rect x0 y0 x1 y1
  lassign $area a0 b0 a1 b1
  return [expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# area of a union of rectangles, by strips between their x edges
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
  set area 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs [expr {$i - 1}]]
    set right [lindex $xs $i]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $reach)}]
      if {$y1 > $y0} {
        incr covered [expr {$y1 - $y0}]
        set reach $y1
      }
    }
    set area [expr {$area + wide($right - $left) * $covered}]
  }
  return $area
}

# pins on their edges
set edge_counts [dict create west 0 east 0 south 0 north 0]
foreach mterm $signal_terms {
  set name [$mterm getName]
  set edge {}
  foreach {pattern side} $edge_rules {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set shapes 0
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      incr shapes
      lassign [box_rect $shape] x0 y0 x1 y1
      set touches [dict create west [expr {$x0 == 0}] east [expr {$x1 == $width}] \
        south [expr {$y0 == 0}] north [expr {$y1 == $height}]]
      if {$edge ne {} && [dict get $touches $edge]} {
        set on_edge 1
      }
      if {[overlaps [box_rect $shape] $keepout]} {
        lappend faults "pin $name lies in the keep-out"
      }
    }
  }
  if {$shapes == 0} {
    lappend faults "pin $name has no shape"
  } elseif {$edge eq {}} {
    lappend faults "pin $name has no edge rule"
  } elseif {!$on_edge} {
    lappend faults "pin $name is not on the $edge edge"
  } else {
    dict incr edge_counts $edge
  }
}

# supply pins
set supply_shapes 0
foreach type {POWER GROUND} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq $type} {
      lappend terms $mterm
    }
  }
  if {[llength $terms] != 1} {
    lappend faults "[llength $terms] [string tolower $type] pins, not one"
  }
  foreach mterm $terms {
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $supply_layer} {
          lappend faults "supply pin [$mterm getName] has a shape off $supply_layer"
        }
        incr count
      }
    }
    if {$count == 0} {
      lappend faults "supply pin [$mterm getName] has no shape"
    }
    incr supply_shapes $count
  }
}

# obstructions
set obstructions [dict create]
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  dict lappend obstructions $name [box_rect $shape]
}
set full_area [expr {wide($width) * $height}]
set open_area [expr {$keepout eq {} ? $full_area : $full_area - wide([lindex $keepout 2] - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1])}]
set expected [dict create]
foreach layer $blocked_layers {
  dict set expected $layer $open_area
}
foreach layer $covered_layers {
  dict set expected $layer $full_area
}
if {$keepout ne {}} {
  dict set expected OVERLAP $open_area
}
dict for {layer area} $expected {
  if {![dict exists $obstructions $layer]} {
    lappend faults "no obstruction on $layer"
    continue
  }
  set rects [dict get $obstructions $layer]
  if {[union_area $rects] != $area} {
    lappend faults [format "obstruction on %s covers %.1f%% of the outline, not %.1f%%" $layer \
      [expr {100.0 * [union_area $rects] / $full_area}] [expr {100.0 * $area / $full_area}]]
  }
  if {$layer ni $covered_layers} {
    foreach rect $rects {
      if {[overlaps $rect $keepout]} {
        lappend faults "obstruction on $layer enters the keep-out"
        break
      }
    }
  }
}
foreach layer [dict keys $obstructions] {
  if {![dict exists $expected $layer]} {
    lappend faults "unexpected obstruction on $layer"
  }
}

set figures [format "%s %.2f x %.2f um, pins west %d east %d south %d north %d, %d %s supply shapes, obstructions on %s" \
  $level [expr {double($width) / $units}] [expr {double($height) / $units}] \
  [dict get $edge_counts west] [dict get $edge_counts east] [dict get $edge_counts south] \
  [dict get $edge_counts north] $supply_shapes $supply_layer [join [lsort [dict keys $obstructions]] ,]]
if {$keepout ne {}} {
  append figures [format ", keep-out from (%.2f, %.2f) open" \
    [expr {double([lindex $keepout 0]) / $units}] [expr {double([lindex $keepout 1]) / $units}]]
}
verdict abstract $faults $figures
