# acl_port partition sign-off
include = "signoff/acl_port.limits.toml"
design = "designs/acl_port.json"

[files]
synth = "build/acl_port/synth/acl_port.v"
def = "build/acl_port/final/acl_port.def"
gds = "build/acl_port/final/acl_port.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/acl_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_port.shift.sdc"]

# memories, with the project's own models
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

# the PLL model drives the clock of the top's bench, in which the partition is tested
[[macro]]
name = "acl_pll"
lef = "views/acl_pll.lef"
lib = { slow = "views/acl_pll_ss.lib", typical = "views/acl_pll_tt.lib", fast = "views/acl_pll_ff.lib" }
model = ["views/sim/acl_pll.v"]

# port budgets: 60% of the period at the partition edge (res_ready 50%, since it drives the egress advance directly)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.428]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.428]

[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 6.0]

# kit cell wrappers in the mutant runs
[[mutants.keep]]
module = "clock_gate"
reason = "a wrapper around the kit's latch-based clock gate cell, whose model is timed by its delays; read without them, the gate's latch and the flops it clocks race, and one port's result registers stopped loading with no mutant on"

# power with the SRAM clocks gated, on the unchanged workload
# 30% below run r16's 329.8 mW, in which every SRAM clock pin toggled every cycle.
[[goal]]
figure = "power_mw"
max = 230
