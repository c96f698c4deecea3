# four free registers and two gated groups, one a chain of buffers late, the other with a late enable
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 0.215 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_input_delay -clock core_clk -max 2.0 [get_ports {rst_n d_in scan_en enable_late}]
set_input_delay -clock core_clk -min 0.0 [get_ports {rst_n d_in scan_en}]
set_input_delay -clock core_clk -min 0.5 [get_ports {enable_late enable_open}]
# The open gate's enable arrives after the edge that it gates.
set_input_delay -clock core_clk -max 7.0 [get_ports enable_open]
