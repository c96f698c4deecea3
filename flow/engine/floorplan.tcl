source [file dirname [info script]]/../common.tcl

read_views slow
read_verilog $::env(NETLIST)
link_design vamos_engine
read_sdc $::env(SDC)

# outline
# The outline is frozen with the RTL and sized for 53% utilization at start. A margin of
# eight sites and one row keeps the rails inside it. With ENGINE_OUTLINE=derive the
# outline follows the netlist instead, so that a new netlist's outline can be found and
# then frozen here.
set margin_x 3.84
set margin_y 3.78
set site_width 0.48
set row_height 3.78

set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set outline [split_env ENGINE_OUTLINE]
if {$outline eq "derive"} {
  # The top's die stays frozen, so the outline keeps the shape of release 1.1's
  # (1,596.00 x 1,198.26 um), for which that die was sized, and shrinks or grows evenly.
  set target_utilization 0.53
  set aspect [expr {1596.00 / 1198.26}]
  set core_area [expr {$netlist_area / $target_utilization}]

  # die height h from (aspect h - 2 margin_x) (h - 2 margin_y) = core area
  set linear [expr {2.0 * $margin_x + 2.0 * $aspect * $margin_y}]
  set constant [expr {4.0 * $margin_x * $margin_y - $core_area}]
  set shape_height [expr {($linear + sqrt($linear ** 2 - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]

  set rows [expr {round(($shape_height - 2 * $margin_y) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round($core_area / $core_height / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set width [expr {$core_width + 2 * $margin_x}]
  set height [expr {$core_height + 2 * $margin_y}]
  puts [format "engine outline derived: die 0 0 %.2f %.2f, core %.2f %.2f %.2f %.2f, %d sites by %d rows, %.4f:1" \
    $width $height $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}] $sites $rows \
    [expr {$width / $height}]]
} elseif {$outline eq ""} {
  # derived from release 1.4's gated netlist (988,157 um2 with the macros), in release
  # 1.1's shape
  set width 1583.52
  set height 1190.70
  set core_width [expr {$width - 2 * $margin_x}]
  set core_height [expr {$height - 2 * $margin_y}]
} else {
  error "ENGINE_OUTLINE is '$outline', expected derive or nothing"
}

initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_kit_tracks

puts [format "engine outline %.2f x %.2f um, netlist area %.0f um2, utilization %.2f%%" \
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
