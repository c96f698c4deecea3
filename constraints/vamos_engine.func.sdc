# vamos_engine, functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Functional mode runs with scan_en low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# The top drives every input from a buffer or register slice in the band, and each port
# sees up to 160 um of band wire and one slice register.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.030 [all_inputs]
set_load 0.030 [all_outputs]

set outside [at_mean_arrival core_clk]

# job and samples
set band_inputs [get_ports {job_valid job_carrier* job_sequence_0* job_sequence_1* job_reservation* sample_valid sample_data*}]
set_input_delay {*}$outside -max 2.0 $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs
set_output_delay {*}$outside -max 2.0 [get_ports job_ready]
set_output_delay {*}$outside -min 0.0 [get_ports job_ready]

# soft decisions
# soft_ready also enables the soft output register, so the top may take a gate or two
# after its slice register.
set soft_outputs [get_ports {soft_valid soft_data* soft_word* soft_reservation*}]
set_input_delay {*}$outside -max 2.9 [get_ports soft_ready]
set_input_delay {*}$outside -min 0.0 [get_ports soft_ready]
set_output_delay {*}$outside -max 2.0 $soft_outputs
set_output_delay {*}$outside -min 0.0 $soft_outputs

# status
set_output_delay {*}$outside -max 2.0 [get_ports {status_busy status_overflow}]
set_output_delay {*}$outside -min 0.0 [get_ports {status_busy status_overflow}]

# reset
# rst_n comes from the top's reset synchronizer in the south pocket and is timed as a
# synchronous input, through recovery and removal at the engine's flops.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports
# The chains rest in functional mode. Their ports keep the band's budget so that no path
# through them goes untimed.
set_input_delay {*}$outside -max 2.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
