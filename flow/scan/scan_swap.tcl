# Scan flop swap

# Read a setting from the environment
proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SCAN_ENABLE_PORT: input port that drives the SE pin of every scan flop
set enable_port [scan_setting SCAN_ENABLE_PORT scan_en]
# SCAN_EXCLUDE: instance name patterns that stay plain flops
set exclude [scan_setting SCAN_EXCLUDE {}]
# SCAN_TIE_CELL: tie-low cell and pin that hold SI until the chains are stitched
set tie_setting [scan_setting SCAN_TIE_CELL [scan_setting TIELO_CELL_AND_PORT {TIELOx1_ASAP7_75t_R L}]]

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL"} {
  error "scan swap: the design has no port $enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_term connect $enable_net
}

# Add one tie cell for every SI pin
# The stitch replaces these connections and removes the tie.
lassign $tie_setting tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
if {$tie_master eq "NULL"} {
  error "scan swap: no cell $tie_cell"
}
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# Replace each DFFHQN by the SDFH of its size and threshold voltage
# The masters differ in pins, so each flop is rebuilt under its own name
# with its old connections, place, fence group and dont_touch.
set swapped 0
set kept 0
array set masters {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_name SDFHx${size}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no cell $scan_name for $name"
  }

  # Record the old connections and place
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set keep [$inst isDoNotTouch]

  # Rebuild as a scan flop
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  $scan_inst setDoNotTouch $keep

  incr swapped
  incr masters($scan_name)
}

# Report
if {$swapped == 0} {
  error "scan swap: no DFFHQN flop found"
}
puts "scan swap: $swapped flops became scan flops, $kept kept by SCAN_EXCLUDE"
foreach scan_name [lsort [array names masters]] {
  puts [format "scan swap:   %-22s %6d" $scan_name $masters($scan_name)]
}
puts "scan swap: SE on $enable_port ([llength [$enable_net getITerms]] pins), SI tied by scan_tie_low until stitched"
