# groningen_acl top-level sign-off, release 1.2 with the ECO
include = ["signoff/groningen_acl.limits.toml", "signoff/groningen_acl.power.toml", "signoff/groningen_acl_eco.frozen.toml"]
design = "designs/groningen_acl_eco.json"
patience = 3

[files]
synth = "build/groningen_acl_eco/synth/groningen_acl.v"
def = "build/groningen_acl_eco/final/groningen_acl.def"
gds = "build/groningen_acl_eco/final/groningen_acl.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/groningen_acl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/groningen_acl.shift.sdc"]

# hardened partition
[[macro]]
name = "acl_port"
lef = "build/acl_port/abstract/acl_port.lef"
gds = "build/acl_port/final/acl_port.gds"
lib = { slow = "build/acl_port/abstract/acl_port_ss.lib", typical = "build/acl_port/abstract/acl_port_tt.lib", fast = "build/acl_port/abstract/acl_port_ff.lib" }

# PLL black box
[[macro]]
name = "acl_pll"
lef = "views/acl_pll.lef"
lib = { slow = "views/acl_pll_ss.lib", typical = "views/acl_pll_tt.lib", fast = "views/acl_pll_ff.lib" }
model = ["views/sim/acl_pll.v"]

# memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["views/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["views/sim/fakeram7_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# port budgets of the other mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "res*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pll_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the IR feed points are written by the layout flow
[[rebuilt]]
committed = "signoff/groningen_acl.power.toml"
built = "build/groningen_acl_eco/final/power_sources.toml"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dma_rst_n", "ref_rst_n", "u_pll.lock"]
modes = ["func"]
reason = "active-low resets and the PLL's lock flag, asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan data, which every scan flop ignores while scan_en is low in this mode"

# kit cell wrappers in the mutant runs
[[mutants.keep]]
module = "clock_gate"
reason = "a wrapper around the kit's latch-based clock gate cell, whose model is timed by its delays; read without them, the gate's latch and the flops it clocks race, and one port's result registers stopped loading with no mutant on"

# the ECO against release 1.1's routed top
[frozen]
start = "build/groningen_acl/final/groningen_acl.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the north DMA station and the ID register on release 1.1's routed top; nothing else may move"

# the ECO's own goals
# Cells added: the patch's gates and at most 64 buffers on the new and
# newly loaded nets (doc/eco.rst derives each figure). On t26 the patch has
# 954 gates and no inverter, so 1,018 in all.
[[goal]]
figure = "cells_added"
max = 1018

[[goal]]
figure = "cells_moved"
max = 0

# power with the partitions' SRAM clocks gated, on the unchanged workload
# Four partitions at their goal of 230 mW and the top's own 24.8 mW of run e3,
# the PLL included.
[[goal]]
figure = "power_mw"
max = 945

# the cells that the ECO swept, written by the ECO stage
[[rebuilt]]
committed = "signoff/groningen_acl_eco.frozen.toml"
built = "build/groningen_acl_eco/eco/frozen.toml"
