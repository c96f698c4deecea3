source [file dirname [info script]]/common.tcl

# The chip reads the block's constraints without our helper procedures, so each mode's SDC
# is applied to the routed level and written back out. The port budgets then name the
# register clock pin that stands at the mean clock arrival, as the timing model's arcs do.

read_views slow
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
read_spef $results_dir/parasitics/final_slow.spef
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
