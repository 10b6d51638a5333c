# Top abstract and timing views

source [file join [file dirname [info script]] top_load.tcl]
set out $env(OUT_DIR)
set corner $env(CORNER)

# Write the timing view of this corner only
# With several corners in one session every view would get the slow
# clock-to-output.
set suffix [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -scene $corner -library_name groningen_acl_$suffix $out/groningen_acl_$suffix.lib
report_clock_latency -digits 1 > $env(WORK_DIR)/clock_latency_$suffix.txt

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/groningen_acl.lef
}
