# groningen_acl scan shift mode

# test_clk
# Every root clock mux selects the test clock while test_mode is 1.
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Forwarded clock
create_generated_clock -name core_clk_out -source [get_ports test_clk] -master_clock test_clk -divide_by 1 [get_ports core_clk_out]

# Hold every scan flop in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clocks still
# Only test_clk toggles in shift, and the PLL takes its reference straight
# from the port, ahead of the root clock mux.
set_case_analysis 0 [get_ports {ref_clk dma_clk}]

# Hold the resets inactive
# The tester holds every reset high while it shifts, because the chains load
# every register. With the synchronizers bypassed, core_rst_n would otherwise
# reach the link outputs through gates alone, against their 3 ns budget.
set_case_analysis 1 [get_ports {core_rst_n ref_rst_n dma_rst_n}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
source [file join [file dirname [info script]] groningen_acl.derate.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

# Scan ports
set_input_delay {*}$test -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[*]}]

# Functional ports
# Their registers shift on test_clk in this mode, so the ports keep the scan budget.
set_input_delay {*}$test -max 3000 [get_ports {desc*_valid desc*_data[*] res*_ready dma_s_valid dma_s_data[*] pll_div[*]}]
set_input_delay {*}$test -min 0 [get_ports {desc*_valid desc*_data[*] res*_ready dma_s_valid dma_s_data[*] pll_div[*]}]
set_output_delay {*}$test -max 3000 [get_ports {desc*_ready res*_valid res*_data[*] dma_n_valid dma_n_data[*] pll_lock}]
set_output_delay {*}$test -min 0 [get_ports {desc*_ready res*_valid res*_data[*] dma_n_valid dma_n_data[*] pll_lock}]
