source [file dirname [info script]]/../common.tcl

read_views slow
read_verilog $::env(NETLIST)
link_design vamos_engine
read_sdc $::env(SDC)

# outline
# Utilization at start counts the cells and macros of the synthesized netlist over the
# core area. The shape follows the top's die: engines of width W and height H give a
# 1.5:1 die when 2.4 W + 84 = 3 H + 300, which is W = 1.25 H + 90. A margin of eight
# sites and one row keeps the rails inside the outline.
set target_utilization 0.53
set site_width 0.48
set row_height 3.78
set margin_x 3.84
set margin_y 3.78

set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$netlist_area / $target_utilization}]
set shape_offset [expr {90.0 + 2.5 * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$shape_offset + sqrt($shape_offset * $shape_offset + 5.0 * $core_area)) / 2.5}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round(($core_area / $core_height) / $site_width) * $site_width}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_kit_tracks

puts [format "engine outline %.2f x %.2f um, netlist area %.0f um2, utilization %.1f%%" \
  $width $height $netlist_area [expr {100.0 * $netlist_area / ($core_width * $core_height)}]]

# macros
# The burst stores lie along the south edge with their pins turned north. The residual
# store stands on the west edge with its pins east, towards the canceller, and the
# coefficient store on the east edge with its pins west, towards the lane row.
set halo 20.0
set channel [expr {2 * $halo}]

set burst_0 [find_macro burst_store_0]
set burst_1 [find_macro burst_store_1]
set residual [find_macro residual_store]
set coefficient [find_macro coefficient_store]

set burst_width [microns [[$burst_0 getMaster] getWidth]]
set burst_height [microns [[$burst_0 getMaster] getHeight]]
set coefficient_depth [microns [[$coefficient getMaster] getHeight]]
set coefficient_length [microns [[$coefficient getMaster] getWidth]]
set turned_bottom [expr {$burst_height + $channel}]

if {2 * $burst_width + $channel > $core_width} {
  error "burst stores need [expr {2 * $burst_width + $channel}] um of width, the core has $core_width"
}
if {$turned_bottom + $coefficient_length + $channel > $core_height} {
  error "coefficient store needs [expr {$turned_bottom + $coefficient_length + $channel}] um of height, the core has $core_height"
}

set west $margin_x
set south $margin_y
set east [expr {$width - $margin_x}]
place_macro -macro_name [$burst_0 getName] -location [list $west $south] -orientation MX
place_macro -macro_name [$burst_1 getName] \
  -location [list [snap [expr {$west + $burst_width + $channel}] $site_width] $south] -orientation MX
place_macro -macro_name [$residual getName] \
  -location [list $west [expr {$south + $turned_bottom}]] -orientation R90
place_macro -macro_name [$coefficient getName] \
  -location [list [snap [expr {$east - $coefficient_depth}] 0.01] [expr {$south + $turned_bottom}]] -orientation R270

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Every signal enters on the north edge, which faces the top's band.
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 \
  -exclude left:* -exclude right:* -exclude bottom:*

save_stage floorplan
