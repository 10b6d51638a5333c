# Hand-off timing view read-back

read_liberty $env(VIEW)
set library [get_name [lindex [get_libs *] 0]]
puts "library $library"
set cell [get_lib_cells -quiet $library/$env(CELL)]
if {[llength $cell] == 0} {
  puts "view: ERROR no cell $env(CELL) in $library"
  exit 2
}

# List the pins, bits for buses
foreach pin [get_lib_pins $library/$env(CELL)/*] {
  if {[$pin is_bus]} continue
  puts "pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
}

# Give the operating conditions of the view, then of the kit's cells
proc conditions {name} {
  set conditions [[lindex [get_libs $name] 0] default_operating_conditions]
  if {$conditions eq "NULL"} {
    return none
  }
  return "[$conditions voltage] [$conditions temperature]"
}
puts "conditions [conditions $library]"
read_liberty $env(KIT_LIB)
foreach other [get_libs *] {
  if {[get_name $other] ne $library} {
    puts "kit [get_name $other] [conditions [get_name $other]]"
  }
}

# Wrap one instance of the cell
# Each pin gets its own wrapper port, and a bus is joined in the order of
# its bits, so no range of the view is taken for granted.
set ports {}
set connections {}
foreach pin [get_lib_pins $library/$env(CELL)/*] {
  if {[$pin is_bus_bit]} continue
  set members {}
  if {[$pin is_bus]} {
    set iterator [$pin member_iterator]
    while {[$iterator has_next]} {
      lappend members [$iterator next]
    }
    $iterator finish
  } else {
    set members [list $pin]
  }
  set wires {}
  foreach member $members {
    set wire "w[llength $ports]"
    lappend ports [list $wire [get_property $member direction] [get_name $member]]
    lappend wires $wire
  }
  lappend connections ".[get_name $pin]({[join $wires {, }]})"
}
set wrapper [file join $env(WORK_DIR) wrapper.v]
set stream [open $wrapper w]
puts $stream "module handoff_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port wire direction
  puts $stream "  [expr {$direction eq "output" ? "output" : "input"}] $wire;"
}
puts $stream "  $env(CELL) u_view ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
if {![link_design handoff_wrapper]} {
  puts "view: ERROR the wrapper of $env(CELL) does not link"
  exit 2
}

# Time every output from each input clock
# Fixed clock slew and output load, so that views of other corners compare.
set names [dict create]
foreach port $ports {
  lassign $port wire direction name
  dict set names $wire $name
}
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]
set clocks {}
foreach port $ports {
  lassign $port wire direction name
  set pin [get_lib_pins $library/$env(CELL)/$name]
  if {$direction eq "input" && [get_property $pin is_clock]} {
    create_clock -name $name -period 10000 [get_ports $wire]
    lappend clocks $name
  }
}
foreach clock $clocks {
  set ends [find_timing_paths -unconstrained -path_delay max -from [get_clocks $clock] \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set wire [get_full_name [get_property $end endpoint]]
    if {![dict exists $names $wire]} continue
    puts "arrival $clock [dict get $names $wire] [format %.3f [expr {[$end data_arrival_time] * 1e12}]]"
  }
}
puts "view: done"
