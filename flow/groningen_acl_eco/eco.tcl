# Top functional ECO on the routed database

source [file join [file dirname [info script]] ../groningen_acl/load.tcl]
source $project/flow/acl_port/count.tcl
source $project/flow/groningen_acl/route_layers.tcl
set out $env(OUT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $env(DONT_USE_CELLS)
source $env(PATCH)

# Time the routed clock trees as the release's repair did
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(DERATE_SDC)
source $project/flow/groningen_acl/scan_scope.tcl
set_propagated_clock [all_clocks]
count_cells $out/eco_cells_before.txt "release database"

# Note every net's pins, to find the nets to route again
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "port:[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc location {inst} {
  return [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
}

# Follow buffers and inverter pairs from a net to every copy of its signal
# Layout repeats long nets with buffers and with pairs of inverters, so the
# copy nearest a new gate may lie behind either.
proc signal_copies {net} {
  set copies [list [list $net 0]]
  set seen [dict create [$net getName] 0]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip $inverted
      } elseif {[regexp {^INV} $master]} {
        set flip [expr {!$inverted}]
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
      dict set seen [$output getName] $flip
      lappend copies [list $output $flip]
      lappend queue [list $output $flip]
    }
  }
  return $copies
}

# Pick the copy whose driver lies nearest a point
# Where the nearest copy of the right polarity lies over 20 um further than
# an inverted one, a new inverter beside the inverted copy gives the signal,
# so a long repeated net is not cut short to its start.
proc nearest_copy {net point} {
  global block new_cells eco_inverters
  lassign $point x y
  set best [dict create 0 [list $net inf] 1 [list "" inf]]
  foreach entry [signal_copies $net] {
    lassign $entry copy inverted
    set driver ""
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set distance 1e9
    } else {
      lassign [location $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    if {$distance < [lindex [dict get $best $inverted] 1]} {
      dict set best $inverted [list $copy $distance]
    }
  }
  lassign [dict get $best 0] straight straight_distance
  lassign [dict get $best 1] inverted inverted_distance
  if {$inverted eq "" || $straight_distance <= $inverted_distance + 20.0} {
    return $straight
  }
  set key [$inverted getName]
  if {![dict exists $eco_inverters $key]} {
    set index [dict size $eco_inverters]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] eco_inverter_$index]
    set output [odb::dbNet_create $block eco_inverter_net_$index]
    [$inst findITerm A] connect $inverted
    [$inst findITerm Y] connect $output
    set driver ""
    foreach iterm [$inverted getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    dict set eco_inverters $key $output
  }
  return [dict get $eco_inverters $key]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the routed database"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: instance $name has no pin $pin"
  }
  return $iterm
}

# Place each new gate at the mean of the endpoints it feeds
set endpoint_of [dict create]
foreach entry $eco_endpoints {
  lassign $entry point source
  set endpoint_inst [find_inst [file dirname $point]]
  dict set endpoint_of $point [location $endpoint_inst]
}
set targets [dict create]
proc add_target {source point} {
  global targets eco_cell_of_net eco_cell_inputs
  if {[lindex $source 0] ne "new"} return
  set cell [dict get $eco_cell_of_net [lindex $source 1]]
  dict lappend targets $cell $point
  foreach input [dict get $eco_cell_inputs $cell] {
    add_target $input $point
  }
}
set eco_cell_of_net [dict create]
set eco_cell_inputs [dict create]
foreach cell $eco_cells {
  lassign $cell name master original inputs outputs
  dict for {pin net} $outputs {
    dict set eco_cell_of_net $net $name
  }
  dict set eco_cell_inputs $name [dict values $inputs]
}
foreach entry $eco_endpoints {
  lassign $entry point source
  add_target $source [dict get $endpoint_of $point]
}
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Resolve a source of the patch to a net of the database
proc source_net {source point} {
  global block new_nets
  switch [lindex $source 0] {
    register -
    old {
      set net [[find_iterm [lindex $source 1] [lindex $source 2]] getNet]
      if {$net eq "NULL"} {
        error "eco: [lindex $source 1]/[lindex $source 2] drives no net"
      }
      return [nearest_copy $net $point]
    }
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $source 1]"
      }
      return [nearest_copy [$bterm getNet] $point]
    }
    new {
      return [dict get $new_nets [lindex $source 1]]
    }
    default {
      error "eco: source $source is not handled"
    }
  }
}

# Edit the netlist
set pins_before [net_pins]
set cells_before [note_cells]
global_route -start_incremental
set new_nets [dict create]
set new_cells {}
set eco_inverters [dict create]
foreach cell $eco_cells {
  lassign $cell name master original inputs outputs
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  lappend new_cells $inst
  dict for {pin net_name} $outputs {
    set net [odb::dbNet_create $block $net_name]
    dict set new_nets $net_name $net
    [$inst findITerm $pin] connect $net
  }
  set point [mean_point [dict get $targets $name]]
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
foreach cell $eco_cells {
  lassign $cell name master original inputs outputs
  set inst [$block findInst $name]
  set point [mean_point [dict get $targets $name]]
  dict for {pin source} $inputs {
    [$inst findITerm $pin] connect [source_net $source $point]
  }
}
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry point source
  set iterm [find_iterm [file dirname $point] [file tail $point]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $iterm disconnect
  }
  $iterm connect [source_net $source [dict get $endpoint_of $point]]
}
global_connect
puts "eco: [llength $eco_cells] cells of the patch and [dict size $eco_inverters] inverters added, [llength $eco_endpoints] endpoints reconnected"

# Sweep the gates that drive nothing now
# Only the cones that the patch cut loose are walked, so cells the release
# left unloaded on purpose stay.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set removed 0
set swept {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[catch {$net getName}] || ![unloaded $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "eco: sweeping [$driver getName] ([[$driver getMaster] getName])"
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  incr removed
  lappend queue {*}$inputs
}
puts "eco: $removed cells swept"

# Write the swept cells for the frozen comparison
set report [open $out/frozen.toml w]
puts $report "# Start cells that the ECO removed"
puts $report "# Generated by flow/groningen_acl_eco/eco.tcl; signoff/groningen_acl_eco.frozen.toml is a copy."
puts $report "\[frozen\]"
puts $report "except = \["
foreach name [lsort $swept] {
  puts $report "  \"$name\","
}
puts $report "\]"
close $report

# List and log the start cells that a step moved
proc moved_start_cells {cells_before step} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  puts "eco: [llength $moved] start cells moved after $step [lrange $moved 0 9]"
  return $moved
}

# Put start cells that the repair moved back in their places
# The repair shifted two inverters that drive a freed net by a site, though
# they were held; the legalizer then moves the new cells around them.
proc restore_start_cells {cells_before moved} {
  set block [ord::get_db_block]
  foreach name $moved {
    set inst [$block findInst $name]
    $inst setLocation {*}[lindex [dict get $cells_before $name] 1]
  }
}

# Legalize the new cells alone
# Every start cell is locked, so only the new cells move, into free sites
# next to where they were put.
proc place_new {cells_before} {
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
}
place_new $cells_before

# Hold every start cell, and every start net but those given
proc hold_start {cells_before pins_before free_nets} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [lsearch -exact $free_nets $name] < 0 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_start {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Route again every net whose pins changed, and the nets of new cells
proc route_patch {cells_before pins_before report_name} {
  set block [ord::get_db_block]
  set reroute {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend reroute $name
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend reroute [$net getName]
      }
    }
  }
  set reroute [lsort -unique $reroute]
  foreach name $reroute {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set report [open $report_name w]
  puts $report [join $reroute \n]
  close $report
  puts "eco: [llength $reroute] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  return $reroute
}

# Start nets that the patch gave new pins
proc loaded_nets {pins_before} {
  set nets {}
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins} {
      lappend nets $name
    }
  }
  return $nets
}

# Buffer the new nets' fan-out
# The clear of the north station reaches every data register of the bus, so
# it needs a tree. Every start cell is held for the repair, and every start
# net but those that the patch gave new loads, since the repair would
# otherwise resize and buffer the release's nets on estimates.
set held [hold_start $cells_before $pins_before [loaded_nets $pins_before]]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
restore_start_cells $cells_before [moved_start_cells $cells_before "buffering"]
release_start $held
place_new $cells_before
moved_start_cells $cells_before "placing the buffers"
count_cells $out/eco_cells_placed.txt "after the patch, placed"
set rerouted [route_patch $cells_before $pins_before $out/eco_nets.txt]
moved_start_cells $cells_before "routing"

# Put the patch's loads on failing release nets behind a buffer
# The patch reads the decoders' opcode decode and register select, whose nets
# lie on the descriptor edge registers' paths, and the repair below may not
# resize the release's cells. On t23 the new loads took the link 3 edge
# registers to -68.8 ps. Each start net that the patch loaded and that a
# failing path passes drives the patch's own gates among its new loads
# through one buffer beside the net's driver, so the release's path keeps
# about its old load and the long wire to the patch hangs on the buffer.
proc isolate_patch_loads {cells_before pins_before} {
  set loaded [dict create]
  foreach name [loaded_nets $pins_before] {
    dict set loaded $name 1
  }
  set failing [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && [dict exists $loaded [$db_net getName]]} {
        dict set failing [$db_net getName] $net
      }
    }
  }
  dict for {name net} $failing {
    set old_pins [dict get $pins_before $name]
    set new_loads {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [get_property $pin direction] ne "input"} continue
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $cells_before $inst_name]} continue
      if {[lsearch -exact $old_pins "$inst_name/[[$iterm getMTerm] getName]"] < 0} {
        lappend new_loads $pin
      }
    }
    if {[llength $new_loads] == 0} continue
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    set location [lmap value [[$driver getInst] getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $new_loads -location $location \
      -buffer_name eco_isolate -net_name eco_isolate
    puts "eco: [llength $new_loads] new loads of $name put behind a buffer"
  }
  return [dict size $failing]
}

# Repair setup where the patch loaded the release's nets
# The ID's new gates read the decoders' register select, whose buffered
# nets already drive some 40 loads each and lie on the descriptor edge
# registers' paths. Those nets, and the new ones, are freed for the repair
# on extracted wires; every other start cell and net stays held.
extract_routes $out/eco_routed.spef
set free [loaded_nets $pins_before]
set cells_round [note_cells]
set pins_round [net_pins]
global_route -start_incremental
set held [hold_start $cells_before $pins_before $free]
isolate_patch_loads $cells_before $pins_before
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN) -hold_margin $env(HOLD_SLACK_MARGIN)
restore_start_cells $cells_before [moved_start_cells $cells_before "setup repair"]
release_start $held
place_new $cells_before
moved_start_cells $cells_before "placing the repair"
set rerouted [lsort -unique [concat $rerouted [route_patch $cells_round $pins_round $out/eco_nets_repair.txt]]]
set report [open $out/eco_nets.txt w]
puts $report [join $rerouted \n]
close $report
puts "eco: [llength $rerouted] nets routed again in all"

# Save the layout before extraction, which drops the router's patches
write_db $env(OUT_DB)

# Report the patched layout
extract_routes $out/eco_after.spef
read_spef $out/eco_after.spef
report_worst_slack -max -digits 1 > $out/eco_timing.txt
report_tns -digits 1 >> $out/eco_timing.txt
report_worst_slack -min -digits 1 >> $out/eco_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $out/eco_timing.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $out/eco_timing.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $out/eco_timing.txt
report_checks -path_delay max -digits 1 >> $out/eco_timing.txt
count_cells $out/eco_cells.txt "after the ECO"
