# Synthesis script

lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, cells before macros
# The first library sets the time unit (ps); the macros' views are in ns.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read views of hardened blocks and black boxes
if {[info exists env(SYNTH_BLOCK_LIBS)]} {
  foreach library $env(SYNTH_BLOCK_LIBS) {
    read_liberty $library
  }
}

# Read cell and macro outlines for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}

# Bar cells the flow can't use
# DFFHQx4 has no scan twin, so every register must map to DFFHQN, which the
# scan swap turns into SDFH. Negative-edge flops, latches and flops with
# asynchronous controls are never inferred; the reset synchronizers
# instantiate theirs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}

# Keep every register under its own name
# Sign-off pairs registers with the RTL by name and polarity, including
# registers that are constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module
# Logic is still optimised across module borders; the flat netlist names each
# cell after its module, so layout scripts can find a unit's cells.
set_keep_hierarchy -all -across -min_size 200

# Read the design
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -effort high

# Write the netlist and reports
write_netlist -flat -paths $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
