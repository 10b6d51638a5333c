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

<img src="runs/groningen_acl_floorplan.png" width="320" alt="groningen_acl floorplan">

The floorplan of the shipped top (release 1.3, the ECO on t22), drawn by
`make eco-picture-floorplan` from its merged GDS and DEF. M2 to M5 are grey,
without the M5 supply straps and the layers above; the four partitions are
outlined in navy with their field tables (blue), accumulator banks (orange)
and attribute tables (green). The PLL (red) stands in its hatched ring in
the spine, the link stations and configuration decoders are purple, and the
three DMA stations teal, with their fences outlined.

Release 1.3 gates each of the partition's 60 SRAM clock pins by its accesses
(`doc/plan.rst`, section "SRAM clocks"; `runs/power.rst`). The partition is
r19 and the shipped top e6: release 1.2's ECO stage on t22, the top rebuilt
by its scripts with r19's views. The pins, the outline and everything the
chip sees at the pins are release 1.2's, and `ID` still reads `0x0ac10002`.
In the sign-off workload a partition draws 142.1 mW (329.8 mW in r16) and
the macro 594.1 mW (1,343.8 mW in e3), against the goals of 230 and 945 mW
and the 142.4 and 594.2 mW derived before layout. Release 1.3 is commit
ced34d7d5f721e8002d2d8d8cfd15fabfc43ded0 of main (`runs/release_1.3.rst`).
On a fresh clone of it, with `build/` empty, `make signoff` built both
levels, the release top t22 and the ECO on it, and **release 1.3 is signed
off**: the partition's and the shipped top's whole `signoff` runs ended in
SIGNOFF PASS, the top's with its frozen comparison, and the scan shift, the
four-state run, every own check and the abstract comparison with release
1.2 passed; `make signoff` ended "every level passed sign-off and every
check passed", and `make handoff handoff-check` wrote and read back both
levels' views (31). Every target of the
table below is met. A first build of release 1.3, commit e461ea0 (r18,
e4), missed the partition budget on `res_data` (the top took 445.6 ps of
428 ps), because the partition's placement repair had sized 28 of its
result port buffers down to the kit's weakest delay cells; the partition's
routing repair now sets every output buffer to a `BUFx4` and keeps it, and
the top takes 392.7 ps (flat timing of e6 with r19). The release runs with a
second draw passed on the partition; the top's had not completed when the
session ended (see "Known weaknesses").

Release 1.2 is commit 3823b8427865931e7d15c57735cfeb78d64f7908 of main
(`runs/release_1.2.rst`), and `make abstract-compare` rebuilds its
partition from that commit to compare the abstracts. It shipped release
1.1's top with one functional ECO, made on release 1.1's routed database:
the idle DMA bus at the north edge reads zero, and the `ID` register reads
`0x0ac10002` (`doc/eco.rst`, `runs/groningen_acl_eco.rst`). Its partition
was r16 and its shipped top e3; both levels were signed off from a fresh
clone of its commit.

Release 1.1 is commit f9525d7b06876500a3cc07870cd10aba3f8cafa6 of main
(`runs/release_1.1.rst`); both its levels were signed off on a fresh clone.

The fourth attempt at the top's static drop, which release 1.0 left open at
3.63% on VDD and 3.65% on VSS against the top's 2% share, changed the top
grid at its cause: over each partition the top now crosses the partition's
0.12 um M5 supply pins with 0.288 um M6 straps every 1.35 um a net, where
0.544 um straps stood every 5.4 um, so every point of every pin has a
crossing within 0.675 um. Sign-off reads 1.79% on VDD and 1.68% on VSS at
the top (t19), and the pending list is empty. The partition is unchanged
from release 1.0 (r16): wider partition pins were tried as well and routed
at 0.312 um, at a cost in the partition's routing, for a smaller gain
(`runs/groningen_acl_signoff.rst`, section t19). Release 1.0 is commit
1f250fb569dd0bca63eb50d12eac19db31bbee9f (`runs/release_1.0.rst`); no tag
marks any release.

The RTL was frozen with `runs/rtl_freeze.rst`; one bug fix entered it
after freeze, in the top's link pacer, found by the bench run
`excess_hold` (`doc/verification.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 700 Mpps | 700 Mpps | sign-off bench, run `workload`, e6 and r19 |
| Each update beyond two in one bank | adds one cycle | 1.000 cycles per update (0.999 over the whole run, stations' lag included) | sign-off bench, run `excess_hold`, e6 |
| Descriptor to result, no bank conflict | at most 20 cycles | 18 cycles (20 under forced scrubs at `SCRUB_INTERVAL` 2 or more, 18 behind excess packets once their conflict window has closed) | sign-off bench, runs `workload`, `scrub_latency`, `excess_hold`, e6 |
| Power in the sign-off workload (the project's goals) | partition at most 230 mW, shipped top at most 945 mW | 142.1 mW (329.8 mW in r16), 594.1 mW (1,343.8 mW in e3) | sign-off `power`, r19 and e6 |
| Setup at SS, partition | no negative slack | +12.7 ps | partition sign-off, r19 |
| Hold at SS and FF, partition | no negative slack | +12.3 ps | partition sign-off, r19 |
| Setup at SS, top, both modes | no negative slack | +14.2 ps | top sign-off, e6 |
| Hold at SS and FF, top, both modes | no negative slack | +12.5 ps | top sign-off, e6 |
| SLVT share | at most 32% | 7.7% of all cells | `make check-slvt`, e6 and r19 |
| Core insertion delay from the PLL pin | at most 650 ps | 502.7 ps at SS | `make check-clocks`, flat on e6 and r19 |
| Skew across partitions | at most 120 ps | 90.8 ps between registers of different partitions (SRAM clock pins, early on purpose, reported apart) | `make check-clocks`, flat on e6 and r19 |
| Static IR drop, partition share | at most 1.0% | 0.48% VDD, 0.46% VSS | partition sign-off, r19 |
| Static IR drop, top share | at most 2.0% | 0.77% VDD, 0.73% VSS | top sign-off, e6 |
| Static IR drop, both levels | at most 3% | 1.253% VDD, 1.189% VSS on sign-off's figures | `make check-ir`, e6 and r19 |
| Static IR drop, PLL rail | at most 2.0% | 0.013% | top sign-off, e6 |
| DRC and LVS, top | no class of error beyond a stock block's | both pass (DRC on the default draw of 442 of 2,209 windows, nothing beyond a stock block's rules) | top sign-off on the release clone, e6 (`runs/release_1.3.rst`) |
| DRC and LVS, partition | no class of error beyond a stock block's | both pass (DRC on the default draw of 83 of 414 windows) | partition sign-off, r19 |
| Flat timing across both levels | no negative slack | setup +14.2 ps (SS), hold +12.3 ps, both modes | `make check-flat`, e6 and r19 |
| Partition budgets at the partition pins | within 428 ps (357 ps for `res_ready`) | every group within; `res_data` 392.7 ps (445.6 ps on e4 with r18), least margin 27.4 ps (`res_data` hold, FF) | `make check-budgets`, e6 and r19 |
| Outline | partition at most 39,650 um2, top at most 216,800 um2 | 177.984 x 222.75 um (39,646 um2), 466.56 x 464.67 um (216,796 um2) | sign-off goals, r19 and e6 |

Size, from the sign-off runs of r19 and e6 (release 1.3), against the
requirements' estimates. `NUM_BANKS` is 16, the top of its accepted range
of 8 to 16.

| Size | Estimate | Placed | Synthesized |
|---|---|---|---|
| Cells per partition | 65,000 | 35,946 | 27,254 |
| Cells at the top | 20,000 | 29,784 | 13,676 |
| Cells in all (four partitions and the top) | about 280,000 | 173,568 | 122,692 |
| Macros | 177 | 177: 44 SRAMs in each partition and the PLL | |

The RTL gives fewer cells than the estimate, so the outline is smaller
than the plan's (see `runs/rtl_freeze.rst`).

Known weaknesses:

- The partition's clock tree hooks are fragile. Setting the output port
  buffers ahead of the placement repair (r19a) changed the placement and
  the tree, and the hook that hangs the SRAM clock gates on the register
  tree then fed six of them from a branch 46 to 89 um away: global routing
  read -369.8 ps of setup, and the run was stopped. The hook prices clock
  wires on M5 alone, so the distance costs nothing in its estimate. r19
  makes the change on the routed layout instead, and its placement and tree
  are r18's byte for byte (`runs/acl_port_route.rst`, section "Release 1.3:
  strong output port buffers"). A change ahead of the tree may meet this
  again.
- The shipped top's release run with a second draw (`signoff run ...
  --release --seed 2`) has not completed in release 1.3: on e6 it had
  passed 23 checks, none failed, when the session ended before its
  gatesim, drop, routing, mutants and DRC; on e4 it was stopped by hand.
  The partition's passed on r19 (30 of 30 mutants, 18 of 20 control, DRC
  on a second draw of 83 windows; `runs/release_1.3.rst`).
- The partition's placement repair sizes port buffers for area; r19's
  routing repair restores a `BUFx4` on every output afterwards. Input port
  buffers are left as the repair sized them.
- The top's proofs need the synthesis stages as hints: without them
  the equivalence checker gave no answer on t20's final netlist (exit 2 after 554 to
  707 s), and hints from an earlier database's proof failed the same way in
  two CI runs. With the stages every top proof of the release passed in 5
  to 100 s (`tools/README.rst`, Equivalence).
- The locked bench pending list (`tb/pending`) holds one line, given with
  the lock, that lets any bench item stand open while this revision is
  closed. Every bench run passed in the whole runs of r19 and e6, so no
  bench item is open. The commit that added the file called it empty.
- Yosys, which sign-off uses to read the RTL, now and then crashed, hung or
  read the top into a netlist without one port's result path when its
  `opt_clean` pass ran on several threads (7 of 100 reads). On one thread
  100 of 100 reads agreed, so the sign-off steps run with
  `YOSYS_MAX_THREADS=1`; CI still runs a bench step once more when it fails
  on a crash or a short read alone. No RTL construct was found behind it
  (`runs/groningen_acl_signoff.rst`).
- Sign-off's drop analysis gave the partitions no power, with no note, when
  the partition's sign-off report was missing, and also when it came from a
  run with `--only` (two void scratch runs of the fourth drop attempt);
  `make signoff` therefore signs off the partition whole first.
- Mutant survivors at the top, six over the default draw and the second
  (`--seed 2`), control mutants included: two are equivalent at the pins
  (the first stage of a port gate, at two links), one loads a lookup's
  result registers in every cycle without effect, and the other three (a lookup's `way_hit[1]` stuck at 1 in `any_hit`, the lock
  synchronizer's second stage on an inverted clock, the PLL's reference
  inverted) are caught by bench changes made after release 1.0, kept as
  patches under `tests/cases/mutants/` and run by `make mutant-cases`. The
  partition's three survivors of the default draw have no test that reaches
  them; `doc/verification.rst` gives the reason for each. The partition's
  release run of 1.1 (`--seed 2`) left six more, four of 30 and two of 20
  control mutants (run record Release 1.1). Five of them now fail a bench
  run and are kept as patches under `tests/cases/mutants/`. The sixth, a
  read enable of one bank stuck at 1, is equivalent at the pins. That draw
  run again caught 30 of 30 and 19 of 20 (Verification, section "Second
  draw at the partition").
- The top's hand-off Liberty has no arcs for the core-clock links, because
  `core_clk` starts inside the PLL: time the links with the netlist, the
  parasitics and the func SDC (`doc/integration.rst`).
- DRC runs on samples of windows at each level: 83 of 414 at the partition
  and 442 of 2,209 at the shipped top, the default draws on r19 and e6
  (`runs/release_1.3.rst`); a second draw ran on r19 (and on r18 in the
  first build), none on e4 or e6, and the overlap of the draws was not
  compared.
- A whole sign-off of the top needs about 12 GB. `make signoff` runs one at
  a time; with two top runs, two partition runs and the scan shift side by
  side the kernel stopped one.
- Margins are thin: top setup +14.2 ps and shift-mode hold +12.5 ps (e6),
  partition setup +12.7 ps and hold +12.3 ps (r19), flat setup +14.2 ps
  and hold +12.3 ps (e6 with r19). At the top the window between functional setup and shift-mode
  hold at the link inputs is narrow, and moved by 15 ps or more between
  layouts (`runs/groningen_acl_signoff.rst`, section t19).
- The ECO's clear: no test catches with certainty a clock-gate enable of the
  third DMA station without its reset term, which would leave the data
  unknown after power-up until the first word. The four-state run passes on
  it, because the simulator's clock gate pulses on an unknown enable, and the
  bench caught it from 3 of 15 random start states (`doc/verification.rst`,
  section "Release 1.2 bench").
- The ECO's netlist patch compares endpoints by their values under random
  patterns and proves only those whose cones hold a net that the other
  netlist lacks; an endpoint that differs on patterns no net reveals would
  be missed by the patch. The equivalence of the shipped netlist with the
  patched RTL, proved in CI and at sign-off, would then fail.

## Building

You need the chip machine's tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is the
project's sign-off. Only a `signoff` run that ends in SIGNOFF PASS is signed
off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, bench, coverage and mutants at both levels, the NUM_BANKS = 8 simulation, the four-state check, both levels to GDS, the early and layout sign-off checks, the floorplan check, the scan shift through every chain and the equivalence of each level's final netlist, the mutant cases, the ECO of release 1.2 (its bench and four-state runs on the patched design, the stage on the routed top, its layout checks with the frozen comparison, and the proofs of its netlist against the patched RTL and of the unpatched top's against it, which must fail), the top's proof with the synthesis stages as hints, its bad case and the refusal of stale stages, and the moved-pin case of the abstract comparison, in three lanes side by side (48 minutes, 28 of 28 steps, on a clean clone of release 1.3's commit ced34d7 with an empty HOME, beside the last 37 minutes of the release's `make signoff`; 24 minutes alone on release 1.2's sources) |
| `make port-layout`, `make top-layout` | The partition to GDS and views, then the top to GDS |
| `make signoff` | Both levels from the sources to GDS, the release top and then the ECO on it, the whole sign-off of the partition (beside the top's layout) and then of the shipped top with the ECO, the scan shift through every chain and the four-state run on the shipped design, the own checks below on the signed-off layouts, and the comparison of the partition's abstract with release 1.2's, built from its commit; one line a level and a check, and a failure unless every level says SIGNOFF PASS and every check passes (results in `build/signoff_run/`) |
| `make signoff-acl_port`, `make signoff-groningen_acl_eco` | The whole sign-off of the partition or of the shipped top as it stands under `build/` |
| `make signoff-groningen_acl` | The whole sign-off of release 1.1's top without the ECO, which is built on the way and not shipped |
| `make eco-layout` | The ECO on release 1.1's routed top: the patched RTL's synthesis, the netlist patch, the stage on the routed database, then fill, final database, merged GDS and views (`doc/eco.rst`) |
| `make four-state-eco` | The four-state run on the patched RTL, which also checks that `dma_n_data` is zero while `dma_n_valid` is low; `make four-state-eco-bad` must see it fail on release 1.1's RTL |
| `make eco-picture-floorplan` | The floorplan picture above, from the shipped top's merged GDS and DEF |
| `make checks` | The project's own checks: flat timing, clock insertion and skew, SLVT share, IR drop of both levels, the top's drop with each partition fed over its supply pins (`check-top-ir`, the top's drop with each partition fed over its crossings, beside sign-off's), partition budgets, utilization |
| `make handoff` | The hand-off views of both levels in `build/handoff/<level>/`: GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session, without port drivers), final netlist, parasitics, the resolved SDC of each mode, the PLL's views and the SRAM models, with a manifest |
| `make handoff-check` | Reads every hand-off view back in a fresh session (pins against the netlist, each Liberty's corner, FF below SS, each SDC at SS and FF); `make handoff-check-bad` must see it fail on three bad copies |
| `make power-counts` | Counts, in the sign-off workload, the cycles in which each SRAM is read, written or idle, by kind (`runs/power.rst`); `scripts/power/breakdown.py FOLDER` breaks a sign-off run's power down by group |
| `make port-gate-timing` | Each SRAM clock gate's enable setup at SS, the hold at its SRAM's inputs at FF and its distance from the pin, on the routed partition |
| `make abstract-compare` | Builds release 1.2's partition from its commit under `build/release_1.2/` and compares the outline, pins, pin order and pin shapes of the two abstracts; `make abstract-compare-bad` must see a moved pin fail |
| `make budget-sdc` | The partition's budget SDC (`constraints/budgets/acl_port.sdc`) from the top's flat timing |
| `make budget-readback` | Times the routed partition alone with its budget SDC in both modes and fails on negative slack at a port group, a name that matches nothing or a group left untimed; `make budget-readback-bad` must see it fail on two bad copies (`doc/integration.rst`) |

Each stage keeps a stamp of its inputs' content under `build/<level>/stamps/`
and is redone only when that content changes. On a clean clone the partition
took 9 minutes from RTL to GDS and views on 8 threads, and the top 6 (r16
and t18; 14 minutes for t19 on the loaded machine of release 1.1).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL: `acl_pkg.sv`, the partition in `port/`, the top in `top/`, wrappers in `lib/` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `views/` | PLL LEF, Liberty and model; the SRAM simulation models |
| `constraints/` | SDC by level and mode, and the partition's budget SDC |
| `flow/` | Floorplan, power grid, clock, scan, routing and check scripts by level, the ECO stage of release 1.2 (`flow/groningen_acl_eco/`), the hand-off views (`flow/handoff/`), CI and `make signoff` (`flow/checks/`) |
| `scripts/checks/` | The project's own checks for targets that sign-off does not measure |
| `scripts/eco/` | The functional patch between two synthesized netlists, for the ECO |
| `scripts/budgets/`, `scripts/analysis/`, `scripts/power/` | The partition budget SDC's generator; the SRAM clock gates' timing (`make port-gate-timing`); the drop path from sign-off's segment currents, and the drop along a partition pin between the top's crossings; the power breakdown of a sign-off run and the SRAM access counts (`make power-counts`) |
| `eco/` | The patches of release 1.2's ECO: the RTL, and the bench with the reference model |
| `tools/` | Everything that names the four tools, with their versions |
| `signoff/` | Sign-off configurations and the locked limits (the pending list was removed in release 1.1, with nothing open) |
| `doc/` | Plan, interface specification, design review, verification, PLL views, scan, integration notes |
| `runs/` | The table of runs (`runs.csv`) and a record of each run that decided something; `signoff.csv` is written by `signoff run ... --record` (last: partition r19 and the shipped top e6 of release 1.3, from runs with `--only` on the release clone; release 1.1's top t19), and sign-off's `record` check compares later runs with it |
| `tests/` | Own test cases and check harnesses |
