# acl_port abstract and timing view

source [file join [file dirname [info script]] load.tcl]
set out $env(OUT_DIR)
set corner $env(CORNER)


# Write the timing view of this corner only
# With both corners in one session the fast view would get the slow
# clock-to-output, which hides hold misses at the top. The clk pin's
# latency through the tree goes into the view.
set suffix [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -scene $corner -library_name acl_port_$suffix $out/acl_port_$suffix.lib
report_clock_latency -digits 1 > $out/clock_latency_$suffix.txt

# Write the outline once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/acl_port.lef
}
