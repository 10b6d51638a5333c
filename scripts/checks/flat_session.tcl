# Flat timing session

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
set top $env(FLAT_TOP)
set partition $env(FLAT_PARTITION)
set instances $env(FLAT_INSTANCES)
set clock_name $env(FLAT_CLOCK)
puts "flat: $mode mode at $corner, $top with $partition as [join $instances {, }]"
file mkdir $out
file delete $out/done.txt

# Stop at the first missing input
# A session that can't read an input must not leave figures behind.
proc need {path what} {
  if {![file readable $path]} {
    puts "flat: ERROR $what $path is missing"
    exit 2
  }
}
foreach {variable what} {FLAT_TOP_NETLIST "top netlist" FLAT_PARTITION_NETLIST "partition netlist" \
  FLAT_PARTITION_SPEF "partition parasitics" FLAT_SDC "top constraints"} {
  need $env($variable) $what
}
if {$env(FLAT_TOP_SPEF) ne "none"} {
  need $env(FLAT_TOP_SPEF) "top parasitics"
}

# Read the cells of this corner
set lib_dir $env(FLAT_LIB_DIR)
foreach vt {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {[string match *FAKE* $library]} continue
    read_liberty $library
  }
}
set standard_libraries {}
foreach library [get_libs *] {
  lappend standard_libraries [get_full_name $library]
}
foreach library $env(FLAT_MACRO_LIBS) {
  set library [string map [list CORNER $corner corner [string tolower $corner]] $library]
  need $library "macro view"
  read_liberty $library
}

# List the macro cells
# Read without a layout, a macro's Liberty cell doesn't say that it is one.
set macro_cells {}
foreach library [get_libs *] {
  if {[lsearch -exact $standard_libraries [get_full_name $library]] < 0} {
    foreach lib_cell [get_lib_cells [get_full_name $library]/*] {
      lappend macro_cells [get_property $lib_cell name]
    }
  }
}
puts "flat: macro cells [join [lsort $macro_cells] {, }]"

# Link both levels
# No view of the partition is read, so every instance of it links to its netlist.
puts "flat: reading the netlists"
read_verilog $env(FLAT_PARTITION_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
if {![link_design $top]} {
  puts "flat: ERROR $top does not link"
  exit 2
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition || [llength [get_cells -quiet $instance/*]] == 0} {
    puts "flat: ERROR $instance is not an instance of the $partition netlist"
    exit 2
  }
}

# Find leaf cells without a timing view
set unlinked {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_count
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
puts "flat: $leaf_count leaf cells"
if {[llength $unlinked] > 0} {
  puts "flat: ERROR [llength $unlinked] cells have no timing view: [lrange $unlinked 0 4]"
  exit 2
}

# Read the parasitics of both levels
if {$env(FLAT_TOP_SPEF) ne "none"} {
  puts "flat: reading $env(FLAT_TOP_SPEF)"
  read_spef $env(FLAT_TOP_SPEF)
} else {
  puts "flat: no top parasitics, so the top's wires are ideal"
}
foreach instance $instances {
  puts "flat: reading $env(FLAT_PARTITION_SPEF) for $instance"
  read_spef -path $instance $env(FLAT_PARTITION_SPEF)
}

# Count the drivers of loaded nets that have no parasitics
# Outputs that drive nothing, such as unused carry outputs, need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
puts "flat: [llength $unannotated] loaded nets without parasitics"
set channel [open $out/unannotated.txt w]
puts $channel [join $unannotated \n]
close $channel

# Read the top's constraints on the built trees
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Set the derates
# The same as each level's sign-off: 5% on cells and nets, 10% on the
# macros that have only a typical view.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells -quiet $env(FLAT_TYPICAL_ONLY)]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
  set_timing_derate -early 1.10 -cell_check $typical_only
  set_timing_derate -late 1.10 -cell_check $typical_only
}

# Report the slack
puts "flat: timing"
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "leaf_cells $leaf_count"
puts $summary "unannotated_drivers [llength $unannotated]"
puts $summary "top_parasitics [expr {$env(FLAT_TOP_SPEF) ne "none"}]"
foreach {side min_max} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  puts $summary "${side}_wns_ps [format %.2f $worst]"
  puts $summary "${side}_tns_ps [format %.2f $total]"
  puts "flat: $side WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
}
set endpoints [llength [sta::endpoints]]
puts $summary "endpoints $endpoints"
close $summary
with_output_to_variable unclocked {check_setup -unconstrained_endpoints}
set channel [open $out/unconstrained.txt w]
puts $channel $unclocked
close $channel

with_output_to_variable worst_max {report_checks -path_delay max -format full_clock_expanded -digits 1}
with_output_to_variable worst_min {report_checks -path_delay min -format full_clock_expanded -digits 1}
set report [open $out/worst_paths.txt w]
puts $report $worst_max
puts $report $worst_min
close $report

# Record the clock arrival at every register
# The SRAM clock pins are taken from the tree ahead of the registers, to ease
# the SRAM inputs' hold, so they go to a table of their own. Clock gates drive
# the tree and are left out.
if {[llength [get_clocks -quiet $clock_name]] == 1} {
  puts "flat: clock arrivals of $clock_name"
  set channel [open $out/clock_pins.tsv w]
  set macro_channel [open $out/macro_clock_pins.tsv w]
  puts $channel "level\tpin\tearly_ps\tlate_ps"
  puts $macro_channel "level\tpin\tearly_ps\tlate_ps"
  foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} continue
    set name [get_full_name $pin]
    set level top
    foreach instance $instances {
      if {[string first $instance/ $name] == 0} {
        set level $instance
      }
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[lsearch -exact $macro_cells $reference] >= 0} {
      puts $macro_channel "$level\t$name\t$early\t$late"
    } else {
      puts $channel "$level\t$name\t$early\t$late"
    }
  }
  close $channel
  close $macro_channel
}

# Record what the top leaves at the partition pins
# An input is measured at the cell inputs behind the pin, and an output at
# the cell output ahead of it, so the partition's own wire to the pin counts
# against the top.
puts "flat: arrival and required times at the partition pins"
set boundary {}
set channel [open $out/partition_pins.tsv w]
puts $channel "instance\tport\tdirection\tleaf\tmax_arrival_ps\tmin_arrival_ps\tmax_required_ps\tmin_required_ps"
foreach instance $instances {
  foreach pin [get_pins -quiet $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    set want [expr {$direction eq "input" ? "input" : "output"}]
    set leaves {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [string first $instance/ [get_full_name $other]] == 0 \
        && [get_property $other direction] eq $want} {
        lappend leaves $other
      }
    }
    $connected finish
    foreach leaf $leaves {
      if {![sta::is_clock $leaf]} {
        lappend boundary $leaf
      }
      get_property $leaf slack_max
      get_property $leaf slack_min
      set vertex [lindex [$leaf vertices] 0]
      set times {}
      foreach min_max {max min} {
        set path [sta::vertex_worst_slack_path $vertex $min_max]
        if {$path eq "NULL" || $path eq "" || [$path tag] eq ""} {
          lappend times {} {}
        } else {
          lappend times [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]]
        }
      }
      lassign $times max_arrival max_required min_arrival min_required
      puts $channel "$instance\t$port\t$direction\t[get_full_name $leaf]\t$max_arrival\t$min_arrival\t$max_required\t$min_required"
    }
  }
}
close $channel

# Report the worst paths across the partition boundary
file delete $out/boundary_paths.txt
foreach {side min_max} {setup max hold min} {
  set report [open $out/boundary_paths.txt a]
  puts $report "== $side, worst paths through the partition pins"
  close $report
  report_checks -path_delay $min_max -through $boundary -group_path_count 20 -format end -digits 1 >> $out/boundary_paths.txt
  report_checks -path_delay $min_max -through $boundary -format full_clock_expanded -digits 1 >> $out/boundary_paths.txt
}

# Write the full timing report
# The checks read none of it, since it serves the hand-off.
puts "flat: full timing report"
set report_file $out/timing_report.txt
set channel [open $report_file w]
puts $channel "Flat timing of $top with $partition as [join $instances {, }], $mode mode at $corner"
puts $channel "top netlist $env(FLAT_TOP_NETLIST)"
puts $channel "top parasitics $env(FLAT_TOP_SPEF)"
puts $channel "partition netlist $env(FLAT_PARTITION_NETLIST)"
puts $channel "partition parasitics $env(FLAT_PARTITION_SPEF)"
puts $channel "constraints $env(FLAT_SDC)"
puts $channel "leaf cells $leaf_count, timed endpoints $endpoints"
puts $channel ""
close $channel
report_clock_properties >> $report_file
foreach {side min_max} {setup max hold min} {
  set channel [open $report_file a]
  puts $channel "\n== $side, worst and total negative slack"
  close $channel
  report_worst_slack -$min_max -digits 1 >> $report_file
  report_tns -$min_max -digits 1 >> $report_file
  set channel [open $report_file a]
  puts $channel "\n== $side, worst 100 endpoints of each path group"
  close $channel
  report_checks -path_delay $min_max -group_path_count 100 -format end -digits 1 >> $report_file
  set channel [open $report_file a]
  puts $channel "\n== $side, worst 10 paths of each path group"
  close $channel
  report_checks -path_delay $min_max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
}
set channel [open $report_file a]
puts $channel "\n== slew, capacitance, fanout and pulse width violators"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -min_period -violators -digits 1 >> $report_file

# Mark the session complete
set channel [open $out/done.txt w]
puts $channel "complete"
close $channel
puts "flat: $mode at $corner done"
