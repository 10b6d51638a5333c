# Top rows and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master $::env(TAP_CELL_NAME)

# Cut rows at the partitions and the PLL
cut_rows -endcap_master $tap_master -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Cut rows out of the PLL ring, which the blockage covers
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$row_box xMin]
    set y [$row_box yMin]
    set west_sites [expr {([$box xMin] - $x) / $site_width}]
    set east_x [expr {$x + int(ceil(double([$box xMax] - $x) / $site_width)) * $site_width}]
    set east_sites [expr {([$row_box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Place taps and end caps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Count rows and taps by region
set rows 0
set row_area 0.0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts [format "tapcell: %d rows, %.0f um2 of row area, %d taps" $rows $row_area $taps]
