# acl_port power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails follow the rows, and M5 straps, the partition's supply pins,
# cross the whole outline, macros included. Rows cut short beside a macro
# reach only the straps on their own side, so the straps stand 2.7 um apart:
# at 5.4 um the ends of such rows dropped 1.7% against the partition's 1.0%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid
# The SRAMs' supply pins are M4 bars across their width; M5 straps drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
add_pdn_connect -grid sram -layers {M4 M5}
