source [file dirname [info script]]/../stages.tcl

read_corner_stage $results_dir/cts.odb
read_built_sdc
set_wire_values

# global route
# Signals stay on Metal2 to Metal5, within the specification's Metal5, and Metal1 is left
# to the cells' pins and the rails. Crowding Metal2 slows detailed routing most, so the
# lower layers keep the larger share of their tracks free.
set_routing_layers -signal Metal2-Metal5
lassign [route_globally {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}] full_overflow overflow

# timing repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
file delete $reports_dir/congestion.rpt
global_route -end_incremental
set overflow [count_markers $reports_dir/congestion.rpt]

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

place_fill

# detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
save_stage routed

# extracted timing
# Hold on extracted wires can read up to 0.1 ns below what the global routes gave. Where
# setup is short of the goal or hold keeps less than half its margin, one round of repair on the
# extracted wires follows.
read_extracted routed
if {![timing_met $setup_goal 0.05]} {
  repair_routed $setup_margin 0.1
  file copy -force $reports_dir/repair_drc.rpt $reports_dir/route_drc.rpt
  save_stage routed
  read_extracted routed
}
set drc_count [count_markers $reports_dir/route_drc.rpt]
set antenna_count [check_antennas -report_file $reports_dir/antenna.rpt]
report_stage route [dict create overflow $full_overflow overflow_adjusted $overflow drc $drc_count antennas $antenna_count]
