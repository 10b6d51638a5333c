# Tiny top, functional mode

# core_clk
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock core_clk 100 [get_ports in_data]
set_output_delay -clock core_clk 100 [get_ports out_data]
