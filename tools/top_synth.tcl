# Top synthesis script

# Take the output folder, constraints, threads, block views and sources
lassign $argv out_dir sdc threads partition_lib pll_lib
set rtl_files [lrange $argv 5 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, cells before the blocks
# The first library sets the time unit (ps).
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $partition_lib
read_liberty $pll_lib

# Read cell outlines for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar cells the flow can't use
# DFFHQx4 has no scan twin, so every register must map to DFFHQN, which the
# scan swap turns into SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* ASYNC_DFF*}

# Keep every register under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module
set_keep_hierarchy -all -across -min_size 200

# Read the design, with the partition and the PLL as hardened blocks
read_rtl -top groningen_acl -blackbox acl_port -blackbox acl_pll $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -effort high

# Write the netlist and reports
write_netlist -flat -paths $out_dir/groningen_acl.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
