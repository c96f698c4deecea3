source [file dirname [info script]]/../stages.tcl

read_corner_stage $results_dir/routed.odb
check_placement
save_stage final
write_verilog $results_dir/final.v
write_parasitics final
