# Floorplan and scan check

set level $env(CHECK_LEVEL)
set platform $env(PLATFORM_DIR)
puts "check: $level level, $env(CHECK_DEF)"

# Read the technology, the cells and the blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "partition"} {
  foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
}
if {[info exists env(CHECK_LEFS)]} {
  foreach lef $env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set passed 0
set failed 0

# Record one result
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check: $name: PASS $detail"
  } else {
    incr ::failed
    puts "check: $name: FAIL $detail"
  }
}

# Convert database units to microns
proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Tell whether two boxes overlap
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

# List a routed wire's segments as layer and box
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend shapes [list [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Read a setting from the flow's make file
proc setting {file name} {
  set value ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp "^\\s*(export\\s+)?$name\\s*\\??=\\s*(\\S+)" $line -> - found]} {
      set value $found
    }
  }
  close $channel
  return $value
}

# Limits of this level
set tech [ord::get_db_tech]
if {$level eq "top"} {
  set top_signal_layer M7
} else {
  set top_signal_layer M5
}
set top_signal [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Check the flow's routing layers
puts "check: routing layers in $env(CHECK_CONFIG)"
set max_layer [setting $env(CHECK_CONFIG) MAX_ROUTING_LAYER]
set min_layer [setting $env(CHECK_CONFIG) MIN_ROUTING_LAYER]
result settings/max_routing_layer [expr {$max_layer eq $top_signal_layer}] "MAX_ROUTING_LAYER is '$max_layer', target $top_signal_layer"
result settings/min_routing_layer [expr {$min_layer ne "" && [[$tech findLayer $min_layer] getRoutingLevel] >= 1}] \
  "MIN_ROUTING_LAYER is '$min_layer'"

# Check signal wires and pins against the top signal layer
puts "check: signal wires, guides and pins at or below $top_signal_layer"
set high_wires 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    foreach shape [wire_shapes $wire] {
      if {[[lindex $shape 0] getRoutingLevel] > $top_signal} {
        incr high_wires
      }
    }
  }
}
result routing/signal_wires [expr {$high_wires == 0}] "$high_wires wire shapes above $top_signal_layer on $routed_nets routed nets"

# Read the route guides, where a global route left them
set guides {}
set guide_nets 0
if {[info exists env(CHECK_GUIDES)] && [file exists $env(CHECK_GUIDES)]} {
  set channel [open $env(CHECK_GUIDES)]
  set net_name ""
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net_name $line
      incr guide_nets
    } elseif {[llength $line] == 5} {
      lappend guides [concat [list $net_name] $line]
    }
  }
  close $channel
  set high_guides 0
  foreach guide $guides {
    set layer [$tech findLayer [lindex $guide 5]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_signal} {
      incr high_guides
    }
  }
  result routing/signal_guides [expr {$high_guides == 0}] "$high_guides route guides above $top_signal_layer on $guide_nets nets"
}

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high_pins
      }
    }
  }
}
result routing/signal_pins [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_signal_layer"

# Check the supply layers
if {$level eq "top"} {
  puts "check: supply pins and straps of the top grid on M8 and M9"
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  result routing/bump_grid [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "supply straps on [expr {[dict size $supply_layers] ? [lsort [dict keys $supply_layers]] : {no layer}}]"
} else {
  puts "check: partition supply pins on M5, nothing above it"
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set high_supply 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
          incr high_supply
        }
      }
    }
  }
  result routing/supply_pins [expr {[dict keys $pin_layers] eq "M5"}] \
    "supply pins on [expr {[dict size $pin_layers] ? [lsort [dict keys $pin_layers]] : {no layer}}]"
  result routing/supply_above [expr {$high_supply == 0}] "$high_supply supply shapes above M5"
}

# Check macro orientations
puts "check: macro orientations"
set turned {}
set mirrored {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] $orient"
  } elseif {[string match fake* [$master getName]] && $orient ni {R0 MY}} {
    lappend mirrored "[$inst getName] $orient"
  }
}
result macros/no_rotation [expr {[llength $turned] == 0}] "[llength $turned] macros turned by 90 degrees [lrange $turned 0 3]"
if {$level eq "partition"} {
  result macros/sram_orientation [expr {[llength $mirrored] == 0}] "[llength $mirrored] SRAMs not in R0 or MY [lrange $mirrored 0 3]"
}

# Utilization of a partition
if {$level eq "partition"} {
  puts "check: utilization of the core, cells and macros"
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  result partition/utilization [expr {$utilization >= 57.0 && $utilization <= 67.0}] \
    [format "%.1f%% of the core, target 62%% (57 to 67)" $utilization]
}

# Pin sides of a partition: the east edge, which faces the spine
if {$level eq "partition"} {
  puts "check: partition pins on the east edge"
  set off_edge {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    if {[$box xMax] != [$die xMax]} {
      lappend off_edge [$bterm getName]
    }
  }
  result partition/pin_side [expr {$count > 0 && [llength $off_edge] == 0}] \
    "[llength $off_edge] of $count signal pins off the east edge [lrange $off_edge 0 3]"
}

# Top: the partitions about the spine
if {$level eq "top"} {
  puts "check: partitions in mirrored pairs about the spine"
  set expected [dict create u_port0 {R0 west upper} u_port1 {MY east upper} u_port2 {R0 west lower} u_port3 {MY east lower}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set boxes [dict create]
  dict for {name want} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result partition/$name 0 "not found"
      continue
    }
    lassign $want orient side half
    set box [$inst getBBox]
    dict set boxes $name $box
    set at_side [expr {$side eq "west" ? [$box xMax] <= $centre_x : [$box xMin] >= $centre_x}]
    set at_half [expr {$half eq "upper" ? [$box yMin] >= $centre_y : [$box yMax] <= $centre_y}]
    result partition/$name [expr {[$inst getOrient] eq $orient && $at_side && $at_half}] \
      "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), target $orient $half $side"

    # Every signal pin of the partition must lie on its spine-side edge
    set spine_edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
    set off_edge 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set pin [$iterm getBBox]
      if {abs(($side eq "west" ? [$pin xMax] : [$pin xMin]) - $spine_edge) > $dbu} {
        incr off_edge
      }
    }
    result partition/$name/pin_side [expr {$count > 0 && $off_edge == 0}] "$off_edge of $count pins away from the spine"
  }

  # Channels between the upper and lower partitions
  foreach {upper lower} {u_port0 u_port2 u_port1 u_port3} {
    if {[dict exists $boxes $upper] && [dict exists $boxes $lower]} {
      set channel [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]
      result channel/$upper-$lower [expr {$channel > 0 && $channel <= 12 * $dbu}] "[um $channel] um, at most 12"
    }
  }
}

# Top: the PLL, its ring and the wires near it
if {$level eq "top"} {
  puts "check: PLL at the die centre with a 10 um ring"
  set pll ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acl_pll"} {
      set pll $inst
    }
  }
  if {$pll eq ""} {
    result pll/centre 0 "no acl_pll instance"
  } else {
    set pll_box [$pll getBBox]
    set offset_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]
    set offset_y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]
    result pll/centre [expr {abs($offset_x) <= $dbu && abs($offset_y) <= $dbu}] \
      "centre [um $offset_x], [um $offset_y] um from the die centre"
    set ring_width [expr {10 * $dbu}]
    set ring [odb::Rect]
    $ring init [expr {[$pll_box xMin] - $ring_width}] [expr {[$pll_box yMin] - $ring_width}] \
      [expr {[$pll_box xMax] + $ring_width}] [expr {[$pll_box yMax] + $ring_width}]

    # No cells in the ring
    set intruders {}
    foreach inst [$block getInsts] {
      if {$inst eq $pll || ![$inst isPlaced]} {
        continue
      }
      if {[overlaps [$inst getBBox] $ring]} {
        lappend intruders [$inst getName]
      }
    }
    result pll/ring_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells within 10 um [lrange $intruders 0 3]"

    # Ring blocked on M1 to M7 for other wires
    set uncovered {}
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
      set covered 0.0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name || ![overlaps $box $ring]} {
          continue
        }
        set x1 [expr {max([$box xMin], [$ring xMin])}]
        set y1 [expr {max([$box yMin], [$ring yMin])}]
        set x2 [expr {min([$box xMax], [$ring xMax])}]
        set y2 [expr {min([$box yMax], [$ring yMax])}]
        set covered [expr {$covered + double($x2 - $x1) * ($y2 - $y1)}]
      }
      set band [expr {double([$ring dx]) * [$ring dy] - double([$pll_box getDX]) * [$pll_box getDY]}]
      if {$covered < 0.9 * $band} {
        lappend uncovered "$layer_name [format %.0f [expr {100 * $covered / $band}]]%"
      }
    }
    result pll/ring_blockage [expr {[llength $uncovered] == 0}] \
      "layers with under 90% of the ring blocked: [expr {[llength $uncovered] ? $uncovered : {none}}]"

    # No foreign signal wires or route guides in the ring
    set own_nets {}
    foreach iterm [$pll getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend own_nets [[$iterm getNet] getName]
      }
    }
    set foreign [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getName] in $own_nets} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      foreach shape [wire_shapes $wire] {
        set box [odb::Rect]
        $box init {*}[lrange $shape 1 4]
        if {[overlaps $box $ring]} {
          dict set foreign [$net getName] 1
        }
      }
    }

    # Guides cover whole routing cells, so the cells that straddle the ring's
    # edge are left out: the ring is shrunk by one cell for them.
    set cell_size 0
    foreach guide $guides {
      lassign $guide net_name x1 y1 x2 y2
      set side [expr {min($x2 - $x1, $y2 - $y1)}]
      if {$cell_size == 0 || $side < $cell_size} {
        set cell_size $side
      }
    }
    set inner [odb::Rect]
    $inner init [expr {[$ring xMin] + $cell_size}] [expr {[$ring yMin] + $cell_size}] \
      [expr {[$ring xMax] - $cell_size}] [expr {[$ring yMax] - $cell_size}]
    foreach guide $guides {
      lassign $guide net_name x1 y1 x2 y2
      if {$net_name in $own_nets} {
        continue
      }
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      if {[overlaps $box $inner]} {
        dict set foreign $net_name 1
      }
    }
    if {$routed_nets == 0 && $guide_nets == 0} {
      result pll/ring_wires 0 "no routes and no route guides to judge"
    } else {
      result pll/ring_wires [expr {[dict size $foreign] == 0}] \
        "[dict size $foreign] foreign nets within 10 um ([expr {$routed_nets ? "$routed_nets routed nets" : "$guide_nets guided nets"}]) [lrange [dict keys $foreign] 0 3]"
    }
  }

  # Top cells only in the spine, the channels and the edge strips
  puts "check: top cells outside the partitions and the PLL"
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend block_boxes [$inst getBBox]
    }
  }
  set misplaced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach box $block_boxes {
      if {[overlaps [$inst getBBox] $box]} {
        incr misplaced
        break
      }
    }
  }
  result top/cell_area [expr {$misplaced == 0}] "$misplaced cells over a partition or the PLL"

  # Port edges from the floorplan
  puts "check: port edges"
  set edges [dict create \
    north {desc* res* ref_clk pll_div* pll_lock core_rst_n ref_rst_n core_clk_out dma_n_*} \
    south {dma_s_* dma_clk dma_rst_n test_clk test_mode scan_en scan_in* scan_out*}]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set name [$bterm getName]
    dict for {edge patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          incr count
          set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
          if {[$box yMax] != $y && [$box yMin] != $y} {
            lappend wrong $name
          }
          break
        }
      }
    }
  }
  result top/port_edges [expr {$count > 0 && [llength $wrong] == 0}] "[llength $wrong] of $count ports off their edge [lrange $wrong 0 3]"
}

# Follow a scan chain from a net to the next scan flop or port
# Buffers, inverters and the gate with scan_en at a scan output (its pin A)
# pass the chain on; any other cell ends it. A flop's output also feeds its
# function, so every branch is tried.
proc chain_step {net visited} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $cell] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list block [$inst getName]]
    }
    set passes [expr {[regexp {^(BUF|INV|HB)} $cell] || ([string match AND2x* $cell] && $pin eq "A")}]
    if {$passes && [lsearch -exact $visited [$inst getName]] < 0} {
      lappend branches $inst
    }
  }
  foreach inst $branches {
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set found [chain_step [$other getNet] [concat $visited [$inst getName]]]
        if {[lindex $found 0] ne "end"} {
          return $found
        }
      }
    }
  }
  return [list end ""]
}

# Count the chains from the scan inputs to the scan outputs
puts "check: scan chains"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    lassign [chain_step $net {}] kind what
    if {$kind ne "flop"} {
      break
    }
    incr length
    if {$length > $scan_flops} {
      set kind loop
      break
    }
    set next ""
    foreach iterm [$what getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      set kind end
      break
    }
    set net $next
  }
  if {$kind eq "port" && $length > 0} {
    incr chains
    lappend lengths $length
  }
}
set target 8
if {$scan_flops == 0} {
  result scan/chains 0 "chains are not stitched: no scan flops in the design, target $target chains"
} elseif {$chains == 0} {
  result scan/chains 0 "chains are not stitched: $scan_flops scan flops, no chain from scan_in to scan_out, target $target"
} else {
  result scan/chains [expr {$chains == $target}] \
    "$chains chains of [lsort -integer $lengths] flops over $scan_flops scan flops, target $target"
}

# Summary
puts "check: $level level done"
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
