# acl_port clock tree setup

# Take the SRAM clock gates off the clock net
# Each SRAM clock pin is driven by a clock gate of its own, which passes the
# clock only in the cycles the pin's port is accessed. The tree builder
# would give each gate a leaf of its own, which comes later than the
# registers that drive the SRAM and multiplies the hold buffers at its
# inputs, so the gates are taken off the clock net here and hung on the
# register tree once it is built. Each gate moves beside its SRAM clock pin,
# the only load of its output, and gets the drive of the buffer that stood
# there before the pins were gated.
set ::sram_gate_cell ICGx5_ASAP7_75t_SL
set ::sram_gates {}
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::sram_gate_cell]
if {$gate_master eq "NULL"} {
  error "cts: no cell $::sram_gate_cell"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk rclk wclk}} continue
    set gated [$iterm getNet]
    set driver [$gated getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/$pin_name is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set loads 0
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    if {$loads != 1} {
      error "cts: the clock gate [$gate getName] drives $loads pins, not one SRAM clock pin"
    }
    set clock_input [$gate findITerm CLK]
    set root [[$clock_input getNet] getName]
    lappend ::sram_gates [list [$gate getName] $root [$inst getName] $pin_name]

    # Put the gate beside the pin, with the buffer's drive
    $gate swapMaster $gate_master
    set box [$iterm getBBox]
    $gate setLocation [expr {[$box xMin] - [$gate_master getWidth]}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    $clock_input disconnect
  }
}
detailed_placement
puts "cts: [llength $::sram_gates] SRAM clock gates taken off the clock net and placed beside their pins"

# Remove the hold buffers of the placement
# Placement repairs hold against ideal clocks, with the SRAMs and their
# drivers clocked alike; with the SRAMs ahead on the tree most of those
# buffers are not needed, and repair after the tree puts back the rest.
set placement_hold {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend placement_hold [$inst getName]
  }
}
if {[llength $placement_hold] > 0} {
  remove_buffers [get_cells $placement_hold]
}
puts "cts: [llength $placement_hold] hold buffers of the placement removed"
