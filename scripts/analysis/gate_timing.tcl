# Timing of the partition's SRAM clock gates at one corner
#
# For each of the 60 SRAM clock gates: the setup slack at its enable pin,
# with the enable's start point, and, at the same corner, the worst hold
# slack at the data, address and enable pins of the SRAM that it clocks.
# Reads the routed partition as flow/acl_port/load.tcl does (DESIGN_DB, SDC,
# SPEF, CORNER, PLATFORM_DIR), and writes OUT. Stops with an error if a gate
# or its SRAM is missing or a slack cannot be read.

source [file dirname [info script]]/../../flow/acl_port/load.tcl

set out [open $env(OUT) w]
puts $out "SRAM clock gates at the $env(CORNER) corner (ps, um): gate, enable setup slack, enable start point, worst hold slack at its SRAM's inputs, distance from the gate's centre to the SRAM clock pin"
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set far 0
set gates 0
set worst_setup 1e9
set worst_hold 1e9
foreach inst [get_cells -hierarchical *u_icg] {
  set name [get_full_name $inst]
  if {![regexp {(gen_way\[[0-9]+\]\.u_table_gate|u_bank\.u_attribute_gate|u_bank\.u_read_gate|u_bank\.u_write_gate)\.u_icg$} $name]} continue
  incr gates
  set ena [get_pins $name/ENA]
  if {[llength $ena] != 1} { error "gate_timing: $name has no ENA pin" }
  set path [find_timing_paths -to $ena -path_delay max -group_path_count 1]
  if {[llength $path] != 1} { error "gate_timing: no setup path to $name/ENA" }
  set setup [expr {[get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  # The SRAM is the load of the gate's output, through no buffer
  set gclk [get_nets -of_objects [get_pins $name/GCLK]]
  set loads {}
  foreach pin [get_pins -of_objects $gclk] {
    if {[get_property $pin direction] eq "input"} { lappend loads [get_property $pin full_name] }
  }
  if {[llength $loads] < 1} { error "gate_timing: $name drives no pin" }
  set hold 1e9
  set gate_box [[$block findInst $name] getBBox]
  set gx [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0}]
  set gy [expr {([$gate_box yMin] + [$gate_box yMax]) / 2.0}]
  set distance 0
  foreach load $loads {
    regexp {^(.*)/([^/]*)$} $load -> macro_name pin_name
    set iterm [[$block findInst $macro_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "gate_timing: no pin $load in the layout" }
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set distance [expr {max($distance, (abs($px - $gx) + abs($py - $gy)) / $dbu)}]
    set macro [get_cells -of_objects [get_pins $load]]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![regexp {clk$} [get_property $pin name]]} { lappend inputs $pin }
    }
    set held [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
    if {[llength $held] != 1} { error "gate_timing: no hold path to the inputs of [get_full_name $macro]" }
    set hold [expr {min($hold, [get_property $held slack])}]
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set far [expr {max($far, $distance)}]
  puts $out [format "%-60s %7.1f  %-50s %7.1f %6.1f" $name $setup $start $hold $distance]
}
if {$gates != 60} { error "gate_timing: $gates SRAM clock gates found, 60 expected" }
puts $out [format "worst enable setup %.1f ps, worst SRAM input hold %.1f ps, farthest gate %.1f um from its pin, %d gates" $worst_setup $worst_hold $far $gates]
close $out
