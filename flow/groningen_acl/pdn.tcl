# Top power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Convert microns to database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# Find the PLL centre, which anchors the bump array
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set centre_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2.0 / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMin] / double($dbu)}]
set die_y1 [expr {[$die yMin] / double($dbu)}]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]

# Anchor the bump array on the PLL
# VSS bumps stand 10 um west of the PLL centre and VDD bumps 10 um east, each
# net on a 40 um pitch, so the PLL's own bump column fits between them. Both
# nets share their rows, 20 um off the PLL centre: on a die about 465 um
# high that gives each net twelve rows, the outer ones 12 um from the core's
# edges. With the rows staggered by 20 um, one net had eleven rows, 32 um
# from the edges, and its drop at the die's north edge was twice the other's.
set bump_pitch 40.0
set bump_size 16.0
set vss_x [expr {fmod($centre_x - 10.0 - $die_x1, $bump_pitch)}]
set vdd_x [expr {fmod($centre_x + 10.0 - $die_x1, $bump_pitch)}]
set bump_row_y [expr {fmod($centre_y + 20.0 - $die_y1, $bump_pitch)}]

# Slot the pads
# The deck allows M8 and M9 no wider than 2 um, so each bump lands on five
# 2 um M9 strips, 3.5 um apart, that run the height of the die.
set strip_width 2.0
set strip_offsets {-7.0 -3.5 0.0 3.5 7.0}

# Place the two PLL bumps over the PLL, 30 um apart
set pll_bump_offset 15.0
set pll_bumps [list [list $centre_x [expr {$centre_y - $pll_bump_offset}]] \
  [list $centre_x [expr {$centre_y + $pll_bump_offset}]]]
set half [expr {$bump_size / 2.0}]
set column_x1 [expr {$centre_x - $half - 1.0}]
set column_x2 [expr {$centre_x + $half + 1.0}]
set column_y1 [expr {$centre_y - $pll_bump_offset - $half - 1.0}]
set column_y2 [expr {$centre_y + $pll_bump_offset + $half + 1.0}]

# Keep the core M8 straps off the PLL's own M8 supply pins
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set pll_blockage [odb::dbObstruction_create $block $m8 \
  [expr {[$pll_box xMin] - [dbu 1.0]}] [expr {[$pll_box yMin] - [dbu 1.0]}] \
  [expr {[$pll_box xMax] + [dbu 1.0]}] [expr {[$pll_box yMax] + [dbu 1.0]}]]

# Build the core grid from the cell rails to M8
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}

# Lay M6 and M7 on a 5.4 um pitch
# Every M6 crossing feeds the partitions' M5 straps. At a 10.8 um pitch the
# M6 and M7 straps and their V5 cuts made half of the top's drop.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -nets {VDD VSS}

# Cover M8 with 2 um straps, 1 um apart
# The partitions draw about 6 W/mm2, so each M7 strap needs a feed from M8
# every few microns.
add_pdn_stripe -grid core -layer M8 -width $strip_width -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# Join the partitions' M5 straps to the top's M6 straps, with two M7 straps a net over them
# The partitions draw about 6 W/mm2, and the M7 straps between the M6
# crossings and the M8 feeds held the largest part of the top grid's own
# drop over them. Over a partition each net gets a second M7 strap 1.35 um
# east of the core's. A macro grid replaces the core's M7 over its
# instances, so it lays both sets, at the core's phase. Offsets count from
# the instance's west edge to a strap's centre, and the mirrored partitions
# sit at another phase of the 5.4 um pitch, so each column of partitions
# has a grid of its own.
foreach {side instances} {west {u_port0 u_port2} east {u_port1 u_port3}} {
  set west_edge [expr {[[[$block findInst [lindex $instances 0]] getBBox] xMin] / double($dbu)}]
  define_pdn_grid -name partition_$side -macro -instances $instances -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
  foreach centre {2.0 3.35} {
    set offset [expr {fmod($centre - $west_edge + 100 * 5.4, 5.4)}]
    add_pdn_stripe -grid partition_$side -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $offset -nets {VDD VSS}
  }
  # Lay M6 over the partition on a 1.35 um pitch a net
  # The partition's supply pins are 0.12 um M5 (3.86 ohm/um in sign-off's
  # analysis) and its current enters them all along their length. With the
  # core's M6 crossing them every 5.4 um a net, that current ran up to 2.7 um
  # along a pin to a crossing: 3.6 mV at the worst pin with the partition's
  # own segment currents, and 18.5 mV in sign-off's analysis, which draws
  # over half of a pin's current at its middle. Straps of 0.288 um every
  # 1.35 um a net, in place of the core's M6 over the instance, put a
  # crossing within 0.675 um of every point of every pin, whatever the
  # pin's phase, with V5 cuts at each crossing. They take 43% of M6 over the
  # partition; the top's wires used 1.5% of M6 over the die on t18.
  add_pdn_stripe -grid partition_$side -layer M6 -width 0.288 -spacing 0.387 -pitch 1.35 -offset 0.3 -nets {VDD VSS}
  add_pdn_connect -grid partition_$side -layers {M5 M6}
  add_pdn_connect -grid partition_$side -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition_$side -layers {M7 M8}
}

pdngen
odb::dbObstruction_destroy $pll_blockage

# Add an M9 strip to a net's grid
proc add_strip {net x y1 y2 width} {
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M9] [dbu [expr {$x - $width / 2.0}]] [dbu $y1] \
    [dbu [expr {$x + $width / 2.0}]] [dbu $y2] STRIPE
}

# Run each bump column's strips the height of the core on M9
# The grid builder kept only some of the strips of a column 1.5 um apart, so
# the strips are drawn here and joined to M8 below. Strips over the PLL's
# bump column stop short of it.
set core [$block getCoreArea]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
foreach net_name {VDD VSS} first_x [list $vdd_x $vss_x] {
  set net [$block findNet $net_name]
  for {set column [expr {$die_x1 + $first_x}]} {$column < $die_x2} {set column [expr {$column + $bump_pitch}]} {
    foreach offset $strip_offsets {
      set x [expr {$column + $offset}]
      if {$x - $strip_width / 2.0 < $die_x1 || $x + $strip_width / 2.0 > $die_x2} {
        continue
      }
      if {$x + $strip_width / 2.0 > $column_x1 && $x - $strip_width / 2.0 < $column_x2} {
        add_strip $net $x $core_y1 $column_y1 $strip_width
        add_strip $net $x $column_y2 $core_y2 $strip_width
      } else {
        add_strip $net $x $core_y1 $core_y2 $strip_width
      }
    }
  }
}

# Add a supply pad on M9 as a pin of its net, over the strips it lands on
proc add_bump {net x y size offsets width} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M9]
  set half [expr {$size / 2.0}]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach offset $offsets {
    set strip_x [expr {$x + $offset}]
    odb::dbBox_create $bpin $layer [dbu [expr {$strip_x - $width / 2.0}]] [dbu [expr {$y - $half}]] \
      [dbu [expr {$strip_x + $width / 2.0}]] [dbu [expr {$y + $half}]]
  }
  $bpin setPlacementStatus FIRM
}

# Lay the core bumps, leaving out those near the PLL bump column
set counts [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} first_x [list $vdd_x $vss_x] {
  set net [$block findNet $net_name]
  for {set x [expr {$die_x1 + $first_x}]} {$x + $half <= $die_x2} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$die_y1 + $bump_row_y}]} {$y + $half <= $die_y2} {set y [expr {$y + $bump_pitch}]} {
      if {$x - $half < $die_x1 || $y - $half < $core_y1 || $y + $half > $core_y2} {
        continue
      }
      if {$x + $half > $column_x1 && $x - $half < $column_x2 && $y + $half > $column_y1 && $y - $half < $column_y2} {
        continue
      }
      add_bump $net $x $y $bump_size $strip_offsets $strip_width
      dict incr counts $net_name
    }
  }
}
puts "pdn: [dict get $counts VDD] VDD bumps and [dict get $counts VSS] VSS bumps, each net on a $bump_pitch um pitch"

# Lay the PLL supply: five strips from one bump to the other, over the VDDA pins
set pll_net [$block findNet VDD_PLL]
$pll_net setSpecial
odb::dbSWire_create $pll_net ROUTED
foreach offset $strip_offsets {
  add_strip $pll_net [expr {$centre_x + $offset}] [expr {$centre_y - $pll_bump_offset - $half}] \
    [expr {$centre_y + $pll_bump_offset + $half}] $strip_width
}
foreach bump $pll_bumps {
  add_bump $pll_net {*}$bump $bump_size $strip_offsets $strip_width
}

# Join every M9 strip to the M8 straps and PLL pins of its net
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL
define_pdn_grid -name bumps -existing
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114
pdngen
puts "pdn: VDD_PLL bumps at [join $pll_bumps {, }]"
