# Scan chain stitch

# Read a setting from the environment
proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SCAN_IN_PORT: input bus whose bits start the chains
set in_port [scan_setting SCAN_IN_PORT scan_in]
# SCAN_OUT_PORT: output bus whose bits end the chains
set out_port [scan_setting SCAN_OUT_PORT scan_out]
# SCAN_CHAIN_BITS: bus bits to stitch at this level (default every output bit that a tie cell drives)
set chain_bits [scan_setting SCAN_CHAIN_BITS {}]
# SCAN_DOMAIN_CHAINS: chains for each clock root, as pairs "root count" in bit order (default split by flop count, largest domain first)
set domain_chains [scan_setting SCAN_DOMAIN_CHAINS {}]
# SCAN_SYNC_PATTERN: name pattern of synchronizer first stages, which always shift straight into their second stage
set sync_pattern [scan_setting SCAN_SYNC_PATTERN {*u_first}]
# SCAN_OUT_GATE: two-input AND cell between a chain's last flop and its scan output
set out_gate [scan_setting SCAN_OUT_GATE AND2x2_ASAP7_75t_R]
# SCAN_REPORT: file for the chain table (default none)
set report_file [scan_setting SCAN_REPORT {}]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net, as {iterm TERM}, {port TERM} or {none {}}
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

# List the signal inputs of an instance
proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Count the loads of a net
proc scan_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Trace a clock net back to its root
# The trace passes buffers, inverters and clock gates, and stops at a port
# or at any other cell, such as a clock multiplexer, which then names the
# domain.
proc scan_clock_root {net} {
  set start [$net getName]
  if {[info exists ::scan_clock_roots($start)]} {
    return $::scan_clock_roots($start)
  }
  set root [$net getName]
  for {set step 0} {$step < 64} {incr step} {
    lassign [scan_driver $net] kind term
    if {$kind eq "port"} {
      set root [$term getName]
      break
    }
    if {$kind eq "none"} {
      set root [$net getName]
      break
    }
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [scan_inputs $inst]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      set root [$inst getName]
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  set ::scan_clock_roots($start) $root
  return $root
}

# Trace a net back to the tie cell that holds it
# Returns the cells from the net's driver back to the tie, or an empty list
# when anything but buffers, inverters and a tie drives the net.
proc scan_tie_cone {net} {
  set cone {}
  while {$net ne "NULL"} {
    lassign [scan_driver $net] kind term
    if {$kind ne "iterm"} {
      return {}
    }
    set inst [$term getInst]
    lappend cone $inst
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return $cone
    }
    set inputs [scan_inputs $inst]
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Remove cells, given by name, whose outputs drive nothing
# Removing a buffer can leave the cell ahead of it unloaded, so the list is
# walked until nothing more goes.
proc scan_remove_unloaded {names} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set used 0
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        lappend nets $net
        if {[scan_loads $net] > 0} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Find a port bit and its placed pin centre, if any
proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: the design has no port $name"
  }
  set place {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [list $bterm $place]
}

# Find the chain bits
set tied_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit] && $bus eq $out_port} {
    if {[llength [scan_tie_cone [$bterm getNet]]] > 0} {
      lappend tied_bits $bit
    }
  }
}
set tied_bits [lsort -integer $tied_bits]
if {[llength $chain_bits] == 0} {
  set chain_bits $tied_bits
}
set chain_bits [lsort -integer $chain_bits]
if {[llength $chain_bits] == 0} {
  error "scan stitch: no $out_port bit is tied, so there is no chain to stitch"
}
foreach bit $chain_bits {
  if {[lsearch -exact $tied_bits $bit] < 0} {
    error "scan stitch: $out_port\[$bit\] is not driven by a tie cell"
  }
}

# Collect the scan flops that wait for a chain
# Every SDFH whose SI is open or tied, even through buffers that placement
# added, belongs to this level's chains.
set flops {}
set unplaced 0
set si_ties {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL"} {
    set cone [scan_tie_cone $si_net]
    if {[llength $cone] == 0} {
      continue
    }
    foreach cell $cone {
      dict set si_ties [$cell getName] 1
    }
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  lappend flops $inst
}
if {[llength $flops] == 0} {
  error "scan stitch: no scan flop waits for a chain (run the swap first)"
}
if {$unplaced > 0} {
  error "scan stitch: $unplaced of [llength $flops] scan flops are not placed (run the stitch after global placement)"
}

# Sort the flops by clock domain
array unset ::scan_clock_roots
unset -nocomplain domain_elements domain_count sync_second skip chains
array set domain_elements {}
array set domain_count {}
array set sync_second {}
array set skip {}
foreach inst $flops {
  set name [$inst getName]

  # Keep a synchronizer's first stage just ahead of its second stage
  # The pair then moves as one element, so no chain ends on a first stage
  # and the first stage's output reaches no other flop.
  if {[string match $sync_pattern $name]} {
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
      error "scan stitch: synchronizer stage $name drives nothing"
    }
    set second {}
    foreach iterm [$qn_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      error "scan stitch: synchronizer stage $name feeds no scan flop"
    }
    set sync_second([$second getName]) $inst
    set skip($name) 1
  }
}
foreach inst $flops {
  set name [$inst getName]
  if {[info exists skip($name)]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set members [list $inst]
  if {[info exists sync_second($name)]} {
    set members [list $sync_second($name) $inst]
  }
  lappend domain_elements($root) [list $x $y $members]
  incr domain_count($root) [llength $members]
}
set domains {}
foreach entry [lsort -integer -decreasing -index 0 [lmap root [array names domain_count] {list $domain_count($root) $root}]] {
  lappend domains [lindex $entry 1]
}

# Split the chains among the domains
# Each domain gets one chain, and each further chain goes to the domain
# whose chains are longest, so the longest chain is as short as it can be.
if {[llength $domains] > [llength $chain_bits]} {
  error "scan stitch: [llength $domains] clock domains ($domains) but only [llength $chain_bits] chains"
}
array set chains {}
if {[llength $domain_chains] > 0} {
  array set chains $domain_chains
  set total 0
  foreach root $domains {
    if {![info exists chains($root)] || $chains($root) < 1} {
      error "scan stitch: SCAN_DOMAIN_CHAINS gives no chain to domain $root"
    }
  }
  set domains {}
  foreach {root count} $domain_chains {
    if {![info exists domain_count($root)]} {
      error "scan stitch: SCAN_DOMAIN_CHAINS names $root, which clocks no scan flop"
    }
    lappend domains $root
    incr total $count
  }
  if {$total != [llength $chain_bits]} {
    error "scan stitch: SCAN_DOMAIN_CHAINS gives $total chains for [llength $chain_bits] bits"
  }
} else {
  foreach root $domains {
    set chains($root) 1
  }
  for {set spare [expr {[llength $chain_bits] - [llength $domains]}]} {$spare > 0} {incr spare -1} {
    set longest [lindex $domains 0]
    foreach root $domains {
      if {double($domain_count($root)) / $chains($root) > double($domain_count($longest)) / $chains($longest)} {
        set longest $root
      }
    }
    incr chains($longest)
  }
}

# Order a domain's elements into chains
# The domain is cut across its long side into bands of equal flop count,
# one band a chain. Each band is walked in an even number of stripes, so its
# chain starts and ends on the side nearest the scan pins.
proc scan_order {elements count pin_side} {
  set xs {}
  set ys {}
  foreach element $elements {
    lappend xs [lindex $element 0]
    lappend ys [lindex $element 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]

  # Take v along the long side and u across it
  set along_x [expr {$width > $height}]
  set points {}
  set total 0
  foreach element $elements {
    lassign $element x y members
    if {$along_x} {
      lappend points [list $y $x $members]
    } else {
      lappend points [list $x $y $members]
    }
    incr total [llength $members]
  }
  set points [lsort -integer -index 1 $points]
  set u_min [expr {$along_x ? [lindex $ys 0] : [lindex $xs 0]}]
  set u_max [expr {$along_x ? [lindex $ys end] : [lindex $xs end]}]
  set u_extent [expr {max(1, $u_max - $u_min)}]
  set start_high 0
  if {[llength $pin_side] == 2} {
    set pin_u [expr {$along_x ? [lindex $pin_side 1] : [lindex $pin_side 0]}]
    set start_high [expr {abs($pin_u - $u_max) < abs($pin_u - $u_min)}]
  }

  # Cut the bands
  set bands {}
  set band {}
  set taken 0
  set index 0
  foreach point $points {
    lappend band $point
    incr taken [llength [lindex $point 2]]
    if {$taken >= round(double($total) * ($index + 1) / $count) && $index < $count - 1} {
      lappend bands $band
      set band {}
      incr index
    }
  }
  lappend bands $band

  # Walk each band in stripes
  set orders {}
  foreach band $bands {
    set flops 0
    foreach point $band {
      incr flops [llength [lindex $point 2]]
    }
    set v_low [lindex $band 0 1]
    set v_high [lindex $band end 1]
    set band_height [expr {max(1, $v_high - $v_low)}]
    set stripes [expr {max(1, round(sqrt(double($flops) * $band_height / (3.0 * $u_extent))))}]
    if {$stripes > 1 && $stripes % 2 == 1} {
      incr stripes
    }
    set keyed {}
    foreach point $band {
      lassign $point u v members
      set stripe [expr {min($stripes - 1, int(double($v - $v_low) * $stripes / $band_height))}]
      set forward [expr {($stripe % 2 == 0) != $start_high}]
      set key [expr {$forward ? $u : -$u}]
      lappend keyed [list $stripe $key $members]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach point $keyed {
      foreach inst [lindex $point 2] {
        lappend order $inst
      }
    }
    lappend orders $order
  }
  return $orders
}

# Find the net that feeds a chain
# A buffer that the flow put on an unused scan input is kept in the chain.
proc scan_source_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [scan_loads [$iterm getNet]] == 0} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Stitch the chains
set enable_term [$block findBTerm [scan_setting SCAN_ENABLE_PORT scan_en]]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  error "scan stitch: no scan enable port"
}
set enable_net [$enable_term getNet]
set bit_index 0
set table {}
set stitched 0
foreach root $domains {
  set bits [lrange $chain_bits $bit_index [expr {$bit_index + $chains($root) - 1}]]
  incr bit_index $chains($root)

  # Face the chain ends towards the domain's scan pins
  set pin_x 0
  set pin_y 0
  set pins 0
  foreach bit $bits {
    foreach name [list "$in_port\[$bit\]" "$out_port\[$bit\]"] {
      set place [lindex [scan_port $block $name] 1]
      if {[llength $place] == 2} {
        set pin_x [expr {$pin_x + [lindex $place 0]}]
        set pin_y [expr {$pin_y + [lindex $place 1]}]
        incr pins
      }
    }
  }
  set pin_side {}
  if {$pins > 0} {
    set pin_side [list [expr {$pin_x / $pins}] [expr {$pin_y / $pins}]]
  }

  foreach bit $bits order [scan_order $domain_elements($root) $chains($root) $pin_side] {
    if {[llength $order] == 0} {
      error "scan stitch: domain $root has too few flops for $chains($root) chains"
    }
    set in_term [lindex [scan_port $block "$in_port\[$bit\]"] 0]
    lassign [scan_port $block "$out_port\[$bit\]"] out_term out_place

    # Shift from the scan input through each flop
    set source [scan_source_net $in_term]
    set wire 0
    set previous {}
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source
      set qn [$inst findITerm QN]
      set source [$qn getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $source
      }
      set box [$inst getBBox]
      set place [list [$box xMin] [$box yMin]]
      if {[llength $previous] == 2} {
        set wire [expr {$wire + abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
      }
      set previous $place
    }

    # Drive the scan output from the last flop, gated by the scan enable
    # The output then stays low in functional mode, as the RTL shows it, and
    # carries no functional timing path. The port is taken off its tied net,
    # and cells of the tie's cone that then drive nothing are removed.
    set out_net [$out_term getNet]
    set cone [scan_tie_cone $out_net]
    set gate_master [$db findMaster $out_gate]
    if {$gate_master eq "NULL"} {
      error "scan stitch: no cell $out_gate"
    }
    $out_term disconnect
    set port_name [$out_term getName]
    if {[$out_net getName] eq $port_name} {
      $out_net rename "scan_tied_$bit"
    }
    if {[$block findNet $port_name] eq "NULL"} {
      set out_net [odb::dbNet_create $block $port_name]
    } else {
      set out_net [odb::dbNet_create $block "scan_out_net_$bit"]
    }
    $out_term connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $out_net
    if {[llength $out_place] == 2} {
      $gate setLocation {*}$out_place
    } else {
      $gate setLocation {*}$previous
    }
    $gate setPlacementStatus PLACED
    scan_remove_unloaded [lmap cell $cone {$cell getName}]

    set first [lindex $order 0]
    set last [lindex $order end]
    lappend table [list $bit $root [llength $order] [format %.0f [expr {double($wire) / $dbu}]] [$first getName] [$last getName]]
    incr stitched [llength $order]
  }
}

# Remove the SI ties
set removed [scan_remove_unloaded [dict keys $si_ties]]

# Report
if {$stitched != [llength $flops]} {
  error "scan stitch: $stitched of [llength $flops] scan flops are on a chain"
}
puts "scan stitch: $stitched flops in [llength $chain_bits] chains, $out_port bits [lindex $chain_bits 0] to [lindex $chain_bits end], $removed SI tie cells and buffers removed"
foreach root $domains {
  puts [format "scan stitch:   domain %-24s %6d flops %3d chains" $root $domain_count($root) $chains($root)]
}
puts [format "scan stitch:   %4s  %-24s %6s %8s  %s" bit domain flops wire_um "first / last"]
foreach row $table {
  lassign $row bit root length wire first last
  puts [format "scan stitch:   %4d  %-24s %6d %8d  %s / %s" $bit $root $length $wire $first $last]
}

# Report the scan enable tree
# The flow's repair builds the tree after this step.
set enable_port [scan_setting SCAN_ENABLE_PORT scan_en]
set pending [list [[$block findBTerm $enable_port] getNet]]
set sinks 0
set buffers 0
set widest 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set widest [expr {max($widest, [scan_loads $net])}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
}
puts "scan stitch: $enable_port reaches $sinks pins through $buffers buffers and inverters, largest fanout $widest"
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel "bit\tdomain\tflops\twire_um\tfirst\tlast"
  foreach row $table {
    puts $channel [join $row \t]
  }
  close $channel
}
