# acl_port derates

# Cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAMs
# Their views are typical only, so their delays carry twice the derate and
# their setup and hold checks both grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}]
