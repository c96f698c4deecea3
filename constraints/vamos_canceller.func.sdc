# vamos_canceller, functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 14.285 [get_ports hclk]
set_clock_uncertainty -setup 0.429 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Functional mode runs with scan_en low: the clock gates follow their enables and the
# internal resets come from the synchronizer.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# loads
set_load 0.015 [get_ports {ingress_* egress_*}]
set_load 0.030 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}]
set_load 0.030 [get_ports {core_clk hclk core_rst_n slot_strobe scan_en scan_in* scan_out*}]

set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# ingress, adjacent neighbor
set ingress_inputs [get_ports {ingress_valid ingress_data* ingress_tag*}]
set_input_delay {*}$core_outside -max 3.2 $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 3.2 [get_ports ingress_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ingress_ready]

# egress, adjacent neighbor
set egress_outputs [get_ports {egress_valid egress_data*}]
set_input_delay {*}$core_outside -max 2.9 [get_ports egress_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports egress_ready]
set_output_delay {*}$core_outside -max 2.9 $egress_outputs
set_output_delay {*}$core_outside -min 0.0 $egress_outputs

# slot strobe
set_input_delay {*}$core_outside -max 3.9 [get_ports slot_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports slot_strobe]

# AHB-Lite fabric
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$hclk_outside -max 7.1 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 7.1 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# scan ports
# The tester holds scan_in still and ignores scan_out in functional mode, and shift mode
# carries its budgets. The kit's scan-data arcs ignore scan_en, so these paths are still
# timed here; a nominal 0.5 ns outside leaves the band's hop to the engines most of the
# period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 0.5 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 0.5 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$hclk_outside -max 0.5 [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$hclk_outside -max 0.5 [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[8]}]

# core reset
# core_rst_n is asynchronous. The reset synchronizer's first stage samples it, and it clears
# the bus side's two-stage core-running flag directly, so each of its wires is bounded to one
# core_clk period and has no hold or removal check. The input delay of 0 only gives the
# bound a start.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay 7.142 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hclk and core_clk crossings
# The two clocks are asynchronous. Every control bit crosses through a synchronizer, and
# the table and snapshot words stay still while their handshake crosses, so each crossing
# is bounded to one core_clk period and has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
