# acl_port flow constraints

# core_clk
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Leave scan_en free
# The flow times the functional clock with the scan enable free, so shift
# paths get hold repair too. The enable is static in each mode and sign-off
# holds it by case analysis, so its own paths are not timed here.
set_false_path -from [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
# The flow copies this file between stages, so each stage's setup reads the
# derates from acl_port.derate.sdc in its place.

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
