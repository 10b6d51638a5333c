# Top final views and reports

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] power_sources.tcl]
source $project/flow/acl_port/count.tcl
set out $env(OUT_DIR)
set mode $env(MODE)

# Write the layout, the netlist and the wires once
# The DEF and the netlist come before extraction, which drops the router's
# patches from the database. The kit has one extraction model, so both
# corners' files hold the same wires; each corner reads its own file.
if {$mode eq "func"} {
  write_def $out/groningen_acl.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/groningen_acl.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $out/groningen_acl_$corner.spef
  }
}

# Read the wires and the mode's constraints again
# Port delays count from the mean clock arrival at the registers, which the
# constraints measure on the extracted tree as they are read.
foreach corner {slow fast} {
  read_spef -corner $corner $out/groningen_acl_$corner.spef
}
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Report timing at both corners
report_worst_slack -max -digits 1 > $out/${mode}_slack.txt
report_tns -digits 1 >> $out/${mode}_slack.txt
report_worst_slack -min -digits 1 >> $out/${mode}_slack.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $out/${mode}_slack.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $out/${mode}_slack.txt
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/${mode}_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $out/${mode}_paths.txt
file delete $out/${mode}_clock_latency.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $out/${mode}_clock_latency.txt
  report_clock_skew -scenes $corner -digits 1 >> $out/${mode}_clock_latency.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${mode}_electrical.txt

# Report the core clock figures, the cells, the antennas and the bumps once
if {$mode eq "func"} {
  write_power_sources $out/power_sources.toml
  report_clock_figures $out/clock_figures.txt $env(PARTITION_VIEWS)
  count_cells $out/cells.txt "after detailed route and fill"
  check_antennas -report_file $out/antennas.txt
}
