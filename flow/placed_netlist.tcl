source [file dirname [info script]]/common.tcl

read_stage placed
write_verilog $results_dir/placed.v
