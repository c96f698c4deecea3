source [file dirname [info script]]/../stages.tcl

read_corner_stage $results_dir/placed.odb
read_flow_sdc
set_wire_values

# port buffers
# Sign-off wants a buffer between every switching port and the logic, and the registers
# at the pins leave none, so every input and output gets one here, ahead of the tree.
buffer_ports -inputs -outputs
detailed_placement

# Repair may later remove such a buffer to speed up a path, which leaves the port on logic
# again, so the port nets are kept as they are from here on.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set_dont_touch [get_nets [get_full_name $port]]
}

# clock trees
# Leaves drive eight sinks at most, Liberty's fanout limit. The engines' clock pins are
# sinks whose timing views state the tree inside them, so the tree reaches them early by
# that much, and the reorder memories hang on leaves of the register tree. The skew
# bound keeps the trees from spending skew on timing, so that the port registers stay
# near the mean arrival.
set tree_skew 0.15
clock_tree_synthesis -sink_clustering_size 8 -max_skew $tree_skew
estimate_parasitics -placement

# port budgets follow the tree
read_built_sdc
estimate_parasitics -placement
check_macro_clocks core_clk 0.3

# timing repair
# The memories want about 0.1 ns of hold margin at the fast corner.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
save_stage cts
