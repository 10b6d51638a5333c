# Top timing repair on extracted wires

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source $project/flow/acl_port/count.tcl
set out $env(OUT_DIR)
set block [ord::get_db_block]
set_dont_use $env(DONT_USE_CELLS)
source $project/flow/groningen_acl/route_layers.tcl

# Read the constraints on the extracted wires
# Port delays count from the mean clock arrival at the registers, measured
# here on the extracted tree.
extract_routes $out/route_eco_before.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(DERATE_SDC)
source $project/flow/groningen_acl/scan_scope.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $out/route_eco.txt
report_tns -digits 1 >> $out/route_eco.txt
report_worst_slack -min -digits 1 >> $out/route_eco.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $out/route_eco_before_ends.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $out/route_eco_before_ends.txt
}
report_clock_figures $out/route_eco_clock_figures.txt $env(PARTITION_VIEWS)

# Find the core tree's leaves that run ahead of the mean
# Returns each leaf net whose registers are clocked more than 20 ps before
# the mean of all the top's core registers at the slow corner, with its lag
# and its registers' clock pins.
proc early_leaves {spef} {
  extract_routes $spef
  set pins [top_register_clock_pins core_clk]
  set mean [lindex [arrival_spread $pins slow core_clk] 1]
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set early [dict create]
  dict for {net leaf_pins} $leaves {
    set lag [expr {$mean - [lindex [arrival_spread $leaf_pins slow core_clk] 1]}]
    if {$lag > 20.0} {
      dict set early $net [list $lag $leaf_pins]
    }
  }
  return $early
}

# Bring early leaves back to the mean
# The tree builder left one leaf of 20 registers, port registers among
# them, 36 ps ahead of the mean, outside sign-off's window of 5% of the
# period at port registers. A buffer ahead of the leaf's registers delays
# them; the rounds stop once no leaf is more than 20 ps early.
for {set round 1} {$round <= 3} {incr round} {
  set early [early_leaves $out/route_eco_leaves.spef]
  if {[dict size $early] == 0} {
    break
  }
  set cells_before [note_cells]
  global_route -start_incremental
  dict for {net leaf} $early {
    lassign $leaf lag leaf_pins
    puts [format "route eco: round %d, leaf %s runs %.1f ps ahead of the mean" $round $net $lag]
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $leaf_pins \
      -buffer_name clock_leaf_delay -net_name clock_leaf_delay]
    set_dont_touch $buffer
  }
  detailed_placement
  route_changed $cells_before
}

# Repair slew and load, then setup and hold
# Routed wires can be longer than their estimates, and the repairs below
# add cells, so slew and load are repaired on the extracted wires as well.
set cells_before [note_cells]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin $env(SETUP_SLACK_MARGIN) -hold_margin $env(HOLD_SLACK_MARGIN)
detailed_placement
route_changed $cells_before

# Move the forwarded clock's tap and route it again
proc retap {tap net} {
  set input [$tap findITerm A]
  set old [$input getNet]
  global_route -start_incremental
  $input disconnect
  $input connect $net
  foreach changed [list $old $net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
}

# Measure the forwarded clock against the link registers on extracted wires
proc forward_gap {spef} {
  extract_routes $spef
  set target [lindex [arrival_spread [link_register_clock_pins] slow core_clk] 1]
  set forward [lindex [arrival_spread [forwarded_clock_driver] slow core_clk] 1]
  return [expr {$forward - $target}]
}

# Tap the forwarded clock again on the routed tree
# The tap chosen on estimates at the clock tree stage lands some 25 ps early
# once routed. The tap's net, its parent and its children in the tree, each
# within 60 um of the tap, are tried on extracted wires, and the one that
# brings the port nearest the link registers' mean arrival stays.
set tap [forwarded_clock_tap]
set tap_box [$tap getBBox]
set current [[$tap findITerm A] getNet]
set candidates [list $current]
set parent [net_driver $current]
if {$parent ne "" && [string match clkbuf* [$parent getName]]} {
  lappend candidates [[$parent findITerm A] getNet]
}
foreach iterm [$current getITerms] {
  set child [$iterm getInst]
  if {[$iterm isInputSignal] && [string match clkbuf* [$child getName]]} {
    lappend candidates [[$child findITerm Y] getNet]
  }
}
set best $current
set best_gap [forward_gap $out/route_eco_tap.spef]
puts [format "route eco: core_clk_out %+.1f ps from the link registers on %s" $best_gap [$current getName]]
foreach net [lrange $candidates 1 end] {
  set driver_box [[net_driver $net] getBBox]
  set distance [expr {(abs([$driver_box xMin] - [$tap_box xMin]) + abs([$driver_box yMin] - [$tap_box yMin])) \
    / [$block getDbUnitsPerMicron]}]
  if {$distance > 60} {
    continue
  }
  retap $tap $net
  set gap [forward_gap $out/route_eco_tap.spef]
  puts [format "route eco: core_clk_out %+.1f ps from the link registers on %s" $gap [$net getName]]
  if {abs($gap) < abs($best_gap)} {
    set best $net
    set best_gap $gap
  }
}
if {[[$tap findITerm A] getNet] ne $best} {
  retap $tap $best
}
puts [format "route eco: core_clk_out tapped on %s, %+.1f ps from the link registers" [$best getName] $best_gap]

# Find how far test_clk must come later at each root mux for shift mode
# In shift mode test_clk passes every root mux, and port budgets count from
# the mean of all registers. The core tree, balanced against the
# partitions' own trees, ends 100 to 300 ps after the DMA and reference
# trees, so the DMA outputs and pll_lock missed hold by up to 55 ps in that
# mode. A chain of buffers ahead of the DMA and reference
# muxes' test inputs brings those trees level with the core tree; it lies
# on no functional path. A clock on test_clk, taken off again afterwards,
# times the chains. The test_clk wires are long and repaired late, so the
# chains are sized on extracted wires here.
proc shift_lags {spef} {
  extract_routes $spef
  create_clock -name test_probe -period 10000 [get_ports test_clk]
  set_propagated_clock [get_clocks test_probe]
  set lags [dict create]
  foreach mux {u_core_clock_mux.u_mux u_dma_clock_mux.u_mux u_ref_clock_mux.u_mux} clock {core_clk dma_clk ref_clk} {
    set registers [lindex [arrival_spread [top_register_clock_pins $clock] slow $clock] 1]
    set tree [expr {$registers - [lindex [arrival_spread [get_pins $mux/Y] slow $clock] 1]}]
    dict set lags $mux [expr {[lindex [arrival_spread [get_pins $mux/B1] slow test_probe] 1] + $tree}]
  }
  delete_clock [get_clocks test_probe]
  set core [dict get $lags u_core_clock_mux.u_mux]
  dict unset lags u_core_clock_mux.u_mux
  dict for {mux level} $lags {
    dict set lags $mux [expr {$core - $level}]
  }
  return $lags
}

# Size the chains in up to four rounds
# The functional constraints alone are loaded here. The chains are of SLVT
# buffers like the trees, so the balance holds at the fast corner too. A
# buffer's delay is taken as 15 ps at the slow corner, then as each round
# measured it, and the rounds stop once both trees lie within 8 ps.
set stage_delay 15.0
set last_lags [dict create]
set last_stages [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set lags [shift_lags $out/route_eco_shift.spef]
  dict for {mux lag} $lags {
    if {[dict exists $last_stages $mux] && [dict get $last_stages $mux] != 0} {
      set measured [expr {([dict get $last_lags $mux] - $lag) / [dict get $last_stages $mux]}]
      if {$measured > 5.0} {
        set stage_delay $measured
      }
    }
  }
  set cells_before [note_cells]
  set edits 0
  global_route -start_incremental
  dict for {mux lag} $lags {
    set stages [expr {abs($lag) < 8.0 ? 0 : int(round($lag / $stage_delay))}]
    dict set last_lags $mux $lag
    dict set last_stages $mux $stages
    puts [format "route eco: round %d, %s trails the core tree by %.1f ps in shift mode, %+d buffers of %.1f ps" \
      $round $mux $lag $stages $stage_delay]
    set location [lmap value [[$block findInst $mux] getLocation] {ord::dbu_to_microns $value}]
    for {set i 0} {$i < $stages} {incr i} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $mux/B1] -location $location \
        -buffer_name test_clock_delay -net_name test_clock_delay]
      set_dont_touch $buffer
      incr edits
    }
    for {set i 0} {$i < -$stages} {incr i} {
      set driver [net_driver [[[$block findInst $mux] findITerm B1] getNet]]
      if {$driver eq "" || ![string match test_clock_delay* [$driver getName]]} {
        break
      }
      unset_dont_touch [get_cells [$driver getName]]
      remove_buffers [get_cells [$driver getName]]
      set joined [[[$block findInst $mux] findITerm B1] getNet]
      if {[$joined getWire] ne "NULL"} {
        odb::dbWire_destroy [$joined getWire]
      }
      incr edits
    }
  }
  if {$edits == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  route_changed $cells_before
}

# Time both modes together
# The functional constraints go into a mode of their own, and the shift
# constraints into a second mode with a scene at each corner, so the repair
# below pads hold in shift mode without losing setup in functional mode.
proc time_both_modes {spef} {
  global corner_libraries project env
  extract_routes $spef
  read_spef -name routed $spef
  set_mode flow
  read_sdc $env(SDC)
  source $env(DERATE_SDC)
  source $project/flow/groningen_acl/scan_scope.tcl
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner] -spef routed
  }
  read_sdc $project/constraints/groningen_acl.shift.sdc
  set_propagated_clock [all_clocks]
  set_mode flow
}
time_both_modes $out/route_eco_modes.spef
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $out/route_eco_modes_ends.txt

# Repair hold in shift mode
# The long shift-mode clock paths, which part at the test_clk port, leave
# port paths short of hold there. The margin covers the few ps by which
# sign-off's extraction, one corner a session, reads these paths worse than
# this one, which takes one extraction for both corners: on t15 a res3_ready
# path held by 5.0 ps here and missed by 1.5 ps at FF in sign-off, so the
# margin is that 6.5 ps gap and 5.5 ps more.
# The hold buffers must not spend functional setup: with no setup margin,
# on the top rebuilt with the partition views of release 1.3 (gated SRAM
# clocks), they padded the descriptor inputs down to 0 ps of functional
# setup, and routing then took 8 to 13 ps more (desc3_data[22] missed by
# 8.3 ps). Each hold round keeps 20 ps of setup for that reason.
set cells_before [note_cells]
global_route -start_incremental
repair_timing -hold -hold_margin 12 -setup_margin 20
detailed_placement
route_changed $cells_before

# Repair hold in shift mode once more on the new wires
# The repair above times its buffers on estimated wires. Once they and the
# nets they split were routed, some port inputs held up to 21 ps less in
# shift mode than the repair had left: with the finer M6 grid over the
# partitions, desc0_data[122] ended at -7.0 ps at FF where the repair had
# reached +14.6 ps. A second round on the extracted wires repairs what the
# routing took back; on that layout it padded 12 ends with 257 buffers, and
# both modes then held by 14.6 ps with functional setup at +17.6 ps.
time_both_modes $out/route_eco_modes_second.spef
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $out/route_eco_modes_second_ends.txt
# Setup is repaired first on the same extracted wires, by sizing and new
# buffers with none removed: on the release 1.3 views, the first round with
# its setup margin left functional setup at +4.3 ps after routing, the worst
# a res2_data[11] output path whose last repair buffer (BUFx2) drove 25 fF
# at a 166 ps slew. The margin stays small, since a descriptor input path
# is timed at both ends of its window: in func at SS against the input
# budget and in shift at FF against the test clock's skew. A margin of 15 ps
# sped up desc0_data[39] to the edge register of link 0, whose window had no
# room for both margins, and routing left it 15.5 ps short of shift-mode
# hold at FF; the hold round after it cannot spend the setup margin back.
# With 8 ps it resized one cell, and the final report of t20 read +9.7 ps
# of functional setup, 13.6 ps of hold and 11.6 ps of shift-mode hold.
set cells_before [note_cells]
global_route -start_incremental
repair_timing -setup -setup_margin 8 -skip_buffer_removal
repair_timing -hold -hold_margin 12 -setup_margin 20
detailed_placement
route_changed $cells_before

# Save the layout before extraction, which drops the router's patches
write_db $env(OUT_DB)

# Report the repaired layout in both modes
extract_routes $out/route_eco_after.spef
read_spef -name routed $out/route_eco_after.spef
report_worst_slack -max -digits 1 >> $out/route_eco.txt
report_tns -digits 1 >> $out/route_eco.txt
report_worst_slack -min -digits 1 >> $out/route_eco.txt
report_check_types -max_slew -max_capacitance -violators >> $out/route_eco.txt
report_clock_figures $out/route_eco_clock_figures_after.txt $env(PARTITION_VIEWS)
count_cells $out/route_eco_cells.txt "after repair on extracted wires"
