# top stand-in, func mode
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_input_delay -clock core_clk -max 2.0 [get_ports d]
set_input_delay -clock core_clk -min 0.1 [get_ports d]
set_output_delay -clock core_clk -max 2.0 [get_ports q]
set_output_delay -clock core_clk -min 0.0 [get_ports q]
set_false_path -from [get_ports rst_n]
