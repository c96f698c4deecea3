# vamos_engine, scan shift mode

source /opt/signoff/sdc.tcl

# core_clk at the tester's 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Shift mode holds scan_en high, so every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.030 [all_inputs]
set_load 0.030 [all_outputs]

set outside [at_mean_arrival core_clk]

# tester budgets
# The top's own shift budget of 16 ns at its south pins, and 2 ns of wire and buffers from
# there to the farthest engine.
set_input_delay {*}$outside -max 18.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 18.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
