# Top IR drop with the partitions fed over their pins

set out $env(IR_OUT)
set volts $env(IR_VOLTS)
file mkdir $out
file delete $out/done.txt

# Stop at the first missing input
proc need {path what} {
  if {![file readable $path]} {
    puts "top-ir: ERROR $what $path is missing"
    exit 2
  }
}
need $env(IR_DB) "layout"
need $env(IR_POWERS) "instance powers"

# Read the typical cells and views
set lib_dir $env(IR_LIB_DIR)
foreach vt {RVT LVT SLVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    if {[string match *FAKE* $library]} continue
    read_liberty $library
  }
}
foreach library $env(IR_MACRO_LIBS) {
  need $library "macro view"
  read_liberty $library
}
read_db $env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give M8 and M9 the M7 sheet resistance
# The platform leaves them without one, and M7 has the highest of the top
# metals, so the drop is not understated.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7_ohms
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts "top-ir: [$layer getName] [format %.3f [$layer getResistance]] ohm"
  }
}

# Set every instance's power
set channel [open $env(IR_POWERS)]
set count 0
set total 0.0
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name watts
  if {[$block findInst $name] eq "NULL"} {
    puts "top-ir: ERROR instance $name is not in the layout"
    exit 2
  }
  set_pdnsim_inst_power -inst $name -power $watts
  incr count
  set total [expr {$total + $watts}]
}
close $channel
puts "top-ir: $count instances, [format %.1f [expr {$total * 1000}]] mW"

# Analyze each rail from its bumps
foreach net_name $env(IR_NETS) {
  need $out/$net_name.vsrc "source file"
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage $volts
    }
    if {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
  }
  puts "top-ir: analyzing $net_name"
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv
}

# Mark the run complete
set channel [open $out/done.txt w]
puts $channel "done"
close $channel
