# Netlist of a layout database

read_db $env(DESIGN_DB)

# Write the logic alone
# Taps, fillers and decaps have no function, so the proof needs none of them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST)
