# Delay the top's branch of the core clock tree to the partitions' registers
# Sourced by cts_post.tcl after the tree is built, with the constraints read.
# The tree builder counts the tree delay of the partition's views behind
# each partition clk pin, but balances only within its skew limit of 25 ps.
# With the views of release 1.2 the link registers came 7.6 ps ahead of the
# partitions' registers at the slow corner (t12); with release 1.3's views,
# whose tree delay is 34 ps longer, they came 23.4 ps ahead, and the top took
# 445.6 ps of the 428 ps budget on the partition's res_data outputs (flat
# timing of e4 with r18), while desc_data kept 28.4 ps. All top core
# registers hang below one buffer of the tree, the first below the last
# branch towards a partition clk pin; buffers of the tree's kind go in
# ahead of it, one at a time, while each brings the link registers nearer
# the partitions' registers at the slow corner.
proc partition_registers_mean {corner suffix} {
  set sum 0.0
  foreach name {u_port0 u_port1 u_port2 u_port3} {
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max_rise]
    set tree [block_tree_delay $::env(PARTITION_VIEWS)/acl_port_$suffix.lib clk $slew]
    if {$tree eq ""} {
      error "cts: no tree delay for $name in the partition's $suffix view"
    }
    set sum [expr {$sum + [lindex [arrival_spread $pin $corner core_clk] 1] + $tree}]
  }
  return [expr {$sum / 4.0}]
}
proc link_gap {links} {
  return [expr {[lindex [arrival_spread $links slow core_clk] 1] - [partition_registers_mean slow ss]}]
}
set partition_side {}
foreach name {u_port0 u_port1 u_port2 u_port3} {
  set driver [net_driver [[[$block findInst $name] findITerm clk] getNet]]
  while {$driver ne "" && [string match clkbuf* [$driver getName]]} {
    lappend partition_side [$driver getName]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
}
set links [link_register_clock_pins]
set branch ""
set driver [net_driver [[[$block findInst [get_full_name [get_cells -of_objects [lindex $links 0]]]] findITerm CLK] getNet]]
while {$driver ne "" && [string match clkbuf* [$driver getName]] && [lsearch -exact $partition_side [$driver getName]] < 0} {
  set branch $driver
  set driver [net_driver [[$driver findITerm A] getNet]]
}
if {$branch eq ""} {
  error "cts: no buffer of the top's own branch of the core clock tree"
}
set registers [top_register_clock_pins core_clk]
set below 0
foreach pin $registers {
  set up [net_driver [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]]
  while {$up ne "" && $up ne $branch && [string match clkbuf* [$up getName]]} {
    set up [net_driver [[$up findITerm A] getNet]]
  }
  if {$up eq $branch} {
    incr below
  }
}
puts [format "cts: %d of the top's %d core registers hang below %s, link registers %.1f ps from the partitions' registers" \
  $below [llength $registers] [$branch getName] [link_gap $links]]
if {$below != [llength $registers]} {
  error "cts: not every top core register hangs below [$branch getName]"
}
for {set step 1} {$step <= 4} {incr step} {
  set before [link_gap $links]
  if {$before >= 0} {
    break
  }
  set feed [[$branch findITerm A] getNet]
  set buffer [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins [$branch getName]/A] \
    -buffer_name clock_branch_delay -net_name clock_branch_delay]]
  estimate_parasitics -placement
  set after [link_gap $links]
  puts [format "cts: %s ahead of %s, link registers %.1f ps from the partitions' registers" $buffer [$branch getName] $after]
  if {abs($after) >= abs($before)} {
    # Take the buffer out again: the branch goes back on its old net
    set inst [$block findInst $buffer]
    set net [[$inst findITerm Y] getNet]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $feed
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    puts [format "cts: %s taken out again, link registers %.1f ps from the partitions' registers" $buffer [link_gap $links]]
    break
  }
  set branch [$block findInst $buffer]
}
