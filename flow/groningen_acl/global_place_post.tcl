# After global placement

# Stitch the top's scan chains
source $::env(PROJECT_DIR)/flow/scan/scan_stitch.tcl

# Buffer the data and reset inputs that port buffering left bare
# The flow's port buffering skipped a few link inputs whose net meets two pins
# of one cell, and core_rst_n, whose only load is the gate that joins it with
# the PLL's lock; sign-off wants a buffer at every port that switches. Clock
# and test ports are left as they are.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [regexp {clk|test_mode|scan_en} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_cell [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && [string match BUF* $first_cell]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name "port_buffer_$added" -net_name "port_buffer_net_$added" -location $location
  incr added
}
puts "port buffers: $added input ports buffered"
