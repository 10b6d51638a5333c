# acl_port clock tree setup

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs leaves of their own, which come later
# than the registers that drive them and multiply the hold buffers at their
# inputs. They are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# Remove the hold buffers of the placement
# Placement repairs hold against ideal clocks, with the SRAMs and their
# drivers clocked alike; with the SRAMs ahead on the tree most of those
# buffers are not needed, and repair after the tree puts back the rest.
set placement_hold {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend placement_hold [$inst getName]
  }
}
if {[llength $placement_hold] > 0} {
  remove_buffers [get_cells $placement_hold]
}
puts "cts: [llength $placement_hold] hold buffers of the placement removed"
