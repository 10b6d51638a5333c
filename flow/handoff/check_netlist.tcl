# Hand-off netlist ports

# Link the netlist alone
# Cells without a view become black boxes, which keep their pin names.
read_verilog $env(NETLIST)
if {![link_design $env(LEVEL)]} {
  puts "view: ERROR $env(LEVEL) does not link"
  exit 2
}

# List the top-level ports
foreach port [get_ports *] {
  puts "port [get_full_name $port] [get_property $port direction]"
}

# List the pins of the first instance of each block
foreach block $env(BLOCKS) {
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {[llength $instances] == 0} continue
  set instance [lindex $instances 0]
  set prefix "[get_full_name $instance]/"
  foreach pin [get_pins -quiet $prefix*] {
    puts "block $block [string range [get_full_name $pin] [string length $prefix] end]"
  }
}
puts "view: done"
