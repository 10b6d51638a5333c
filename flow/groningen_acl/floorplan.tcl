# Top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the outline
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Find the partitions and the PLL
set partitions {}
set pll ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "acl_port"} {
    lappend partitions [$inst getName]
  } elseif {$master eq "acl_pll"} {
    set pll $inst
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4 || $pll eq ""} {
  utl::error FLW 1 "expected four acl_port and one acl_pll, found [llength $partitions] and [expr {$pll ne ""}]"
}

# Derive the spine and the channel from the partition size
# The edge strips are 16 rows (4.32 um), a multiple of both the row and the
# 48 nm M4 grid, so the partition pins land on tracks.
set partition_master [[$block findInst u_port0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set edge_strip [expr {16 * $row_height}]
set spine_width [expr {$die_width - 2 * $partition_width}]
set channel [expr {$die_height - 2 * $edge_strip - 2 * $partition_height}]
puts "floorplan: die $die_width x $die_height, partition $partition_width x $partition_height"
puts "floorplan: spine [format %.3f $spine_width] um, channel [format %.3f $channel] um"
if {$channel < 0.0 || $channel > 12.0} {
  utl::error FLW 2 "channel of [format %.3f $channel] um is outside 0 to 12 um"
}

# Place the pairs about the spine, pins facing it
set lower_y $edge_strip
set upper_y [expr {$edge_strip + $partition_height + $channel}]
set east_x [expr {$die_width - $partition_width}]
place_macro -macro_name u_port0 -location [list 0 $upper_y] -orientation R0
place_macro -macro_name u_port1 -location [list $east_x $upper_y] -orientation MY
place_macro -macro_name u_port2 -location [list 0 $lower_y] -orientation R0
place_macro -macro_name u_port3 -location [list $east_x $lower_y] -orientation MY

# Place the PLL at the die centre
set pll_master [$pll getMaster]
set pll_width [expr {[$pll_master getWidth] / double($dbu)}]
set pll_height [expr {[$pll_master getHeight] / double($dbu)}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
place_macro -macro_name [$pll getName] \
  -location [list [expr {$centre_x - $pll_width / 2.0}] [expr {$centre_y - $pll_height / 2.0}]] \
  -orientation R0

# Report the placed blocks
foreach name [concat $partitions [list [$pll getName]]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "floorplan: %-8s %-3s %-6s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [$inst getPlacementStatus] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep cells out of the PLL ring
set ring_width 10.0
set pll_box [$pll getBBox]
set pll_x1 [expr {[$pll_box xMin] / double($dbu)}]
set pll_y1 [expr {[$pll_box yMin] / double($dbu)}]
set pll_x2 [expr {[$pll_box xMax] / double($dbu)}]
set pll_y2 [expr {[$pll_box yMax] / double($dbu)}]
set ring_x1 [expr {$pll_x1 - $ring_width}]
set ring_y1 [expr {$pll_y1 - $ring_width}]
set ring_x2 [expr {$pll_x2 + $ring_width}]
set ring_y2 [expr {$pll_y2 + $ring_width}]
create_blockage -region [list $ring_x1 $ring_y1 $ring_x2 $ring_y2]

# Keep cells out of the two rows at the north and south edges
# The link pins stand on M5 across those edges, 0.48 um into the core, and
# the grid builder leaves out the M2 to M5 vias of the outer two rails
# beside them. Cells in those rows drew their current along the M1 and M2
# rails, and were the worst drop of both rails at the top level (22 mV on
# VSS). The tap step cuts the rows under the blockages.
set core [$block getCoreArea]
set edge_rows_height [expr {2 * $row_height}]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
create_blockage -region [list $core_x1 $core_y1 $core_x2 [expr {$core_y1 + $edge_rows_height}]]
create_blockage -region [list $core_x1 [expr {$core_y2 - $edge_rows_height}] $core_x2 $core_y2]

# Find the access corridor of each PLL pin side and layer
set corridors {}
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box [$iterm getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set gaps [dict create north [expr {$pll_y2 - $y2}] south [expr {$y1 - $pll_y1}] \
    east [expr {$pll_x2 - $x2}] west [expr {$x1 - $pll_x1}]]
  set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
  if {$side in {north south}} {
    set span [list $x1 $x2]
  } else {
    set span [list $y1 $y2]
  }
  set key "$side $layer"
  if {[dict exists $corridors $key]} {
    lassign [dict get $corridors $key] low high
    set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
  }
  dict set corridors $key $span
}

# Block M1 to M7 in the ring except the PLL's own corridors
set corridor_margin 1.0
set ring_sides [dict create \
  north [list $ring_x1 $pll_y2 $ring_x2 $ring_y2] \
  south [list $ring_x1 $ring_y1 $ring_x2 $pll_y1] \
  east [list $pll_x2 $pll_y1 $ring_x2 $pll_y2] \
  west [list $ring_x1 $pll_y1 $pll_x1 $pll_y2]]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  dict for {side band} $ring_sides {
    lassign $band x1 y1 x2 y2
    set pieces [list $band]
    if {[dict exists $corridors "$side $layer_name"]} {
      lassign [dict get $corridors "$side $layer_name"] low high
      set low [expr {$low - $corridor_margin}]
      set high [expr {$high + $corridor_margin}]
      puts [format "floorplan: PLL corridor %s %s %.3f to %.3f" $side $layer_name $low $high]
      if {$side in {north south}} {
        set pieces [list [list $x1 $y1 $low $y2] [list $high $y1 $x2 $y2]]
      } else {
        set pieces [list [list $x1 $y1 $x2 $low] [list $x1 $high $x2 $y2]]
      }
    }
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      odb::dbObstruction_create $block $layer \
        [expr {round($px1 * $dbu)}] [expr {round($py1 * $dbu)}] \
        [expr {round($px2 * $dbu)}] [expr {round($py2 * $dbu)}]
    }
  }
}
puts [format "floorplan: PLL ring (%.3f, %.3f) to (%.3f, %.3f)" $ring_x1 $ring_y1 $ring_x2 $ring_y2]

# Place a row of pins along the north or south edge
proc place_edge_pins {names edge x_start direction pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge eq "north"} {
    set y [expr {[$die yMax] / double($dbu)}]
  } else {
    set y [expr {[$die yMin] / double($dbu)}]
  }
  set x $x_start
  foreach name $names {
    set track_x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $track_x $y] -pin_size {0.024 0.48} \
      -force_to_die_boundary
    set x [expr {$x + $direction * $pitch}]
  }
  return $x
}

# List the bits of a port bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# List one link's handshake pins and data pins
# desc_ready and res_valid are gated at the port by the core reset, so they
# have the least time of the link pins; every handshake pin sits nearest the
# spine, by the stations and the reset pin.
proc handshake_pins {n} {
  return [list desc${n}_ready res${n}_valid res${n}_ready desc${n}_valid]
}
proc data_pins {n} {
  return [concat [bus_bits desc${n}_data 128] [bus_bits res${n}_data 32]]
}

# Place the links over the spine-side halves of the upper pair
# The upper pair's data lies nearest the spine; the lower pair's lies beyond
# it, since those wires turn south past the PLL ring anyway.
set link_pitch 0.192
set group_gap 4.0
set spine_west $partition_width
set spine_east [expr {$die_width - $partition_width}]
set x [place_edge_pins [concat [handshake_pins 0] [handshake_pins 2]] north [expr {$spine_west - $group_gap}] -1 $link_pitch]
set x [place_edge_pins [data_pins 0] north [expr {$x - $group_gap}] -1 $link_pitch]
place_edge_pins [data_pins 2] north [expr {$x - $group_gap}] -1 $link_pitch
set x [place_edge_pins [concat [handshake_pins 1] [handshake_pins 3]] north [expr {$spine_east + $group_gap}] 1 $link_pitch]
set x [place_edge_pins [data_pins 1] north [expr {$x + $group_gap}] 1 $link_pitch]
place_edge_pins [data_pins 3] north [expr {$x + $group_gap}] 1 $link_pitch

# Place the PLL, reset and clock pins at the north centre
set control_pitch 0.192
set north_controls [concat [list core_clk_out ref_clk] [bus_bits pll_div 12] [list pll_lock ref_rst_n core_rst_n]]
set control_half [expr {[llength $north_controls] * $control_pitch / 2.0}]
place_edge_pins $north_controls north [expr {$centre_x - $control_half}] 1 $control_pitch

# Place the DMA bus in two halves about the centre, each bit at one x on both edges
# The valid bit sits next to the centre, since dma_n_valid is gated at the
# port by the DMA reset and has the least time of the bus.
set dma_pitch 0.144
set dma_bits [bus_bits dma_s_data 576]
set dma_half [expr {[llength $dma_bits] / 2}]
set dma_west [lreverse [lrange $dma_bits 0 [expr {$dma_half - 1}]]]
set dma_east [concat [list dma_s_valid] [lrange $dma_bits $dma_half end]]
set dma_west_x [expr {$centre_x - $control_half - $group_gap}]
set dma_east_x [expr {$centre_x + $control_half + $group_gap}]
place_edge_pins $dma_west south $dma_west_x -1 $dma_pitch
place_edge_pins $dma_east south $dma_east_x 1 $dma_pitch
place_edge_pins [string map {dma_s_ dma_n_} $dma_west] north $dma_west_x -1 $dma_pitch
set dma_end_x [place_edge_pins [string map {dma_s_ dma_n_} $dma_east] north $dma_east_x 1 $dma_pitch]

# Place the DMA clock and test controls at the south centre
set south_controls [list dma_rst_n dma_clk test_clk test_mode scan_en]
place_edge_pins $south_controls south [expr {$centre_x - [llength $south_controls] * $control_pitch / 2.0}] 1 $control_pitch

# Place the scan ports outside the DMA bus, half on each side
set scan_west {}
set scan_east {}
for {set i 0} {$i < 40} {incr i} {
  if {$i < 20} {
    lappend scan_west "scan_in\[$i\]" "scan_out\[$i\]"
  } else {
    lappend scan_east "scan_in\[$i\]" "scan_out\[$i\]"
  }
}
set scan_pitch 0.096
set scan_margin [expr {$dma_end_x - $centre_x + $group_gap / 2.0}]
place_edge_pins $scan_west south [expr {$centre_x - $scan_margin}] -1 $scan_pitch
set scan_end_x [place_edge_pins $scan_east south [expr {$centre_x + $scan_margin}] 1 $scan_pitch]
if {$scan_end_x > $spine_east} {
  utl::warn FLW 3 "scan ports reach [format %.3f $scan_end_x] um, beyond the spine"
}

# Report what is left unplaced
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    puts "floorplan: port [$bterm getName] has no place"
  }
}
puts "floorplan: [llength [$block getBTerms]] ports, $unplaced without a place"
