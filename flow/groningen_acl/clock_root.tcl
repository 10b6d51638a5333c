# Core clock root

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the PLL output and the root multiplexer that it drives
set pll [$block findInst u_pll]
set pll_output [$pll findITerm clk_out]
set root_cells {}
foreach iterm [[$pll_output getNet] getITerms] {
  if {[$iterm getInst] ne $pll} {
    lappend root_cells [$iterm getInst]
  }
}
if {[llength $root_cells] != 1} {
  utl::error FLW 20 "expected one cell on the PLL output, found [llength $root_cells]"
}
set root [lindex $root_cells 0]

# Aim just outside the ring, across from the PLL pin
set pin_box [$pll_output getBBox]
set pll_box [$pll getBBox]
set ring [expr {round(10.0 * $dbu)}]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gaps [dict create east [expr {[$pll_box xMax] - $pin_x}] west [expr {$pin_x - [$pll_box xMin]}] \
  north [expr {[$pll_box yMax] - $pin_y}] south [expr {$pin_y - [$pll_box yMin]}]]
set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
switch $side {
  east {set target [list [expr {[$pll_box xMax] + $ring}] $pin_y]}
  west {set target [list [expr {[$pll_box xMin] - $ring - [[$root getMaster] getWidth]}] $pin_y]}
  north {set target [list $pin_x [expr {[$pll_box yMax] + $ring}]]}
  south {set target [list $pin_x [expr {[$pll_box yMin] - $ring - [[$root getMaster] getHeight]}]]}
}
lassign $target target_x target_y

# Take the nearest free site in the rows at that height
set width [[$root getMaster] getWidth]
set best ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {abs([$row_box yMin] - $target_y) > 2 * [$row_box dy]} {
    continue
  }
  if {$target_x < [$row_box xMin] - $ring || $target_x > [$row_box xMax] + $ring} {
    continue
  }
  set neighbours {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other isPlaced] && [$other_box yMin] < [$row_box yMax] \
        && [$other_box yMax] > [$row_box yMin] && abs([$other_box xMin] - $target_x) < 2 * $ring} {
      lappend neighbours $other_box
    }
  }
  set site_width [[$row getSite] getWidth]
  set first [expr {[$row_box xMin] + max(0, ($target_x - [$row_box xMin]) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    set x [expr {$first + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
      continue
    }
    set free 1
    foreach other_box $neighbours {
      if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
        set free 0
        break
      }
    }
    if {$free} {
      set distance [expr {abs($x - $target_x) + abs([$row_box yMin] - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x [$row_box yMin] [$row getOrient]]
      }
      break
    }
  }
}
if {$best eq ""} {
  utl::error FLW 21 "no free site for [$root getName] near the PLL"
}

# Fix the root there
lassign $best distance x y orient
$root setOrient $orient
$root setLocation $x $y
$root setPlacementStatus FIRM
puts [format "clock root: %s at (%.3f, %.3f), %.3f um from the PLL pin" [$root getName] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]]
