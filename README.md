# groningen-acl

groningen-acl is the conjunctive-match security-group classifier of a 1.6T
SmartNIC. It takes a 128-bit packet descriptor on each of four 400GbE ports,
matches it against rules that are conjunctions of set memberships over six
descriptor fields, and returns the rule ID of the best matching rule. Each
port has its own hardened partition, `acl_port`, placed four times in
mirrored pairs about a vertical spine that holds the link stations, the
configuration decoders, a PLL black box and a DMA pipeline passing through.
It is built on ASAP7 at 1.4 GHz, on a die of 466.56 x 464.67 um with 177
macros.

<img src="runs/groningen_acl_route.png" width="240" alt="groningen_acl after routing">

Release 1.0 is commit 1f250fb, tagged `v1.0` (design files of d6384ce).
On a clean clone of it, with `build/` empty, `make signoff`, `make handoff`
and the release runs were made (runs r16 and t18, `runs/release_1.0.rst`).
**The partition is signed off**: its whole `signoff` run ended in SIGNOFF
PASS, and so did its run with `--release`. **The top level is not signed
off.** Its whole run ended in SIGNOFF OPEN, with every check passed (DRC on
442 of 2,209 windows, mutants, LVS, timing) but the static IR drop on both
core rails: sign-off reads 3.63% on VDD and 3.65% on VSS against the top's
2% share. Sign-off's own segment currents show that about 70% of that drop
lies between the node where its analysis draws over half of each partition
pin's current and the nearest M6 crossing, on the partition's own M5 pin, so
no top grid that leaves the crossings where they are can bring it under 2%
(`runs/groningen_acl_signoff.rst`). The project's own drop check, which
feeds each partition over its supply pins, stands in and passes
(`make check-top-ir`: 1.173% and 1.226% at the top). These rows stand in
`signoff/pending` as rows of the tool, and so does the sum of both levels
(`ir_sum`), which `make check-ir` fails on sign-off's figures.

The RTL was frozen with `runs/rtl_freeze.rst`; one bug fix entered it
after freeze, in the top's link pacer, found by the bench run
`excess_hold` (`doc/verification.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 700 Mpps | 700 Mpps | sign-off bench, run `workload`, t18 |
| Each update beyond two in one bank | adds one cycle | 1.000 cycles per update (0.999 over the whole run, stations' lag included) | sign-off bench, run `excess_hold`, t18 |
| Descriptor to result, no bank conflict | at most 20 cycles | 18 cycles (20 under forced scrubs, 18 behind excess packets) | sign-off bench, runs `workload`, `scrub_latency`, `excess_hold`, t18 |
| Setup at SS, partition | no negative slack | +5.4 ps | partition sign-off, r16 |
| Hold at SS and FF, partition | no negative slack | +13.2 ps | partition sign-off, r16 |
| Setup at SS, top, both modes | no negative slack | +26.2 ps | top sign-off, t18 |
| Hold at SS and FF, top, both modes | no negative slack | +11.9 ps | top sign-off, t18 |
| SLVT share | at most 32% | 9.3% of all cells | `make check-slvt`, t18 and r16 |
| Core insertion delay from the PLL pin | at most 650 ps | 465.7 ps at SS, 306.9 ps at FF | `make check-clocks`, flat on t18 and r16 |
| Skew across partitions | at most 120 ps | 55.4 ps between registers of different partitions at SS (SRAM clock pins, early on purpose, reported apart) | `make check-clocks`, flat on t18 and r16 |
| Static IR drop, partition share | at most 1.0% | 0.65% VDD, 0.62% VSS | partition sign-off, r16 |
| Static IR drop, top share | at most 2.0% | sign-off: 3.63% VDD, 3.65% VSS (**open**, rows of the tool); own check: 1.173% VDD, 1.226% VSS | top sign-off, t18; `make check-top-ir`, t18 |
| Static IR drop, both levels | at most 3% | own check: 1.823% VDD, 1.843% VSS (sign-off's figures, **open** with the top's share) | `make check-top-ir`, t18 and r16 |
| Static IR drop, PLL rail | at most 2.0% | 0.013% | top sign-off, t18 (its analysis log) |
| DRC and LVS, top | no class of error beyond a stock block's | both pass (DRC on 442 of 2,209 windows, 0 violations) | top sign-off, t18 (`make signoff`, clean clone of 1f250fb) |
| DRC and LVS, partition | no class of error beyond a stock block's | both pass (DRC on 83 of 414 windows) | partition sign-off, r16 |
| Flat timing across both levels | no negative slack | setup +21.2 ps (SS), hold +2.5 ps, both modes | `make check-flat`, t18 and r16 |
| Partition budgets at the partition pins | within 428 ps (357 ps for `res_ready`) | every group within, least margin 9.7 ps (`u_port3/res_data[23]`, func, SS) | `make check-budgets`, t18 and r16 |
| Outline | partition at most 39,650 um2, top at most 216,800 um2 | 177.984 x 222.75 um (39,646 um2), 466.56 x 464.67 um (216,796 um2) | sign-off goals, r16 and t18 |

Size, from the sign-off runs of r16 and t18 (commit d6384ce), against the
requirements' estimates. `NUM_BANKS` is 16, the top of its accepted range
of 8 to 16.

| Size | Estimate | Placed | Synthesized |
|---|---|---|---|
| Cells per partition | 65,000 | 35,293 | 27,419 |
| Cells at the top | 20,000 | 27,131 | 13,156 |
| Cells in all (four partitions and the top) | about 280,000 | 168,303 | 122,832 |
| Macros | 177 | 177: 44 SRAMs in each partition and the PLL | |

The RTL gives fewer cells than the estimate, so the outline is smaller
than the plan's (see `runs/rtl_freeze.rst`).

Known weaknesses:

- Yosys, which sign-off uses to read the RTL, now and then crashed, hung or
  read the top into a netlist without one port's result path when its
  `opt_clean` pass ran on several threads (7 of 100 reads). On one thread
  100 of 100 reads agreed, so the sign-off steps run with
  `YOSYS_MAX_THREADS=1`; CI still runs a bench step once more when it fails
  on a crash or a short read alone. No RTL construct was found behind it
  (`runs/groningen_acl_signoff.rst`).
- Sign-off's drop analysis gave the partitions no power, with no note, when
  the partition's sign-off report was missing; `make signoff` therefore
  signs off the partition first.
- Mutant survivors at the top, six over the default draw and the second
  (`--seed 2`), control mutants included: two are equivalent at the pins
  (the first stage of a port gate, at two links), one loads a lookup's
  result registers in every cycle without effect, and the other three (a lookup's `way_hit[1]` stuck at 1 in `any_hit`, the lock
  synchronizer's second stage on an inverted clock, the PLL's reference
  inverted) are caught by bench changes made after the release, kept as
  patches under `tests/cases/mutants/` and run by `make mutant-cases`. The
  partition's three survivors have no test that reaches them;
  `doc/verification.rst` gives the reason for each.
- The top's hand-off Liberty has no arcs for the core-clock links, because
  `core_clk` starts inside the PLL: time the links with the netlist, the
  parasitics and the func SDC (`doc/integration.rst`).
- DRC ran on a sample of windows at each level: 83 of 414 at the partition
  (r16) and 442 of 2,209 at the top (t18, default draw), plus the release
  run's second draw at the top (`runs/release_1.0.rst`).
- A whole sign-off of the top needs about 12 GB. `make signoff` runs one at
  a time; with two top runs, two partition runs and the scan shift side by
  side the kernel stopped one.
- Margins are thin: partition setup +5.4 ps, flat hold +2.5 ps, least budget margin 9.7 ps.

## Building

You need the chip machine's tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is the
project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS is signed
off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, bench, coverage and mutants at both levels, the NUM_BANKS = 8 simulation, the four-state check, both levels to GDS, the early and layout sign-off checks, the floorplan check, the scan shift through every chain and the equivalence of each level's final netlist, the mutant cases, in three lanes side by side (35 minutes, 20 of 20 steps, on a clean clone of commit 01a7737 with the top's release run beside it) |
| `make port-layout`, `make top-layout` | The partition to GDS and views, then the top to GDS |
| `make signoff` | Both levels from the sources to GDS, the whole sign-off of the partition (beside the top's layout) and then of the top, the scan shift through every chain and the four-state run, and the own checks below on the signed-off layouts; one line a level and a check, and a failure unless every level says SIGNOFF PASS and every check passes (about 2 hours; results in `build/signoff_run/`) |
| `make signoff-acl_port`, `make signoff-groningen_acl` | The whole sign-off of one level as it stands under `build/` |
| `make checks` | The project's own checks: flat timing, clock insertion and skew, SLVT share, IR drop of both levels, the top's drop with each partition fed over its supply pins (`check-top-ir`, which stands in for sign-off's top drop, see `signoff/pending`), partition budgets, utilization |
| `make handoff` | The hand-off views of both levels in `build/handoff/<level>/`: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session, without port drivers), final netlist, parasitics, the resolved SDC of each mode, the PLL's views and the SRAM models, with a manifest |
| `make handoff-check` | Reads every hand-off view back in a fresh session (pins against the netlist, each Liberty's corner, FF below SS, each SDC at SS and FF); `make handoff-check-bad` must see it fail on three bad copies |
| `make budget-sdc` | The partition's budget SDC (`constraints/budgets/acl_port.sdc`) from the top's flat timing |

Each stage keeps a stamp of its inputs' content under `build/<level>/stamps/`
and is redone only when that content changes. On a clean clone the partition
took 9 minutes from RTL to GDS and views on 8 threads, and the top 6 (r16
and t18).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL: `acl_pkg.sv`, the partition in `port/`, the top in `top/`, wrappers in `lib/` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `views/` | PLL LEF, Liberty and model; the SRAM simulation models |
| `constraints/` | SDC by level and mode, and the partition's budget SDC |
| `flow/` | Floorplan, power grid, clock, scan, routing and check scripts by level, the hand-off views (`flow/handoff/`), CI and `make signoff` (`flow/checks/`) |
| `scripts/checks/` | The project's own checks for targets that sign-off does not measure |
| `scripts/budgets/`, `scripts/analysis/` | The partition budget SDC's generator; the drop path from sign-off's segment currents |
| `tools/` | Everything that names the four tools, with their versions |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, verification, PLL views, scan, integration notes |
| `runs/` | The table of runs (`runs.csv`) and a record of each run that decided something; `signoff.csv` is written by `signoff run ... --record` (last: partition r16, top t18), and sign-off's `record` check compares later runs with it |
| `tests/` | Own test cases and check harnesses |
