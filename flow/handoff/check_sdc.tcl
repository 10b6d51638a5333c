# Hand-off constraints read-back

# Read the cells and the netlist
foreach library $env(LIBS) {
  read_liberty $library
}
read_verilog $env(NETLIST)
if {![link_design $env(LEVEL)]} {
  puts "view: ERROR $env(LEVEL) does not link"
  exit 2
}

# Read the constraints alone
# Every message between the two marks counts against the file.
puts "sdc: start"
read_sdc $env(VIEW)
puts "sdc: end"
puts "clocks [llength [all_clocks]]"
puts "view: done"
