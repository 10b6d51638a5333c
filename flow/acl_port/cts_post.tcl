# acl_port clock tree completion and repair

source $::env(PORT_FLOW_DIR)/count.tcl
set block [ord::get_db_block]

# Find the buffer that drives a clock net, if any
proc clock_buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the leaf buffers of each register tree, by the net at its root
# Gated clocks have trees of their own; an SRAM must stay on the tree of
# the net it was taken from.
set leaves_of [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  while {[set driver [clock_buffer_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
  }
  dict lappend leaves_of [$net getName] $inst
}

# Hang each SRAM clock gate on the register tree
# A gate is fed first from the input net of the nearest leaf buffer of its
# own tree: it stands beside its SRAM's clock pin, whose 25 fF would make
# that leaf slower than the others, and the registers that drive the SRAM
# often hang on another branch.
set nearest_leaf [dict create]
set pin_of [dict create]
foreach entry $::sram_gates {
  lassign $entry gate_name root macro_name pin_name
  set gate [$block findInst $gate_name]
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest leaf buffer of the gate's own tree
  if {![dict exists $leaves_of $root]} {
    error "cts: no tree was built on $root, the clock net of $gate_name"
  }
  set nearest ""
  set best 1e18
  foreach leaf [dict get $leaves_of $root] {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  dict set nearest_leaf $gate_name [$nearest getName]
  dict set pin_of $gate_name $macro_name/$pin_name
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
}
puts "cts: [llength $::sram_gates] SRAM clock gates hung on the register tree"
detailed_placement
estimate_parasitics -placement

# Find the late clock arrival at a pin
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Find the distance between two cells in um
proc cell_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
  return [expr {($dx + $dy) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Feed a clock input from higher up the tree
# The input moves to the net at which the predicted offset of the cells
# behind it comes nearest the target. It never moves to a net whose driver
# stands more than CLOCK_FEED_REACH um away: the placement estimate prices
# clock wires as straight M5, but routed round the SRAMs a far feed came out
# hundreds of ps late, which the estimate here cannot see.
proc feed_from_above {inst pin_name offset target} {
  set iterm [$inst findITerm $pin_name]
  set input_arrival [late_arrival [$inst getName]/$pin_name]
  set choice ""
  set gap [expr {abs($offset - $target)}]
  set driver [clock_buffer_driver [$iterm getNet]]
  while {$driver ne ""} {
    if {[cell_distance $inst $driver] > $::env(CLOCK_FEED_REACH)} break
    set predicted [expr {$offset - ($input_arrival - [late_arrival [$driver getName]/A])}]
    if {abs($predicted - $target) >= $gap} break
    set gap [expr {abs($predicted - $target)}]
    set choice [[$driver findITerm A] getNet]
    set driver [clock_buffer_driver $choice]
  }
  if {$choice ne ""} {
    $iterm disconnect
    $iterm connect $choice
  }
  return $choice
}

# Move each SRAM's gate up the tree until the SRAM leads its registers
# The SRAM inputs need 50 ps of hold at every corner. Clocking an SRAM
# ahead of the registers around it saves hold buffers at its inputs, for
# setup time on the paths into it; SRAM_CLOCK_LEAD sets the lead, in ps at
# the slow corner, measured at the SRAM's clock pin behind its gate. Each
# step up the tree skips one buffer, so the lead is met as nearly as the
# tree's levels allow.
set lead $::env(SRAM_CLOCK_LEAD)
dict for {gate_name leaf_name} $nearest_leaf {
  set offset [expr {[late_arrival [dict get $pin_of $gate_name]] - [late_arrival $leaf_name/Y]}]
  feed_from_above [$block findInst $gate_name] CLK $offset [expr {-$lead}]
}

# Read the constraints again with the tree built
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/acl_port.flow.sdc
source $::env(PROJECT_DIR)/constraints/acl_port.derate.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers on the link ports and the scan inputs
# Their clock arrivals must stay near the mean of all registers, since the
# port delays count from that mean. Sign-off holds each chain's first flop to
# that skew in func mode too, as the register behind scan_in. Scan outputs
# are timed in shift mode only, and scan_en reaches every flop.
set link_ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend link_ports $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $link_ports -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set link_ports {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend link_ports $port
  }
}
foreach pin [get_fanin -to $link_ports -startpoints_only -flat] {
  if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}

# Group the port registers by the clock gate above them
# The tree builder hangs a gate at the level of a leaf and puts its own
# buffers below it, so a gated register comes one or two buffers later than
# a free one.
set gated_registers [dict create]
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  while {[set driver [clock_buffer_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
  }
  set gate_output [$net getFirstOutput]
  if {$gate_output eq "NULL"} continue
  set gate [$gate_output getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    dict lappend gated_registers [$gate getName] $name/CLK
  }
}

# Measure the mean clock arrival of the registers
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean_arrival [expr {$total / $count}]

# Move each gate up the tree until its port registers meet the mean
set reports $::env(REPORTS_DIR)
set report [open $reports/4_port_gates.txt w]
puts $report "Clock gate or late leaf buffer, port registers, their mean offset from all registers before and after (ps), net feeding it"
dict for {gate_name pins} $gated_registers {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  set offset [expr {$total / [llength $pins] - $mean_arrival}]
  set choice [feed_from_above [$block findInst $gate_name] CLK $offset 0.0]
  estimate_parasitics -placement
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  set moved [expr {$choice eq "" ? "unchanged" : [$choice getName]}]
  puts $report [format "%-40s %4d %6.1f %6.1f  %s" $gate_name [llength $pins] $offset [expr {$total / [llength $pins] - $mean_arrival}] $moved]
}

# Group the ungated port registers by their leaf buffer
# The SRAM clock gates hang on the upper nets of the tree, and the leaves
# below the loaded branches come late. A leaf that clocks port registers
# well after the mean sets the port skew, so it is fed from higher up.
set leaf_registers [dict create]
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set leaf [clock_buffer_driver [$clock_pin getNet]]
  if {$leaf ne "" && [string match clkbuf_leaf* [$leaf getName]]} {
    dict lappend leaf_registers [$leaf getName] $name/CLK
  }
}

# Move each late leaf up the tree until its port registers meet the mean
set late_limit 10.0
dict for {leaf_name pins} $leaf_registers {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  set offset [expr {$total / [llength $pins] - $mean_arrival}]
  if {$offset <= $late_limit} continue
  set choice [feed_from_above [$block findInst $leaf_name] A $offset 0.0]
  estimate_parasitics -placement
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  set moved [expr {$choice eq "" ? "unchanged" : [$choice getName]}]
  puts $report [format "%-40s %4d %6.1f %6.1f  %s" $leaf_name [llength $pins] $offset [expr {$total / [llength $pins] - $mean_arrival}] $moved]
}
close $report

# Report the tree before repair
report_clock_latency -digits 1 > $reports/4_clock_latency.txt
report_clock_skew -digits 1 >> $reports/4_clock_latency.txt
report_worst_slack -max -digits 1 > $reports/4_slack_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/4_slack_before_repair.txt
report_tns -digits 1 >> $reports/4_slack_before_repair.txt

# Repair setup and hold at both corners, hold on the estimate's margin
set ::env(HOLD_SLACK_MARGIN) $::env(ESTIMATE_HOLD_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose

# Report timing and cells after repair
estimate_parasitics -placement
report_stage_timing $reports 4
report_clock_latency -digits 1 >> $reports/4_clock_latency.txt
report_clock_skew -digits 1 >> $reports/4_clock_latency.txt
count_cells $reports/4_cells.txt "after the clock tree and its repair"

# Compare each SRAM's clock with the nearest leaf of the register tree
# A positive offset means the SRAM is clocked later than the registers
# around it, which costs hold buffers at its inputs.
set report [open $reports/4_sram_clocks.txt w]
puts $report "SRAM clock pin, arrival at the slow corner, offset to the nearest leaf buffer's output (ps)"
dict for {gate_name leaf_name} $nearest_leaf {
  set leaf_arrival [late_arrival $leaf_name/Y]
  set pin [dict get $pin_of $gate_name]
  set arrival [late_arrival $pin]
  puts $report [format "%-60s %6.1f %6.1f" $pin $arrival [expr {$arrival - $leaf_arrival}]]
}
close $report
