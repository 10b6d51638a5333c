# acl_port timing repair on extracted wires

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] count.tcl]
set out $env(OUT_DIR)
set block [ord::get_db_block]
set_dont_use $env(DONT_USE_CELLS)

# Extract the routed wires and read the constraints on them
# The estimates of the earlier stages put more load on the clock tree than
# extraction finds, so hold repair there pads some paths too much and others
# too little; port delays also count from the mean clock arrival, measured
# here on the extracted tree.
extract_routes $out/route_eco_before.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(DERATE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $out/route_eco.txt
report_tns -digits 1 >> $out/route_eco.txt
report_worst_slack -min -digits 1 >> $out/route_eco.txt

# Give every output port a strong buffer and keep it from later sizing
# The placement repair sizes port buffers for slack and area together and can
# leave a weak one at a pin, which slows the top's long wires from the pins
# and takes the top's share of the res_data budget. The buffers are set on
# the routed layout: set ahead of the placement repair, they moved the
# placement and the clock tree's branches, and the SRAM gates' long feeds
# then missed setup.
proc keep_port_drivers {port_driver} {
  set master [[ord::get_db] findMaster $port_driver]
  if {$master eq "NULL"} {
    error "route eco: no cell $port_driver"
  }
  set swapped 0
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      error "route eco: output [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match HB* $cell] || [regexp {^BUFx[23]_} $cell]} {
      $inst swapMaster $master
      incr swapped
    } elseif {![string match BUF* $cell]} {
      error "route eco: output [$bterm getName] is driven by $cell, not by a port buffer"
    }
    $inst setDoNotTouch 1
    incr kept
  }
  puts "route eco: $swapped output buffers set to $port_driver, $kept kept from sizing"
}

# Repair on extracted wires and route the changed nets
# Rerouting the changed nets moves their timing a little, and hold repair
# can take setup slack from paths that it resizes, so the repair runs twice.
proc repair_round {round} {
  set out $::env(OUT_DIR)
  if {$round > 1} {
    extract_routes $out/route_eco_round$round.spef
  }

  # Note each cell's master and place
  set cells_before [note_cells]
  if {$round == 1} {
    keep_port_drivers BUFx4_ASAP7_75t_R
  }

  # Repair slew and load, then setup and hold
  # Routed wires can be longer than their estimates, and the repairs below
  # add cells, so slew and load are repaired on the extracted wires as well.
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement

  # Route the nets of new, moved and resized cells again
  puts "route eco: round $round"
  route_changed $cells_before
}

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
repair_round 1
repair_round 2

# Save the layout before extraction, which drops the router's patches
write_db $env(OUT_DB)

# Report the repaired layout
extract_routes $out/route_eco_after.spef
report_worst_slack -max -digits 1 >> $out/route_eco.txt
report_tns -digits 1 >> $out/route_eco.txt
report_worst_slack -min -digits 1 >> $out/route_eco.txt
report_check_types -max_slew -max_capacitance -violators >> $out/route_eco.txt
count_cells $out/route_eco_cells.txt "after repair on extracted wires"
