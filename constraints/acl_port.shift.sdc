# acl_port scan shift mode

# test_clk
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Hold every scan flop in shift
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
source [file join [file dirname [info script]] acl_port.derate.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# Scan inputs and the link inputs, which the top's registers also drive on test_clk
set_input_delay {*}$outside -max 6000 [get_ports {rst desc_valid desc_data[*] scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst desc_valid desc_data[*] scan_in[*]}]

# Result ready, combinational into the egress
set_input_delay {*}$outside -max 5000 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Scan and link outputs
set_output_delay {*}$outside -max 6000 [get_ports {desc_ready res_valid res_data[*] scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {desc_ready res_valid res_data[*] scan_out[*]}]
