# Tiny partition, functional mode

# core_clk
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Link input and output
set_input_delay -clock core_clk -max 428 [get_ports d]
set_input_delay -clock core_clk -min 0 [get_ports d]
set_output_delay -clock core_clk -max 428 [get_ports q]
set_output_delay -clock core_clk -min 0 [get_ports q]
