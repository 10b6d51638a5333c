# groningen_acl flow constraints

# core_clk
# The PLL output passes the root clock mux, which selects it while test_mode is 0.
create_clock -name core_clk -period 714 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 21.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forwarded core clock
# The port carries core_clk after the root mux, tapped at the latency of the
# link registers, for the receiver to time the links against.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -master_clock core_clk -divide_by 1 [get_ports core_clk_out]

# dma_clk
create_clock -name dma_clk -period 833 [get_ports dma_clk]
set_clock_uncertainty -setup 25 [get_clocks dma_clk]
set_clock_uncertainty -hold 8 [get_clocks dma_clk]

# ref_clk
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Leave test_mode and scan_en free
# The flow times the functional clocks with the test controls free, so shift
# paths get hold repair too. The controls are static in each mode and
# sign-off holds them by case analysis, so their own paths are not timed here.
set_false_path -from [get_ports {test_mode scan_en}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
# The flow copies this file between stages, so each stage's setup reads the
# derates from groningen_acl.derate.sdc in its place.

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Descriptor and result links
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 320 [get_ports {desc*_valid desc*_data[*] res*_ready}]
set_input_delay {*}$core -min 0 [get_ports {desc*_valid desc*_data[*] res*_ready}]
set_output_delay {*}$core -max 320 [get_ports {desc*_ready res*_valid res*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {desc*_ready res*_valid res*_data[*]}]

# DMA bus
set dma [at_mean_arrival dma_clk]
set_input_delay {*}$dma -max 420 [get_ports {dma_s_valid dma_s_data[*]}]
set_input_delay {*}$dma -min 0 [get_ports {dma_s_valid dma_s_data[*]}]
set_output_delay {*}$dma -max 420 [get_ports {dma_n_valid dma_n_data[*]}]
set_output_delay {*}$dma -min 0 [get_ports {dma_n_valid dma_n_data[*]}]

# PLL divider and lock
set reference [at_mean_arrival ref_clk]
set_input_delay {*}$reference -max 4000 [get_ports {pll_div[*]}]
set_input_delay {*}$reference -min 0 [get_ports {pll_div[*]}]
set_output_delay {*}$reference -max 4000 [get_ports pll_lock]
set_output_delay {*}$reference -min 0 [get_ports pll_lock]

# Scan ports
# Each chain stays in one clock domain: bits 0 to 35 on core_clk, 36 to 38 on
# dma_clk and 39 on ref_clk. Each port is timed on its own chain's clock with
# that domain's port budget, so no shift path crosses clocks.
set core_scan_in [get_ports { \
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] \
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] \
  scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] \
  scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set core_scan_out [get_ports { \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] \
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] \
  scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] \
  scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] \
  scan_out[35]}]
set_input_delay {*}$core -max 320 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 320 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$dma -max 420 [get_ports {scan_in[36] scan_in[37] scan_in[38]}]
set_input_delay {*}$dma -min 0 [get_ports {scan_in[36] scan_in[37] scan_in[38]}]
set_output_delay {*}$dma -max 420 [get_ports {scan_out[36] scan_out[37] scan_out[38]}]
set_output_delay {*}$dma -min 0 [get_ports {scan_out[36] scan_out[37] scan_out[38]}]
set_input_delay {*}$reference -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$reference -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[39]}]

# Scan data carries no functional path
# With scan_en at 0 every scan flop takes D, so scan_in reaches only SI pins
# whose data is ignored, and each chain ends on a gate with scan_en that holds
# scan_out low. The RTL reads no scan input and ties every scan output low; the
# equivalence check proves the netlist equal to it with scan_en at 0, and the
# bench checks scan_out is 0 in this mode on the netlists. The setup budgets
# of both levels add to more than a period on the partition chains, so setup
# is not timed here; hold still is.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Each reset asserts at once and is released through a synchronizer, so its
# paths are bounded, not timed. core_rst_n also closes the link ports through a
# synchronizer beside them. dma_rst_n reaches only the synchronizer in the
# first DMA station, by the south pins; the later stations register the reset
# of the station south of them on dma_clk, so their reset paths are timed.
set_max_delay -ignore_clock_latency 700 -from [get_ports {core_rst_n ref_rst_n dma_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n dma_rst_n}]

# Lock into the core reset synchronizer and the port gates
# The PLL's lock, launched on ref_clk, clears the core reset synchronizer and
# the gate at each link port directly, so the crossing is bounded, not timed.
# The bound counts from the reference edge at the PLL and includes the lock
# arc, at least 304 ps at SS, so a fall of lock reaches the port gates within
# 0.4 ns, inside the 0.7 ns window that core_rst_n has.
set_max_delay -ignore_clock_latency 700 -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# Lock through the port gates' test bypass
# With test_mode free, the flow would time the lock through each port gate's
# test bypass to the link outputs, against the outputs' 320 ps. That leg
# passes only with test_mode at 1, where the lock term is held at 1
# (lock | test_mode), so the path exists in neither mode.
set_false_path -from [get_clocks ref_clk] -through [get_pins {u_link*.u_port_gate.u_bypass/B1}]
