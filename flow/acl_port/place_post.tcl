# acl_port scan stitch and output buffers

# Stitch the scan chains by location
source $::env(PROJECT_DIR)/flow/scan/scan_stitch.tcl

# Put a buffer on every output that a logic cell drives
# Port buffers are placed before the chains exist, when the scan outputs
# are still tied, so the gates that the stitch puts at them get theirs here.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set location {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
    -buffer_name output_buffer -net_name output_buffer
  incr buffered
}
puts "scan: $buffered outputs driven by logic got a buffer"
