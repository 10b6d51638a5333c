# Layout stage helpers of both levels

# Count cells by kind, and hold buffers by the end they pad
# Hold buffers pad the SRAM inputs, the input ports or other register
# inputs; a chain counts for the end it leads to.
proc count_cells {file_name title} {
  set block [ord::get_db_block]
  set kinds [dict create macros 0 registers 0 "clock buffers" 0 "hold buffers" 0 "repair buffers" 0 \
    logic 0 "taps and ties" 0 fill 0]
  set hold [dict create "SRAM inputs" 0 "input ports" 0 registers 0]
  set vt [dict create R 0 L 0 SL 0]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr kinds macros
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      dict incr kinds fill
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} {
      dict incr kinds "taps and ties"
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr vt $flavor
    }
    if {[$master isSequential]} {
      dict incr kinds registers
    } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match sram_clock* $name]} {
      dict incr kinds "clock buffers"
    } elseif {[string match hold* $name]} {
      dict incr kinds "hold buffers"
      dict incr hold [hold_end $inst]
    } elseif {[regexp {^(rebuffer|split|wire|buffer|input|output|place|rsz|clone)} $name] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
      dict incr kinds "repair buffers"
    } else {
      dict incr kinds logic
    }
  }
  set report [open $file_name w]
  puts $report "$title"
  puts $report [format "cells %d (taps, ties and fill aside), area %.0f um2" $cells $area]
  dict for {kind count} $kinds {
    puts $report [format "  %-15s %6d" $kind $count]
  }
  puts $report "hold buffers by the end they pad"
  dict for {kind count} $hold {
    puts $report [format "  %-15s %6d" $kind $count]
  }
  puts $report [format "RVT %d, LVT %d, SLVT %d (%.1f%%)" [dict get $vt R] [dict get $vt L] [dict get $vt SL] \
    [expr {100.0 * [dict get $vt SL] / max($cells, 1)}]]
  close $report
}

# Follow a hold buffer chain to the end it pads
# The chain may pass repair buffers and inverters on its way.
proc hold_end {inst} {
  set seen 0
  set last $inst
  while {$seen < 100} {
    incr seen
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return registers
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return "SRAM inputs"
      }
      if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        set next $load
      }
    }
    if {$next eq ""} break
    if {[string match hold* [$next getName]]} {
      set last $next
    }
    set inst $next
  }
  set inst $last
  # Walk back to the chain's start
  set input_net [[$inst findITerm A] getNet]
  while {$input_net ne "NULL"} {
    if {[llength [$input_net getBTerms]] > 0} {
      return "input ports"
    }
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(hold|input)} [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input_net [[$driver findITerm A] getNet]
  }
  return registers
}

# Report a stage's timing at both corners
proc report_stage_timing {reports stage} {
  report_worst_slack -max -digits 1 > $reports/${stage}_slack.txt
  report_tns -digits 1 >> $reports/${stage}_slack.txt
  report_worst_slack -min -digits 1 >> $reports/${stage}_slack.txt
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/${stage}_slack.txt
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $reports/${stage}_slack.txt
  }
  report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reports/${stage}_paths.txt
}

# Extract the routed wires and read them at both corners
# The kit has one extraction model, which serves both corners.
proc extract_routes {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Note each cell's master and place
proc note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Route again every net of a new, moved or resized cell
# Call it after global_route -start_incremental and the edits.
proc route_changed {cells_before} {
  set changed 0
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route eco: $changed cells changed, [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT_DIR)/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
