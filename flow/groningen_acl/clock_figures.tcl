# Core clock insertion and skew figures

# Read the early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

# Read the quoted text that follows a key in a Liberty file
proc quoted_after {text key from} {
  set start [expr {[string first "$key\"" $text $from] + [string length $key] + 1}]
  return [string range $text $start [expr {[string first "\"" $text $start] - 1}]]
}

# Read a block's clock tree delay from its Liberty at the pin's slew
# The view gives max_clock_tree_path against the clock pin's transition; the
# value is interpolated linearly between the table's points.
proc block_tree_delay {liberty pin_name slew} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} {
    return ""
  }
  set rise [string first "cell_rise(" $text $arc]
  set template [string range $text [expr {$rise + 10}] [expr {[string first ")" $text $rise] - 1}]]
  set values [quoted_after $text "values(" $rise]
  set index [quoted_after $text "index_1(" [string first "lu_table_template($template)" $text]]
  set slews [split $index ,]
  set delays [split $values ,]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $slews [expr {$i + 1}]]} {
      break
    }
  }
  set x0 [lindex $slews $i]
  set x1 [lindex $slews [expr {min($i + 1, $last)}]]
  set y0 [lindex $delays $i]
  set y1 [lindex $delays [expr {min($i + 1, $last)}]]
  if {$x1 == $x0} {
    return $y0
  }
  return [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
}

# Sum up a clock's arrivals over pins: count, mean, least and most
# Each pin counts midway between its early and late arrival.
proc arrival_spread {pins corner clock} {
  set values {}
  foreach pin $pins {
    set arrival [rise_arrival $pin $corner $clock]
    if {$arrival ne ""} {
      lappend values [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Find the clock pins of the top's own registers of a clock
proc top_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the top's link registers: those that drive or take the partition pins
proc link_register_clock_pins {} {
  set ends [concat \
    [get_fanin -to [get_pins {u_port*/desc_valid u_port*/desc_data* u_port*/rst u_port*/res_ready}] -startpoints_only] \
    [get_fanout -from [get_pins {u_port*/res_valid u_port*/res_data* u_port*/desc_ready}] -endpoints_only]]
  set pins {}
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq "" || [get_property $cell is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend pins $clock_pin
    }
  }
  return [lsort -unique $pins]
}

# Find the pin that drives the forwarded clock port
proc forwarded_clock_driver {} {
  return [get_pins -of_objects [get_nets core_clk_out] -filter "direction == output"]
}

# Find the cell that drives a net, if any
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the buffer that taps the tree for the forwarded clock
# It is the first cell from the port whose input a tree buffer drives; the
# port buffer that repair put at the pin may lie after it.
proc forwarded_clock_tap {} {
  set block [ord::get_db_block]
  set tap [net_driver [[$block findBTerm core_clk_out] getNet]]
  while {1} {
    set up [net_driver [[$tap findITerm A] getNet]]
    if {$up eq "" || [regexp {^(clkbuf|clock_leaf_delay)} [$up getName]] || ![string match BUF* [[$up getMaster] getName]]} {
      return $tap
    }
    set tap $up
  }
}

# Write the core clock figures at both corners
# Partition registers count from the clk pin plus the tree delay in the
# partition's view; the top's registers, the link registers and the
# forwarded clock from u_pll/clk_out.
proc report_clock_figures {file_name views} {
  set report [open $file_name w]
  set links [link_register_clock_pins]
  set core [top_register_clock_pins core_clk]
  puts $report "Clock arrivals from each clock's source, midway between early and late (ps)"
  puts $report [format "%-6s %-34s %6s %8s %8s %8s" corner item pins mean least most]
  foreach corner {slow fast} suffix {ss ff} {
    set partition_registers {}
    foreach name {u_port0 u_port1 u_port2 u_port3} {
      set pin [get_pins $name/clk]
      lassign [arrival_spread $pin $corner core_clk] count arrival
      set slew [get_property $pin slew_max_rise]
      set tree [format %.1f [block_tree_delay $views/acl_port_$suffix.lib clk $slew]]
      lappend partition_registers [expr {$arrival + $tree}]
      puts $report [format "%-6s %-34s %6d %8.1f" $corner "$name/clk" $count $arrival]
      puts $report [format "%-6s %-34s %6s %8.1f" $corner "$name registers (clk + $tree)" "" [expr {$arrival + $tree}]]
    }
    set pin_arrivals {}
    foreach name {u_port0 u_port1 u_port2 u_port3} {
      lappend pin_arrivals [lindex [arrival_spread [get_pins $name/clk] $corner core_clk] 1]
    }
    set skew [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
    set partition_mean [expr {[tcl::mathop::+ {*}$partition_registers] / 4.0}]
    lassign [arrival_spread $links $corner core_clk] count mean least most
    puts $report [format "%-6s %-34s %6d %8.1f %8.1f %8.1f" $corner "link registers" $count $mean $least $most]
    lassign [arrival_spread $core $corner core_clk] count core_mean least most
    puts $report [format "%-6s %-34s %6d %8.1f %8.1f %8.1f" $corner "top core registers" $count $core_mean $least $most]
    lassign [arrival_spread [forwarded_clock_driver] $corner core_clk] count forward
    puts $report [format "%-6s %-34s %6d %8.1f" $corner "core_clk_out" $count $forward]
    foreach clock {dma_clk ref_clk} {
      lassign [arrival_spread [top_register_clock_pins $clock] $corner $clock] count clock_mean least most
      puts $report [format "%-6s %-34s %6d %8.1f %8.1f %8.1f" $corner "$clock registers" $count $clock_mean $least $most]
    }
    puts $report [format "%-6s skew across partition clk pins %.1f, link registers less partition registers %.1f, core_clk_out less link registers %.1f" \
      $corner $skew [expr {$mean - $partition_mean}] [expr {$forward - $mean}]]
  }
  close $report
}
