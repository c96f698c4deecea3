# engine stand-in, shift mode
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
# The engine counts on 0.8 ns of hold from the top at its input.
set_input_delay -clock core_clk -max 2.0 [get_ports d_in]
set_input_delay -clock core_clk -min 0.8 [get_ports d_in]
set_output_delay -clock core_clk -max 2.0 [get_ports q_out]
set_output_delay -clock core_clk -min 0.0 [get_ports q_out]
set_false_path -from [get_ports rst_n]
