# Top placed timing and global route

source [file join [file dirname [info script]] load.tcl]
set out $env(OUT_DIR)

# Time the placement at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/place_wns.txt
report_tns -digits 1 >> $out/place_wns.txt
report_worst_slack -min -digits 1 >> $out/place_wns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/place_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 > $out/place_ends.txt
foreach clock {core_clk dma_clk ref_clk} {
  report_checks -path_delay max -scenes slow -to [all_registers -clock $clock] -format end -digits 1 >> $out/place_clocks.txt
}

# Time the functional paths alone
# The flow leaves the test controls free, so the figures above include shift
# paths timed at the functional clocks. Holding the controls low and leaving
# out the scan data pins and ports gives the functional mode's figures; these
# exceptions stay in this report and never reach the flow's constraints.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -to [get_pins -hierarchical */SI]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 1 > $out/place_func_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 > $out/place_func_paths.txt
report_worst_slack -max -digits 1 > $out/place_func_wns.txt
report_tns -digits 1 >> $out/place_func_wns.txt
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -to [get_pins -hierarchical */SI]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

# Route signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/groningen_acl.guide

# Time the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/groute_wns.txt
report_tns -digits 1 >> $out/groute_wns.txt
report_worst_slack -min -digits 1 >> $out/groute_wns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/groute_paths.txt

# Find the spine, the channel and the PLL ring
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pll_box [[$block findInst u_pll] getBBox]
set ring [expr {10 * $dbu}]
set spine_west [[[$block findInst u_port0] getBBox] xMax]
set spine_east [[[$block findInst u_port1] getBBox] xMin]
set channel_low [[[$block findInst u_port2] getBBox] yMax]
set channel_high [[[$block findInst u_port0] getBBox] yMin]
set centre_y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]

# Count guides that cross a cut line against the tracks along it
# A vertical cut at height y counts the vertical layers' guides between x1 and
# x2; a horizontal cut at x counts the horizontal layers' guides.
proc cut_demand {direction at low high} {
  set block [ord::get_db_block]
  set demand [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getDirection] ne $direction} {
        continue
      }
      set box [$guide getBox]
      if {$direction eq "VERTICAL"} {
        set crosses [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $low && [$box xMin] < $high}]
      } else {
        set crosses [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMax] > $low && [$box yMin] < $high}]
      }
      if {$crosses} {
        dict set demand [$layer getName] [$net getName] 1
      }
    }
  }
  return $demand
}

# Report one cut line: nets and tracks by layer
proc report_cut {channel name direction at low high} {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set demand [cut_demand $direction $at $low $high]
  set total_nets 0
  set total_tracks 0
  set line "$name ([format %.1f [expr {($high - $low) / double($dbu)}]] um):"
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] ne $direction} {
      continue
    }
    set nets [expr {[dict exists $demand $layer_name] ? [dict size [dict get $demand $layer_name]] : 0}]
    set tracks [expr {($high - $low) / [$layer getPitch]}]
    incr total_nets $nets
    incr total_tracks $tracks
    append line " $layer_name $nets/$tracks"
  }
  append line [format " total %d/%d (%.0f%%)" $total_nets $total_tracks [expr {100.0 * $total_nets / max(1, $total_tracks)}]]
  puts $channel $line
  puts "groute: $line"
}

set report [open $out/spine.txt w]
puts $report "Nets crossing each cut line against its tracks, by layer"
report_cut $report "west lane beside the PLL ring" VERTICAL $centre_y $spine_west [expr {[$pll_box xMin] - $ring}]
report_cut $report "east lane beside the PLL ring" VERTICAL $centre_y [expr {[$pll_box xMax] + $ring}] $spine_east
report_cut $report "spine, lower quarter" VERTICAL [expr {[$die yMax] / 4}] $spine_west $spine_east
report_cut $report "spine, upper quarter" VERTICAL [expr {3 * [$die yMax] / 4}] $spine_west $spine_east
report_cut $report "channel, west" HORIZONTAL [expr {$spine_west / 2}] $channel_low $channel_high
report_cut $report "channel, east" HORIZONTAL [expr {($spine_east + [$die xMax]) / 2}] $channel_low $channel_high
close $report

# Save the placement for the pictures and the floorplan check
write_def $out/groningen_acl.def
