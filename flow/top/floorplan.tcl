source [file dirname [info script]]/../common.tcl

read_views slow
read_verilog $::env(NETLIST)
link_design vamos_canceller
read_sdc $::env(SDC)

# outline
# The outline is frozen with the RTL. The die is 1.5:1. Across the north row it holds an edge
# margin, two engines, the 25 um channel between them and another 25 um short of the
# keep-out, which takes the east sixth: W >= 1.2 (2 Ew + 70). Down the west side it holds two
# engines, two edge margins and the band of at least 160 um between the rows:
# W >= 1.5 (2 Eh + 200). The engine's frozen outline gives the width.
set engine_master [[ord::get_db] findMaster vamos_engine]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set edge 20.0
set channel 25.0
set width 4485.60
set height 2990.40
set margin_x 3.84
set margin_y 3.78

initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_kit_tracks

puts [format "top outline %.2f x %.2f um from engines of %.2f x %.2f um" \
  $width $height $engine_width $engine_height]

# engines
# The south row faces north and the north row is mirrored to face south, so that every
# engine's pins meet the band between the rows. The keep-out pushes u_engine_3 to the
# east edge, which opens the south pocket.
set north_y [expr {$height - $edge - $engine_height}]
set engine_places [list \
  u_engine_0 $edge $edge R0 \
  u_engine_1 $edge $north_y MX \
  u_engine_2 [expr {$edge + $engine_width + $channel}] $north_y MX \
  u_engine_3 [expr {$width - $edge - $engine_width}] $edge R0]
foreach {name x y orientation} $engine_places {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [snap $x 0.48] [snap $y 0.42]]
}

set band_south [expr {$edge + $engine_height}]
set band_north $north_y
set pocket_west [expr {$edge + $engine_width}]
set pocket_east [expr {$width - $edge - $engine_width}]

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
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$band_south + $pin_margin}]-[expr {$band_north - $pin_margin}]
set_io_pin_constraint -pin_names $east_pins \
  -region right:[expr {$band_north + $halo}]-[expr {[lindex $keepout 1] - $halo}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$pocket_west + $halo}]-[expr {$pocket_east - $halo}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

save_stage floorplan
