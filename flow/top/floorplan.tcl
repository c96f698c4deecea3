source [file dirname [info script]]/../common.tcl

read_views slow
read_verilog $::env(NETLIST)
link_design vamos_canceller
read_sdc $::env(SDC)

# outline
# The die is 1.5:1 and follows the engine's outline. Across the north row it holds an edge
# margin, two engines, the channel between them and a gap short of the keep-out, which
# takes the east sixth: W >= 1.2 (2 Ew + 30). Down the west side it holds two engines, two
# edge margins and the band between the rows: W >= 1.5 (2 Eh + 180). The margins, the
# channel and the gap carry no wires and take 10 um each, while the band carries the buses
# and keeps 160 um (floorplan document, Area without cells).
set engine_master [[ord::get_db] findMaster vamos_engine]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set edge 10.0
set channel 10.0
set keepout_gap 10.0
set minimum_band 160.0

set north_row [expr {1.2 * (2 * $engine_width + $edge + $channel + $keepout_gap)}]
set west_side [expr {1.5 * (2 * $engine_height + 2 * $edge + $minimum_band)}]
set needed [expr {ceil(max($north_row, $west_side) / 1.44 - 1e-6) * 1.44}]

# The die is frozen at the size that the engine of the coefficient-store solver needs, and
# an engine that no longer fits stops the run.
set width 3866.40
set height 2577.60
if {$needed > $width + 1e-6} {
  error [format "engines of %.2f x %.2f um need a die %.2f um wide, more than the frozen %.2f um" \
    $engine_width $engine_height $needed $width]
}
set margin_x 3.84
set margin_y 3.78

initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_kit_tracks

puts [format "top outline %.2f x %.2f um from engines of %.2f x %.2f um, north row %.2f um, west side %.2f um" \
  $width $height $engine_width $engine_height $north_row $west_side]

# engines
# The south row faces north and the north row is mirrored to face south, so that every
# engine's pins meet the band between the rows. The keep-out pushes u_engine_3 to the
# east edge, which opens the south pocket.
set west_x [snap $edge 0.48]
set east_x [snap [expr {$width - $edge - $engine_width}] 0.48]
set south_y [snap $edge 0.42]

# An engine smaller than the die was frozen for leaves room. The band keeps release 1.4's
# height, because the placer fills a taller band with the east pocket's logic at the same
# density. The east pocket and the north edge take the height left over, the south and
# east pockets the width, and the channel and the gap keep 10 um, which no routed wire of
# the top crossed (floorplan document, Area without cells).
set band_height 161.70
set north_y [snap [expr {$south_y + $engine_height + $band_height}] 0.42]
set second_x [snap [expr {$edge + $engine_width + $channel}] 0.48]
set engine_places [list \
  u_engine_0 $west_x $south_y R0 \
  u_engine_1 $west_x $north_y MX \
  u_engine_2 $second_x $north_y MX \
  u_engine_3 $east_x $south_y R0]
foreach {name x y orientation} $engine_places {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
}

set band_south [expr {$south_y + $engine_height}]
set band_north $north_y
set pocket_west [expr {$west_x + $engine_width}]
set pocket_east $east_x
puts [format "band %.2f um, south pocket %.2f um wide, channel %.2f um, east pocket %.2f um wide" \
  [expr {$band_north - $band_south}] [expr {$pocket_east - $pocket_west}] \
  [expr {$second_x - $west_x - $engine_width}] [expr {$width - $second_x - $engine_width}]]

# keep-out
# The process monitor takes the north-east corner: no cells, no rows and no wires below
# TopMetal1.
set keepout [list [expr {$width * 5.0 / 6.0}] [expr {$height * 3.0 / 4.0}] $width $height]
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  create_obstruction -region $keepout -layer $layer
}

# reorder macros
# Both stand at the north end of the south pocket, turned to face its centre, with
# their halos clear of the engines'.
set halo 20.0
set reorder [lsort [lmap inst [macro_instances] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  $inst getName
}]]
if {[llength $reorder] != 2} {
  error "expected two reorder macros, found [llength $reorder]"
}
set reorder_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set reorder_depth [microns [$reorder_master getHeight]]
set reorder_length [microns [$reorder_master getWidth]]
set reorder_y [expr {$band_south - 2 * $halo - $reorder_length}]
place_macro -macro_name [lindex $reorder 0] -orientation R90 \
  -location [list [snap [expr {$pocket_west + 2 * $halo}] 0.48] [snap $reorder_y 0.42]]
place_macro -macro_name [lindex $reorder 1] -orientation R270 \
  -location [list [snap [expr {$pocket_east - 2 * $halo - $reorder_depth}] 0.48] [snap $reorder_y 0.42]]

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# rows in the keep-out
set block [ord::get_db_block]
set keepout_x [dbu [lindex $keepout 0]]
set keepout_y [dbu [lindex $keepout 1]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set name [$row getName]
  set orientation [$row getOrient]
  set sites [expr {($keepout_x - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $orientation HORIZONTAL $sites $site_width
  }
}

# pins
# Ingress enters the band from the west and egress leaves the east pocket. The bus,
# strobe, clocks, resets and scan come up from the south into the south pocket.
set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match ingress_* $name]} {
    lappend west_pins $name
  } elseif {[string match egress_* $name]} {
    lappend east_pins $name
  } else {
    lappend south_pins $name
  }
}
# The 58 ingress pins need 116 um at two tracks apiece, so they take the whole band but
# for a few microns at each engine corner.
set pin_margin 5.0
set spans [dict create \
  left [list [expr {$band_south + $pin_margin}] [expr {$band_north - $pin_margin}]] \
  right [list [expr {$band_north + $halo}] [expr {[lindex $keepout 1] - $halo}]] \
  bottom [list [expr {$pocket_west + $halo}] [expr {$pocket_east - $halo}]]]

# Every pin stays where release 1.2 placed it and release 1.3 kept it, so that a chip built
# on that abstract keeps its routes. pins.txt gives each pin's layer, centre and size, and
# each must still lie on its side's span.
set die_width [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]]}]
set pin_sides [dict create]
foreach name $west_pins { dict set pin_sides $name left }
foreach name $east_pins { dict set pin_sides $name right }
foreach name $south_pins { dict set pin_sides $name bottom }
set pin_table [file join [file dirname [info script]] pins.txt]
if {[info exists ::env(TOP_PIN_TABLE)]} {
  set pin_table $::env(TOP_PIN_TABLE)
}
set pin_file [open $pin_table]
set placed_pins 0
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x y width height
  if {![dict exists $pin_sides $name]} {
    error "pins.txt names $name, which is no signal port of the top"
  }
  set side [dict get $pin_sides $name]
  lassign [dict get $spans $side] low high
  set along [expr {$side eq "bottom" ? $x : $y}]
  set edge [expr {$side eq "bottom" ? $y : ($side eq "left" ? $x : $die_width - $x)}]
  if {$along < $low || $along > $high || $edge > 1.0} {
    error "pin $name at ($x, $y) is not on its span of the $side edge"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  dict unset pin_sides $name
  incr placed_pins
}
close $pin_file
if {[dict size $pin_sides] > 0} {
  error "pins.txt leaves out [join [dict keys $pin_sides] {, }]"
}
puts "pins: $placed_pins placed as in pins.txt"

save_stage floorplan
