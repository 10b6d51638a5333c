# acl_port macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Column and channel widths, west to east
# Every SRAM has its signal pins on its long west edge on M4 and blocks M1 to
# M4, so only M5 crosses it. The macros stand in columns of R0 (pins west) and
# MY (pins east) that face vertical channels, and are never turned by 90
# degrees, since M4 runs east-west. The width left beside the seven columns
# is shared among the two bank channels, the lookup channel and the east
# strip, which also holds the ingress, the hashing and the egress.
set column_width 16.72
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set spare [expr {$core_width - 7 * $column_width}]
set bank_channel [expr {0.27 * $spare}]
set lookup_channel [expr {0.29 * $spare}]

# Collect macros by master
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

set tables [macros_of $block fakeram_256x64]
set accumulators [macros_of $block fakeregfile_64x64]
set attributes [macros_of $block fakeram7_128x64]

# Find each bank's pair of macros by the bank number in its path
proc bank_number {inst} {
  if {![regexp {bank\D*(\d+)} [$inst getName] -> number]} {
    error "no bank number in [$inst getName]"
  }
  return [scan $number %d]
}

foreach inst $accumulators {
  set accumulator([bank_number $inst]) $inst
}
foreach inst $attributes {
  set attribute([bank_number $inst]) $inst
}
if {[llength $tables] != 12 || [array size accumulator] != 16 || [array size attribute] != 16} {
  error "expected 12 field tables and 16 bank pairs, found [llength $tables], [array size accumulator], [array size attribute]"
}

# Work out the column edges
set columns {}
set x $core_x
foreach {kind orient gap} [list \
  bank MY 0 \
  bank R0 $bank_channel \
  bank MY 0 \
  bank R0 $bank_channel \
  field MY 0 \
  field R0 $lookup_channel \
  field MY 0] {
  set x [expr {$x + $gap}]
  lappend columns [list $kind $orient $x]
  set x [expr {$x + $column_width}]
}

# Mid-height channel and edge strips
# The bank columns (two groups of 49.6 um and the gaps between their
# macros) fill each half. Between the
# macro ends and the core's top and bottom edges a strip is kept free for
# the east-west wires that pass over the abutting bank columns, since the
# mid channel is their only other way; the rest of the height is the mid
# channel.
set half_height 99.5
set edge_strip 1.1
set middle_low [expr {$core_y + $edge_strip + $half_height}]
set middle_high [expr {$core_top - $edge_strip - $half_height}]
puts "macros: mid channel from $middle_low to $middle_high um, east strip from $x um"

# Offset of each macro from its column's west edge
# The narrower accumulator sits against the column's back, so its pin edge
# is recessed and the channel widens beside it for the bank logic.
set recess [dict create \
  fakeram_256x64 {R0 0 MY 0} \
  fakeram7_128x64 {R0 0 MY 0} \
  fakeregfile_64x64 [list R0 [expr {$column_width - 8.36}] MY 0]]

# Stack macros away from the mid channel
# place_macro puts a macro's lower edge on the 48 nm grid of the M4 pins.
# Every macro blocks M4 up to its edges and has pins within 0.05 um of
# them, so stacked macros keep two grid steps apart; abutted, the router
# can reach neither those pins nor the gap between the blockages.
proc stack {direction edge x orient insts recess} {
  set grid 0.048
  set gap 0
  foreach inst $insts {
    set master [$inst getMaster]
    set height [ord::dbu_to_microns [$master getHeight]]
    set left [expr {$x + [dict get $recess [$master getName] $orient]}]
    if {$direction eq "up"} {
      set y [expr {ceil(($edge + $gap) / $grid - 1e-6) * $grid}]
      set edge [expr {$y + $height}]
    } else {
      set y [expr {floor(($edge - $gap - $height) / $grid + 1e-6) * $grid}]
      set edge $y
    }
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient
    set gap [expr {2 * $grid}]
  }
}

# Place bank groups
# Each group is an accumulator on its attribute table, two groups to a
# column above and below the mid channel.
set bank 0
foreach {half direction edge} [list upper up $middle_high lower down $middle_low] {
  foreach column $columns {
    lassign $column kind orient x
    if {$kind ne "bank"} continue
    set first $bank
    set second [expr {$bank + 1}]
    stack $direction $edge $x $orient [list $attribute($first) $accumulator($first) $accumulator($second) $attribute($second)] $recess
    incr bank 2
  }
}

# Place field tables
# Both ways of a field share a column against the mid channel.
set table 0
foreach {half direction edge} [list upper up $middle_high lower down $middle_low] {
  foreach column $columns {
    lassign $column kind orient x
    if {$kind ne "field"} continue
    stack $direction $edge $x $orient [lrange $tables $table [expr {$table + 1}]] $recess
    incr table 2
  }
}
