source [file dirname [info script]]/../stages.tcl

read_corner_stage $::env(ECO_DB)
read_built_sdc
set_wire_values

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

read_eco_parasitics
report_stage eco_start

# On sign-off's own parasitics setup is repaired to the goal with a little to spare, and
# hold needs little margin, since a wider one would pad many ends that already pass.
repair_routed [expr {$setup_goal + 0.02}] 0.05
set drc_count [count_markers $reports_dir/repair_drc.rpt]
set antenna_count [check_antennas -report_file $reports_dir/antenna.rpt]
check_placement

save_stage final
write_verilog $results_dir/final.v
write_parasitics final
foreach corner $corners {
  read_spef -corner $corner $results_dir/parasitics/final_$corner.spef
}
report_stage eco [dict create drc $drc_count antennas $antenna_count]
