# Budget constraints on the routed partition

set mode $env(MODE)
set out $env(OUT_DIR)
set untimed [expr {[info exists env(UNTIMED)] ? $env(UNTIMED) : {}}]
puts "budget-readback: $mode mode, $env(SDC) on $env(DESIGN_DB)"

# Stop on every fault found so far
proc fail {reasons} {
  foreach reason $reasons {
    puts "budget-readback: FAIL, $reason"
  }
  exit 1
}

# Check the inputs
foreach variable {DESIGN_DB SPEF SDC DERATE_SDC} {
  if {![file readable $env($variable)]} {
    fail [list "$variable $env($variable) is missing"]
  }
}
file mkdir $out

# Read both corners
# The SRAMs have one typical view, which serves both corners.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set corners {slow fast}
set corner_names {slow SS fast FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_names $corner]
  foreach vt {RVT LVT SLVT} {
    foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
      if {[string match *FAKE* $library]} continue
      read_liberty -corner $corner $library
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Read the routed layout and its extracted wires
puts "budget-readback: reading the layout and $env(SPEF)"
read_db $env(DESIGN_DB)
foreach corner $corners {
  read_spef -corner $corner $env(SPEF)
}

# Count loaded nets without parasitics
# Outputs that drive nothing, such as unused carry outputs, need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] == 1 ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail [list "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"]
}
puts "budget-readback: every loaded net has parasitics"

# Read the constraints of the mode
# A name that matches nothing is only a warning to the timer, so every
# warning or error while the file is read counts against it.
set ::budget_mode $mode
set ::clock_tree_built 1
set read_error [catch {with_output_to_variable messages {read_sdc $env(SDC)}} error]
set channel [open $out/sdc_messages.txt w]
puts -nonewline $channel $messages
close $channel
set faults {}
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "reading $env(SDC): $line"
  }
}
if {$read_error && [llength $faults] == 0} {
  lappend faults "reading $env(SDC): $error"
}
if {[llength $faults] > 0} {
  fail $faults
}
if {[llength [all_clocks]] == 0} {
  fail [list "$env(SDC) creates no clock in $mode mode"]
}
set_propagated_clock [all_clocks]
puts "budget-readback: read $env(SDC) with no warning, clocks [get_full_name [all_clocks]]"

# Write the constraints as the timer holds them
write_sdc -digits 4 $out/resolved.sdc

# List the derate lines of a written file
proc derate_lines {path} {
  set channel [open $path]
  set lines [lsearch -all -inline [split [read $channel] \n] set_timing_derate*]
  close $channel
  return [lsort -unique $lines]
}

# Compare the derates with the partition's own
# The file's derates are cleared and the partition's read in their place,
# so the session goes on with the same derates only if the two agree.
set derates [derate_lines $out/resolved.sdc]
unset_timing_derate
source $env(DERATE_SDC)
write_sdc -digits 4 $out/partition_derates.sdc
if {$derates ne [derate_lines $out/partition_derates.sdc]} {
  fail [list "the derates of $env(SDC) differ from $env(DERATE_SDC) (see $out/resolved.sdc)"]
}
puts "budget-readback: derates as in $env(DERATE_SDC), [llength $derates] lines"

# Read the port budgets back from the written file
# A bus is one group, and each group keeps every value that its ports get.
set channel [open $out/resolved.sdc]
set resolved [split [read $channel] \n]
close $channel
set groups {}
foreach line $resolved {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(.+)\}\]$} \
    $line -> kind value clock options port] || [llength $port] != 1} {
    fail [list "cannot read the written line: $line"]
  }
  regsub {\[\d+\]$} $port {} group
  set sides {}
  foreach side {max min} {
    if {[string match "*-$side *" $options]} {
      lappend sides $side
    }
  }
  if {$sides eq {}} {
    set sides {max min}
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create kind $kind ports {} max {} min {}]
  }
  dict with groups $group {
    lappend ports $port
    foreach side $sides {
      lappend $side [format %g $value]
    }
  }
}
if {[dict size $groups] == 0} {
  fail [list "$env(SDC) sets no port delay in $mode mode"]
}

# Check that every port and endpoint is constrained
with_output_to_variable gaps {check_setup -verbose}
set channel [open $out/check_setup.txt w]
puts -nonewline $channel $gaps
close $channel
if {[string trim $gaps] ne ""} {
  fail [list "the constraints leave gaps: [lindex [split [string trim $gaps] \n] 0] (see $out/check_setup.txt)"]
}
puts "budget-readback: every port has a delay and every endpoint a check"

# Find the worst port path of a group at one corner
proc worst {direction ports min_max corner} {
  set ends [find_timing_paths -$direction $ports -path_delay $min_max -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  set found {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$found eq {} || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

# Time every port group for setup at SS and hold at SS and FF
set checks {setup max slow hold min slow hold min fast}
set paths_file $out/paths.txt
file delete $paths_file
set table [open $out/ports.tsv w]
puts $table "group\tdirection\tmax_ps\tmin_ps\tsetup_SS_ps\thold_SS_ps\thold_FF_ps"
puts [format "budget-readback: %-5s %-12s %-6s %-13s %9s %9s %9s" $mode "port group" "dir" "budget (ps)" "setup SS" "hold SS" "hold FF"]
set least {}
dict for {group settings} $groups {
  set kind [dict get $settings kind]
  set direction [expr {$kind eq "input" ? "from" : "to"}]
  set ports [get_ports [dict get $settings ports]]
  set budget_max [join [lsort -unique [dict get $settings max]] /]
  set budget_min [join [lsort -unique [dict get $settings min]] /]
  set row [list $group $kind $budget_max $budget_min]
  set shown {}
  foreach {side min_max corner} $checks {
    set check "$side [dict get $corner_names $corner]"
    set found [worst $direction $ports $min_max $corner]
    if {$found eq {}} {
      if {[lsearch -exact $untimed $mode:$group] < 0} {
        lappend faults "$mode $group: no $check path, and the group is not listed as untimed"
      }
      lappend row untimed
      lappend shown untimed
      continue
    }
    lassign $found slack start end
    lappend row [format %.1f $slack]
    lappend shown [format %.1f $slack]
    if {$slack < 0} {
      lappend faults "$mode $group: $check slack [format %.1f $slack] ps, $start to $end"
    }
    if {![dict exists $least $side] || $slack < [lindex [dict get $least $side] 0]} {
      dict set least $side [list $slack $group $corner]
    }

    # Keep the worst path of the group
    set channel [open $paths_file a]
    puts $channel "== $mode $group, $check, worst port path"
    close $channel
    report_checks -$direction $ports -path_delay $min_max -scenes $corner -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 >> $paths_file
  }
  puts $table [join $row \t]
  puts [format "budget-readback: %-5s %-12s %-6s %-13s %9s %9s %9s" $mode $group $kind $budget_max/$budget_min {*}$shown]
}
close $table

# Give the worst slack of all paths beside the ports
set overall {}
foreach {side min_max corner} $checks {
  set ends [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  lappend overall "$side [dict get $corner_names $corner] $slack"
}
puts "budget-readback: $mode all paths: [join $overall {, }] (ps)"

# Judge the mode
if {[llength $faults] > 0} {
  fail $faults
}
set summary {}
foreach side {setup hold} {
  if {[dict exists $least $side]} {
    lassign [dict get $least $side] slack group corner
    lappend summary "least $side slack [format %.1f $slack] ps ($group, [dict get $corner_names $corner])"
  }
}
puts "budget-readback: $mode PASS, [dict size $groups] port groups, [join $summary {, }]"
