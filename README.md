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

The floorplan of the shipped top (release 1.4, the ECO on t26), drawn by
`make eco-picture-floorplan` from its merged GDS and DEF. M2 to M5 are grey,
without the M5 supply straps and the layers above; the four partitions are
outlined in navy with their field tables (blue), accumulator banks (orange)
and attribute tables (green). The PLL (red) stands in its hatched ring in
the spine, the link stations and configuration decoders are purple, and the
three DMA stations teal, with their fences outlined.

Release 1.4 is the current release. A register read returns the half that
bit 98 selects for every part, the configuration decoders keep sixteen top
command responses so that runs of top commands keep one word every two
cycles, and each link's port gate is cleared by the PLL's lock as well as by
`core_rst_n`, so no link takes a word after a loss of lock. The PLL views
rate `lock` for 10 fF, and every layout stage that sizes or inserts cells
applies the flow's list of barred cells, so neither level's final netlist
holds one (`make check-dont-use`). The partition is r20 and the shipped top
e8: release 1.2's ECO stage (DMA data zero when idle, `ID` `0x0ac10002`) on
t26, the top laid out from the repaired RTL with r20's views
(`runs/release_1.4.rst`). The pins, the outline, the floorplan and the grid
are those of release 1.2. On a fresh clone of release 1.4, `make signoff` built both
levels, the top and the ECO on it, and the partition's whole sign-off
ended in SIGNOFF PASS. The shipped top's passed every check but one of the
ECO's own goals: it adds 1,030 cells against a `cells_added` goal of 1,018,
so **release 1.4's shipped top is not signed off**. The setup repair of
the ECO stage added 53 buffers where the goal's derivation left 24, since
the 16-entry response queues give the patch more loads on the decoders'
nets. The miss stands as an open item in `tb/pending`, the one list of
open items that sign-off reads, with this figure and cause, and the shipped
top's whole sign-off ends in SIGNOFF OPEN with 31 checks passed (`make
signoff-groningen_acl_eco` on e8 with r20); the goal stays as it is. The
scan shift, the four-state run, every own check and the abstract comparison with release 1.2 passed, and every
target of the table below is met.

Each release is a commit of main with a run record: 1.0 at 1f250fb, 1.1 at
f9525d7, 1.2 at 3823b84 (whose partition `make abstract-compare` rebuilds),
1.3 at ced34d7, and 1.4 at b614d85 (`runs/release_1.*.rst`). No tag
marks a release.

The RTL was frozen with `runs/rtl_freeze.rst`. Four fixes entered it after
freeze: the link pacer, found by the bench run `excess_hold`, and the three
of release 1.4, each with a bench phase that fails without it
(`doc/verification.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 700 Mpps | 700 Mpps | sign-off bench, run `workload`, e8 and r20 |
| Each update beyond two in one bank | adds one cycle | 0.999 cycles per update over the whole run, stations' lag included | sign-off bench, run `excess_hold`, e8 |
| Descriptor to result, no bank conflict | at most 20 cycles | 18 cycles (20 under forced scrubs at `SCRUB_INTERVAL` 2 or more, 18 behind excess packets once their conflict window has closed; the window counts the edges at which `res<n>_ready` is high, and closes four edges later while `SCRUB_INTERVAL` is 3 or less) | sign-off bench, runs `workload`, `scrub_latency`, `excess_hold`, e8 |
| Power in the sign-off workload (the project's goals) | partition at most 230 mW, shipped top at most 945 mW | 143.2 mW, 600.5 mW | sign-off `power`, r20 and e8 |
| Setup at SS, partition | no negative slack | +7.0 ps | partition sign-off, r20 |
| Hold at SS and FF, partition | no negative slack | +10.8 ps | partition sign-off, r20 |
| Setup at SS, top, both modes | no negative slack | +19.1 ps | top sign-off, e8 |
| Hold at SS and FF, top, both modes | no negative slack | +6.5 ps (shift, FF) | top sign-off, e8 |
| SLVT share | at most 32% | 7.9% of all cells | `make check-slvt`, e8 and r20 |
| Core insertion delay from the PLL pin | at most 650 ps | 488.4 ps at SS | `make check-clocks`, flat on e8 and r20 |
| Skew across partitions | at most 120 ps | 50.3 ps between registers of different partitions (SRAM clock pins, early on purpose, reported apart) | `make check-clocks`, flat on e8 and r20 |
| Static IR drop, partition share | at most 1.0% | 0.48% VDD, 0.46% VSS | partition sign-off, r20 |
| Static IR drop, top share | at most 2.0% | 0.78% VDD, 0.73% VSS | top sign-off, e8 |
| Static IR drop, both levels | at most 3% | 1.259% VDD, 1.195% VSS on sign-off's figures | `make check-ir`, e8 and r20 |
| Static IR drop, PLL rail | at most 2.0% | 0.013% | top sign-off, e8 |
| DRC and LVS, top | no class of error beyond a stock block's | both pass (DRC on the default draw of 442 of 2,209 windows) | top sign-off, e8 |
| DRC and LVS, partition | no class of error beyond a stock block's | both pass (DRC on the default draw of 83 of 414 windows) | partition sign-off, r20 |
| Flat timing across both levels | no negative slack | setup +19.1 ps (SS), hold +0.2 ps (shift, SS), both modes | `make check-flat`, e8 and r20 |
| Partition budgets at the partition pins | within 428 ps (357 ps for `res_ready`) | every group within; `res_data` 398.9 ps, least margin 24.7 ps (`desc_ready`, FF) | `make check-budgets`, e8 and r20 |
| Outline | partition at most 39,650 um2, top at most 216,800 um2 | 177.984 x 222.75 um (39,646 um2), 466.56 x 464.67 um (216,796 um2) | sign-off goals, r20 and e8 |

Every figure above comes from `make signoff` on a fresh clone of release
1.4 (`runs/release_1.4.rst`).

Size, from the sign-off runs of r20 and e8 (release 1.4), against the
requirements' estimates. `NUM_BANKS` is 16, the top of its accepted range
of 8 to 16.

| Size | Estimate | Placed | Synthesized |
|---|---|---|---|
| Cells per partition | 65,000 | 35,440 | 27,297 |
| Cells at the top | 20,000 | 33,197 | 16,807 |
| Cells in all (four partitions and the top) | about 280,000 | 174,957 | 125,995 |
| Macros | 177 | 177: 44 SRAMs in each partition and the PLL | |

The RTL gives fewer cells than the estimate, so the outline is smaller
than the plan's (see `runs/rtl_freeze.rst`).

Known weaknesses:

- The partition's clock tree hooks judge where to feed a clock gate on the
  placement estimate, which prices clock wires as straight M5. A feed from a
  far branch, routed round the SRAMs, came out hundreds of ps late twice
  (r19a, r20a). Since release 1.4 the hooks take no feed whose driver stands
  more than 40 um away, so the SRAMs lead their registers by less, and r20
  has 813 hold buffers at SRAM inputs where r19 had 307
  (`runs/acl_port_route.rst`, section "Release 1.4").
- The release run with a second draw (`signoff run ... --release --seed 2`)
  cannot pass on the shipped top while the ECO goal stands open, since a
  release run allows no open item. On e8 it passed 30 checks, DRC on a
  second draw of 442 windows among them, and failed the goal; its mutant
  check, lost to a Yosys crash in that run, passed when run alone with the
  second draw (28 of 30 and 20 of 20). The partition's release run passed
  on r20 (29 checks, 30 of 30 and 18 of 20 mutants, DRC on a second draw of
  83 windows; `runs/release_1.4.rst`, section "Later runs on the release's
  layouts").
- The bench closes the links in the same time step as a loss of lock, as
  the RTL does without delays; the 0.7 ns within which silicon may see the
  loss only at the next edge is not exercised (`doc/verification.rst`).
- The partition's placement repair sizes port buffers for area; the routing
  repair restores a `BUFx4` on every output. Input port buffers are left as
  the repair sized them, from cells off the barred list.
- The top's proofs need the synthesis stages as hints: without them
  the equivalence checker gave no answer on t20's final netlist (exit 2 after 554 to
  707 s), and hints from an earlier database's proof failed the same way in
  two CI runs. With the stages every top proof of the release passed in 5
  to 100 s (`tools/README.rst`, Equivalence).
- The locked pending list (`tb/pending`) holds two lines: one that lets any
  bench item stand open while the partition power revision is closed, and
  the shipped top's open item, the ECO's `cells_added` goal missed on e8
  (1,030 of 1,018). Every bench run passed in the whole runs of r20 and e8,
  so no bench item is open.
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
  draw at the partition"). On release 1.4 the top's two draws (e8) left
  four survivors: the first stage of a port gate at two links, a lookup's
  `match_valid` stuck at 1, and an attribute macro's chip enable stuck at
  1, which changes nothing in functional mode because the macro's clock
  gate has the same enable; that last one was argued from the RTL and not
  simulated. The partition's two draws (r20) left four survivors, all among
  those argued for release 1.3 (Verification, section "Release 1.4: mutant
  draws on r20 and e8").
- The top's hand-off Liberty has no arcs for the core-clock links, because
  `core_clk` starts inside the PLL: time the links with the netlist, the
  parasitics and the func SDC (`doc/integration.rst`).
- DRC runs on samples of windows at each level: 83 of 414 at the partition
  and 442 of 2,209 at the shipped top, the default draws on r20 and e8
  (`runs/release_1.4.rst`); a second draw passed on r20 and on e8, and the
  overlap of the draws was not compared.
- CI beside `make signoff` runs out of memory: two clean-clone runs next to
  release 1.4's `make signoff` lost steps to the kernel's memory limit
  (`runs/release_1.4.rst`). Alone, CI passed 28 of 28 steps in 25 minutes.
- A whole sign-off of the top needs about 12 GB. `make signoff` runs one at
  a time; with two top runs, two partition runs and the scan shift side by
  side the kernel stopped one, and a CI run started beside `make signoff`'s
  partition sign-off and top layout lost a 6.7 GB sign-off process the same
  way (release 1.4).
- Margins are thin: flat hold across both levels is +0.2 ps in shift mode
  at SS and top hold +6.5 ps in shift mode at FF (e8), partition setup
  +7.0 ps and hold +10.8 ps (r20). At the top the window between
  functional setup and shift-mode hold at the link inputs is narrow, and
  moved by 15 ps or more between layouts (`runs/groningen_acl_signoff.rst`,
  section t19).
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
| `make ci` | The test command: lock, bench, coverage and mutants at both levels, the NUM_BANKS = 8 simulation, the four-state check, both levels to GDS, the early and layout sign-off checks, the floorplan check, the scan shift through every chain and the equivalence of each level's final netlist, the mutant cases, the ECO of release 1.2 (its bench and four-state runs on the patched design, the stage on the routed top, its layout checks with the frozen comparison, and the proofs of its netlist against the patched RTL and of the unpatched top's against it, which must fail), the top's proof with the synthesis stages as hints, its bad case and the refusal of stale stages, and the moved-pin case of the abstract comparison, in three lanes side by side (48 minutes, 28 of 28 steps, on a clean clone of release 1.3's commit ced34d7 with an empty HOME; 26 minutes, 28 of 28 steps, alone on a clean clone of commit cdf4170, which added the ECO goal's row to `tb/pending`, with an empty HOME) |
| `make port-layout`, `make top-layout` | The partition to GDS and views, then the top to GDS |
| `make signoff` | Both levels from the sources to GDS, the release top and then the ECO on it, the whole sign-off of the partition (beside the top's layout) and then of the shipped top with the ECO, the scan shift through every chain and the four-state run on the shipped design, the own checks below on the signed-off layouts, and the comparison of the partition's abstract with release 1.2's, built from its commit; one line a level and a check, and a failure unless every level says SIGNOFF PASS and every check passes (results in `build/signoff_run/`) |
| `make signoff-acl_port`, `make signoff-groningen_acl_eco` | The whole sign-off of the partition or of the shipped top as it stands under `build/` |
| `make signoff-groningen_acl` | The whole sign-off of release 1.1's top without the ECO, which is built on the way and not shipped |
| `make eco-layout` | The ECO on release 1.1's routed top: the patched RTL's synthesis, the netlist patch, the stage on the routed database, then fill, final database, merged GDS and views (`doc/eco.rst`) |
| `make four-state-eco` | The four-state run on the patched RTL, which also checks that `dma_n_data` is zero while `dma_n_valid` is low; `make four-state-eco-bad` must see it fail on release 1.1's RTL |
| `make eco-picture-floorplan` | The floorplan picture above, from the shipped top's merged GDS and DEF |
| `make checks` | The project's own checks: flat timing, clock insertion and skew, SLVT share, no barred cell in the final netlists (`check-dont-use`), IR drop of both levels, the top's drop with each partition fed over its supply pins (`check-top-ir`, the top's drop with each partition fed over its crossings, beside sign-off's), partition budgets, utilization |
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
| `signoff/` | Sign-off configurations and the locked limits; open items stand in the locked `tb/pending` (the ECO's `cells_added` goal on e8), since sign-off takes one list |
| `doc/` | Plan, interface specification, design review, verification, PLL views, scan, integration notes |
| `runs/` | The table of runs (`runs.csv`) and a record of each run that decided something; `signoff.csv` is written by `signoff run ... --record` (last: partition r20 and the shipped top e8 of release 1.4, from runs with `--only` in the development checkout, r20's after its whole sign-off; release 1.1's top t19), and sign-off's `record` check compares later runs with it |
| `tests/` | Own test cases and check harnesses |
