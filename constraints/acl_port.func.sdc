# acl_port functional mode

# core_clk
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan shifting off in this mode
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
source [file join [file dirname [info script]] acl_port.derate.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Link and scan inputs, registered at the pins
set_input_delay {*}$outside -max 428 [get_ports {rst desc_valid desc_data[*] scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst desc_valid desc_data[*] scan_in[*]}]

# Result ready
# It drives the egress advance directly, so the partition gets half the period
# for the logic behind it.
set_input_delay {*}$outside -max 357 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# Link and scan outputs, registered at the pins
set_output_delay {*}$outside -max 428 [get_ports {desc_ready res_valid res_data[*] scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {desc_ready res_valid res_data[*] scan_out[*]}]
