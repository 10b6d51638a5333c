# acl_port pins

# Stack the pins on the east edge around mid-height
# The partition is built in R0 with its spine-side edge east. Descriptor pins
# lie north of the clock and result pins south of it, on every fourth M4 track.
set block [ord::get_db_block]
set die [$block getDieArea]
set east [ord::dbu_to_microns [$die xMax]]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set pitch 0.192

set order {}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend order "scan_in\[$bit\]"
}
lappend order desc_ready desc_valid
for {set bit 127} {$bit >= 0} {incr bit -1} {
  lappend order "desc_data\[$bit\]"
}
lappend order rst clk scan_en res_ready res_valid
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend order "res_data\[$bit\]"
}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend order "scan_out\[$bit\]"
}

# Centre the clock pin
set clock_index [lsearch -exact $order clk]
set y [expr {$middle + $clock_index * $pitch}]
foreach name $order {
  place_pin -pin_name $name -layer M4 -location [list $east $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts "pins: [llength $order] on the east edge, [format %.1f [expr {[llength $order] * $pitch}]] um around y = $middle"
