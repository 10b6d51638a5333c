# acl_port final views and reports

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] count.tcl]
set out $env(OUT_DIR)

# Write the layout and the netlist before extraction
# Extraction drops the router's patches from the database.
write_def $out/acl_port.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/acl_port.v

# Extract the wires and read the constraints again
# Port delays count from the mean clock arrival at the registers, which the
# constraints measure on the extracted tree as they are read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/acl_port.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/acl_port.spef
}
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(DERATE_SDC)
set_propagated_clock [all_clocks]

# Report timing at both corners
report_worst_slack -max -digits 1 > $out/slack.txt
report_tns -digits 1 >> $out/slack.txt
report_worst_slack -min -digits 1 >> $out/slack.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $out/slack.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 >> $out/slack.txt
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $out/paths.txt
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $out/paths.txt
file delete $out/clock_latency.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $out/clock_latency.txt
  report_clock_skew -scenes $corner -digits 1 >> $out/clock_latency.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Count cells and check antennas
count_cells $out/cells.txt "after detailed route and fill"
check_antennas -report_file $out/antennas.txt
