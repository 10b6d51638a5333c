# acl_port placed timing and global route

source [file join [file dirname [info script]] load.tcl]
set out $env(OUT_DIR)

# Count the placed cells
# Taps are left out of the count but not of the utilization.
set block [ord::get_db_block]
set cells 0
set area 0
set macro_area 0
set tap_area 0
array set by_vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $out/cells.txt w]
puts $report [format "cells %d, area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $area $macro_area $core_area [expr {100 * ($area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "RVT %d, LVT %d, SLVT %d (%.1f%%)" $by_vt(R) $by_vt(L) $by_vt(SL) [expr {100.0 * $by_vt(SL) / $cells}]]
close $report

# Time the placement at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/place_wns.txt
report_tns -digits 1 >> $out/place_wns.txt
report_worst_slack -min -digits 1 >> $out/place_wns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/place_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 > $out/place_ends.txt
report_checks -path_delay max -scenes slow -slack_max 30 -group_path_count 1000 -format end -digits 1 > $out/place_failing.txt

# Route on M2 to M5
# The macros block M1 to M4, so east-west wires keep to the channels and the
# mid channel carries the crossbar.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# Time the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/groute_wns.txt
report_tns -digits 1 >> $out/groute_wns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/groute_paths.txt
report_checks -path_delay max -scenes slow -slack_max 30 -group_path_count 1000 -format end -digits 1 > $out/groute_failing.txt

# Measure the mid channel
# Count the nets whose M2 or M4 route guides cross each vertical cut through
# the band between the macro halves, once a net, against the tracks there.
set tech [ord::get_db_tech]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle && [$box yMax] > $band_low} {
    set band_low [$box yMax]
  }
  if {[$box yMin] >= $middle && [$box yMin] < $band_high} {
    set band_high [$box yMin]
  }
}
set tracks 0
foreach name {M2 M4} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  foreach y [$grid getGridY] {
    if {$y > $band_low && $y < $band_high} {
      incr tracks
    }
  }
}
set step [ord::microns_to_dbu 5]
set cuts [dict create]
for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {incr x $step} {
  dict set cuts $x 0
}
foreach net [$block getNets] {
  set crossed [dict create]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M2 M4}} continue
    set box [$guide getBox]
    if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} continue
    foreach x [dict keys $cuts] {
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict set crossed $x 1
      }
    }
  }
  foreach x [dict keys $crossed] {
    dict incr cuts $x
  }
}
set report [open $out/mid_channel.txt w]
puts $report "mid channel from [ord::dbu_to_microns $band_low] to [ord::dbu_to_microns $band_high] um, $tracks tracks on M2 and M4"
puts $report "x (um)  nets crossing  share of tracks"
dict for {x count} $cuts {
  puts $report [format "%6.1f  %6d  %5.1f%%" [ord::dbu_to_microns $x] $count [expr {100.0 * $count / $tracks}]]
}
close $report

# Save the routed placement for the picture
write_def $out/acl_port.def
