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

The RTL is frozen (see `runs/rtl_freeze.rst`). The partition is signed off:
its whole `signoff` run on run r15 ended in SIGNOFF PASS. **The top level is
not signed off**: its whole run on t17 passes slack, LVS, routing and DRC,
but sign-off reads a static IR drop of 3.9% (VDD) and 4.1% (VSS) against
the top's 2% share, at the partitions' middle row. That figure comes from
the way the analysis feeds a hardened partition, at the middle and the ends
of its supply pins; the project's own drop check (`make check-top-ir`),
which feeds each partition over its supply pins, stands in for it and
passes both rails (1.24% and 1.27%). These items stand in `signoff/pending`
as rows of the tool, with their figures. The same run's mutant check
stopped on its baseline (see Known weaknesses); run again alone it passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 700 Mpps | 700 Mpps | sign-off bench, run `workload` |
| Descriptor to result, no bank conflict | at most 20 cycles | 18 cycles (20 under forced scrubs) | sign-off bench, runs `workload` and `scrub_latency` |
| Setup at SS, partition | no negative slack | +5.4 ps | partition sign-off, r15 |
| Hold at SS and FF, partition | no negative slack | +13.2 ps | partition sign-off, r15 |
| Setup at SS, top, both modes | no negative slack | +36.8 ps (39 of 39 slack items) | top sign-off, t17 |
| Hold at SS and FF, top, both modes | no negative slack | +8.0 ps | top sign-off, t17 |
| SLVT share | at most 32% | 8.7% of all cells | `make check-slvt` on the final netlists of r15 and t17 |
| Core insertion delay from the PLL pin | at most 650 ps | 460.5 ps at SS, 306.1 ps at FF | `make check-clocks`, flat on t17 and r15 |
| Skew across partitions | at most 120 ps | 57.9 ps between registers of different partitions at SS (SRAM clock pins, early on purpose, reported apart) | `make check-clocks`, flat on t17 and r15 |
| Static IR drop, partition share | at most 1.0% | 0.65% | partition sign-off, r15 |
| Static IR drop, top share | at most 2.0% | sign-off: 3.94% VDD, 4.06% VSS (**open**, rows of the analysis); own check: 1.24% VDD, 1.27% VSS | top sign-off, t17; `make check-top-ir` on t17 |
| Static IR drop, both levels | at most 3% | own check: 1.89% VDD, 1.89% VSS (sign-off's figures add to 4.59% and 4.68%, **open** with the top's share) | `make check-top-ir` on t17 and r15 |
| Static IR drop, PLL rail | at most 2.0% | 0.013% | top sign-off, t17 |
| DRC and LVS, top | no class of error beyond a stock block's | both pass (DRC on 442 of 2,209 windows) | top sign-off, t17 |
| DRC and LVS, partition | no class of error beyond a stock block's | both pass | partition sign-off, r15 |
| Flat timing across both levels | no negative slack | setup +21.2 ps (SS), hold +1.3 ps (SS, shift), both modes | `make check-flat` on t17 and r15 |
| Partition budgets at the partition pins | within 428 ps (357 ps for `res_ready`) | every group within, least margin 18.9 ps | `make check-budgets` on t17 and r15 |

Known weaknesses:

- The mutant check's baseline run, in which no mutant is on, now and then
  fails at the top: the synthesizer's reader, which the check uses, reads
  the same RTL into a netlist that lacks one port's result path (21,476
  cells for 24,664; 1 read in 20 with the check's own script, without any
  message). It stopped the mutant check of t17's whole run; that check,
  run again alone on the same files, passed (28 of 30 and 19 of 20
  caught). The CI runs a bench step once more when it fails on that alone.
  See `runs/groningen_acl_signoff.rst`, t17.
- No bench run counts the cycles that a port is held for a packet's
  updates beyond two in one bank; a lost hold would change timing only.
- Three mutant survivors at the top (the first stage of one port gate,
  the reference clock's phase at the PLL, one lookup's valid) and three at
  the partition have no test that reaches them; `doc/verification.rst`
  gives the reason for each.

## Building

You need the chip machine's tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is the
project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS is signed
off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, bench, coverage and mutants at both levels, the NUM_BANKS = 8 simulation, the four-state check, both levels to GDS, the early and layout sign-off checks, the floorplan check, the scan shift through every chain and the equivalence of each level's final netlist |
| `make port-layout`, `make top-layout` | The partition to GDS and views, then the top to GDS |
| `make signoff` | Whole sign-off of the partition, then the top |
| `make checks` | The project's own checks: flat timing, clock insertion and skew, SLVT share, IR drop of both levels, the top's drop with each partition fed over its supply pins (`check-top-ir`, which stands in for sign-off's top drop, see `signoff/pending`), partition budgets, utilization |

Each stage keeps a stamp of its inputs' content under `build/<level>/stamps/`
and is redone only when that content changes. The partition takes about 6
minutes from RTL to GDS on 8 threads, and the top about 5.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL: `acl_pkg.sv`, the partition in `port/`, the top in `top/`, wrappers in `lib/` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `views/` | PLL LEF, Liberty and model; the SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, clock, scan, routing and check scripts by level |
| `scripts/checks/` | The project's own checks for targets that sign-off does not measure |
| `tools/` | Everything that names the four tools, with their versions |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, verification, PLL views, scan |
| `runs/` | The table of runs (`runs.csv`) and a record of each run that decided something; `signoff.csv` is written by `signoff run ... --record` (last: partition r15, top t17), and sign-off's `record` check compares later runs with it |
| `tests/` | Own test cases and check harnesses |
