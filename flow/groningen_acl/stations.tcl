# DMA station fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine between the partition pairs
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_port"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}

# Find the PLL ring's south edge
set pll_box [[$block findInst u_pll] getBBox]
set ring_south [expr {[$pll_box yMin] / double($dbu) - 10.0}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Collect each station's registers and clock gate by stage
# Only clocked cells are fenced. The gates between stages, and the buffers that
# repair adds there, stay free to sit along the wire between two stations.
set stages [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_dma_stage([0-9]+)\.} [$inst getName] -> stage]} {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      dict lappend stages $stage $inst
      break
    }
  }
}
if {[dict size $stages] != 3} {
  utl::error FLW 10 "expected three DMA stations, found [dict size $stages]"
}

# Set each station's height from the south edge
# The first and last stations sit 20 um inside the south and north edges, by
# the bus pins; the middle one just south of the PLL ring, so the longest hop
# passes the ring in the two lanes beside it.
set centres [list 20.0 [expr {$ring_south - 5.0}] [expr {$die_height - 20.0}]]
set fence_height 5.4
set fence_margin 1.08

foreach stage [lsort -integer [dict keys $stages]] centre $centres {
  set x1 [expr {$spine_west + round($fence_margin * $dbu)}]
  set x2 [expr {$spine_east - round($fence_margin * $dbu)}]
  set y1 [expr {round(($centre - $fence_height / 2.0) * $dbu)}]
  set y2 [expr {round(($centre + $fence_height / 2.0) * $dbu)}]

  # Fence the station in the spine
  set region [odb::dbRegion_create $block dma_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region dma_stage$stage]
  foreach inst [dict get $stages $stage] {
    $group addInst $inst
  }
  puts [format "stations: dma_stage%s, %d clocked cells, fence (%.3f, %.3f) to (%.3f, %.3f)" $stage \
    [llength [dict get $stages $stage]] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
