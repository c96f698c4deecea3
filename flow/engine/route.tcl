source [file dirname [info script]]/../stages.tcl

read_corner_stage $results_dir/cts.odb
read_built_sdc
set_wire_values

# global route
# Signals stay on Metal2 to Metal5, within the specification's Metal5, and Metal1 is left
# to the cells' pins and the rails. Crowding Metal2 slows detailed routing most, so the
# lower layers keep the larger share of their tracks free.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set overflow [route_globally]

# timing repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
set overflow [count_markers $reports_dir/congestion.rpt]
if {$overflow > 0} {
  error "global route: $overflow gcell edges over capacity after repair"
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

place_fill

# detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
save_stage routed

# extracted timing
# Hold on extracted wires can read a little below what the global routes gave. Where
# setup or hold then fails, one round of repair on the extracted wires follows.
read_extracted routed
if {![timing_met]} {
  repair_routed 0.05 0.1
  file copy -force $reports_dir/repair_drc.rpt $reports_dir/route_drc.rpt
  save_stage routed
  read_extracted routed
}
set drc_count [count_markers $reports_dir/route_drc.rpt]
set antenna_count [check_antennas -report_file $reports_dir/antenna.rpt]
report_stage route [dict create overflow $overflow drc $drc_count antennas $antenna_count]
