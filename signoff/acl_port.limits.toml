# acl_port partition
kind = "block"
kit = "asap7"
cells = 130000

# partition share of the 3% core drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# SRAM power for IR analysis
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_128x64 = 1.2

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0214]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline, fixed at RTL freeze: 177.984 x 222.75 um
[[goal]]
figure = "die_area_um2"
max = 39650
