# vamos_canceller, scan shift mode

source /opt/signoff/sdc.tcl

# core_clk and hclk
# The tester drives both clock ports at 25 MHz. No chain passes from one clock to the
# other, so the two stay separate clocks.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# Shift mode holds scan_en high: every clock gate is open and the internal resets follow
# the reset ports, which the tester keeps inactive.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# loads
set_load 0.030 [all_outputs]
set_load 0.030 [all_inputs]

set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# tester budgets
# Chains 0 to 7 and the core_clk interfaces are timed on core_clk, chain 8, the AHB-Lite
# slave and hresetn on hclk.
set core_inputs [get_ports {core_rst_n scan_en ingress_valid ingress_data* ingress_tag* egress_ready slot_strobe scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {ingress_ready egress_valid egress_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set hclk_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[8]}]
set hclk_outputs [get_ports {hreadyout hrdata* hresp scan_out[8]}]

set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set_input_delay {*}$hclk_outside -max 16.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 16.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# core reset
# The tester keeps core_rst_n inactive in this mode, as the comment on scan_en says. It
# also clears the bus side's core-running flag on hclk, a path that would otherwise be
# timed against the crossings' one-period bound from the tester's 16 ns budget.
set_case_analysis 1 [get_ports core_rst_n]

# hclk and core_clk crossings
# The functional crossings stay in the netlist in this mode. Their handshakes go through
# synchronizers and their words stay still while a handshake crosses, so each crossing is
# bounded to one core_clk period of the functional mode and has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
