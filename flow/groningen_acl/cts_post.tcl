# Top clock tree completion and repair

source $::env(TOP_FLOW_DIR)/clock_figures.tcl
source $::env(PROJECT_DIR)/flow/acl_port/count.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Read the constraints with the tree built
# Port delays now count from the mean clock arrival at the registers.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/groningen_acl.flow.sdc
  source $::env(PROJECT_DIR)/constraints/groningen_acl.derate.sdc
  source $::env(TOP_FLOW_DIR)/scan_scope.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Time the constraints on the tree as built
estimate_parasitics -placement
read_constraints

# Tap the forwarded clock at the link registers' latency
# The tree builder hangs the forwarded clock's buffer on a leaf, so the port
# switches two buffers after the link registers. The buffer's input moves up
# the tree, one level a step, while the port comes nearer the link
# registers' mean arrival at the slow corner. Only tree nets whose driver
# lies within 60 um of the buffer are tried, so no long wire reaches the
# trunk.
set links [link_register_clock_pins]
set target [lindex [arrival_spread $links slow core_clk] 1]
set port_driver [forwarded_clock_driver]
set tap [forwarded_clock_tap]
set tap_input [$tap findITerm A]
set tap_box [$tap getBBox]
proc forward_arrival {} {
  return [lindex [arrival_spread [forwarded_clock_driver] slow core_clk] 1]
}
set best_net [$tap_input getNet]
set best_gap [expr {abs([forward_arrival] - $target)}]
puts [format "cts: core_clk_out at %.1f ps on %s, link registers at %.1f ps" [forward_arrival] [$best_net getName] $target]
set net $best_net
while {[set driver [net_driver $net]] ne "" && [string match clkbuf* [$driver getName]]} {
  set net [[$driver findITerm A] getNet]
  set driver_box [$driver getBBox]
  set distance [expr {(abs([$driver_box xMin] - [$tap_box xMin]) + abs([$driver_box yMin] - [$tap_box yMin])) / [$block getDbUnitsPerMicron]}]
  if {$distance > 60} {
    break
  }
  $tap_input disconnect
  $tap_input connect $net
  estimate_parasitics -placement
  set gap [expr {abs([forward_arrival] - $target)}]
  puts [format "cts: core_clk_out at %.1f ps on %s" [forward_arrival] [$net getName]]
  if {$gap < $best_gap} {
    set best_gap $gap
    set best_net $net
  }
}
$tap_input disconnect
$tap_input connect $best_net
estimate_parasitics -placement
puts [format "cts: core_clk_out tapped on %s, %.1f ps from the link registers" [$best_net getName] $best_gap]

# Buffer the top's scan outputs
# The scan stitch ends each of the top's chains on an AND gate with
# scan_en at the output port, and every port that switches needs a buffer.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name scan_out_buffer -net_name scan_out_net
  puts "cts: buffer at [$bterm getName], after [$driver getName]"
}
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -digits 1 > $reports/4_clock_latency.txt
report_clock_skew -digits 1 >> $reports/4_clock_latency.txt
report_clock_figures $reports/4_clock_figures.txt $::env(PARTITION_VIEWS)
report_worst_slack -max -digits 1 > $reports/4_slack_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/4_slack_before_repair.txt
report_tns -digits 1 >> $reports/4_slack_before_repair.txt

# Repair setup and hold at both corners, hold on the estimate's margin
set ::env(HOLD_SLACK_MARGIN) $::env(ESTIMATE_HOLD_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose

# Report timing, the tree and cells after repair
estimate_parasitics -placement
report_stage_timing $reports 4
report_clock_latency -digits 1 >> $reports/4_clock_latency.txt
report_clock_skew -digits 1 >> $reports/4_clock_latency.txt
report_clock_figures $reports/4_clock_figures_repaired.txt $::env(PARTITION_VIEWS)
count_cells $reports/4_cells.txt "after the clock tree and its repair"
