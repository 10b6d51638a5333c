Release 1.3
===========

Release 1.3 is commit ced34d7d5f721e8002d2d8d8cfd15fabfc43ded0 of main,
named by its commit alone. It gates each of the partition's 60
SRAM clock pins by its accesses (Design plan, section "SRAM clocks"; power
record of release 1.3) and ships the top of release 1.2, with its ECO,
rebuilt on the gated partition's views. The partition is r19 and the
shipped top e6, release 1.2's ECO stage on t22. ``ID`` still reads
``0x0ac10002``, and nothing that the chip sees at the pins changes.

A first build of release 1.3, commit e461ea0 (partition r18, shipped top
e4), signed off both levels but missed the partition budget on
``res_data`` (section "First build: commit e461ea0" below). Commit ced34d7
differs from it in the partition's repair on extracted wires, which now
sets every output port buffer to a ``BUFx4`` and keeps it from sizing (run
record of the partition's routing, section "Release 1.3: strong output
port buffers"), in the ECO's frozen exceptions and its ``cells_added`` goal
(843, by the same derivation), in the top's equivalence proofs, which take
the stages of the top's synthesis as hints (tools notes, section
Equivalence), and in records.

The release was built and judged on a fresh clone of ced34d7 with
``build/`` empty, with ``YOSYS_MAX_THREADS=1`` and an empty HOME for each
command. Its partition's DEF and views and the shipped top's DEF are byte
for byte those of the development checkout's r19 and e6, and its
partition's placement and global routing those of r18. Later commits change
records and documents, and the partition's routing repair script only in
form (the port driver cell passed as an argument, a comment): rebuilt with
it, r19's final DEF and fast view are byte for byte the clone's.

``make signoff`` took 169 minutes (01:55 to 04:44), alone on the machine
but for a CI run from its 132nd minute on:

::

    signoff: results
      layout-acl_port: PASS (8 min)
      signoff-acl_port: PASS (49 min)
      layout-groningen_acl: PASS (8 min)
      layout-groningen_acl_eco: PASS (2 min)
      signoff-groningen_acl_eco: PASS (81 min)
      scan-shift-acl_port: PASS (5 min)
      scan-shift-groningen_acl_eco: PASS (28 min)
      four-state-eco: PASS (0 min)
      check-flat: PASS (12 min)
      check-clocks: PASS (0 min)
      check-budgets: PASS (0 min)
      check-slvt: PASS (0 min)
      check-ir: PASS (0 min)
      check-top-ir: PASS (0 min)
      check-utilization: PASS (0 min)
      abstract-compare: PASS (9 min)
    signoff: every level passed sign-off and every check passed

The partition (r19)
-------------------

::

    PASS  slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions, equiv, rtl,
          crossings, structure, design, size, placement, grid, macros, routing, lvs, gatesim, bench, coverage, goals
    PASS  power        3 of 3 items passed      power_mw 142.12 (goal at most 230)
    PASS  ir           2 of 2 items passed      VDD 0.48%, VSS 0.46%
    PASS  drc          3 of 3 items passed      83 of 414 windows; 40,453 markers, all in 10 rules that stock blocks break too
    PASS  mutants      3 of 3 items passed      29 of 30 (96.7%), 5 set aside; control 18 of 20
    PASS  record       19 of 19 items passed
    figures: synth_cells=27254 placed_cells=35946 cell_area_um2=5380.9 setup_slack_ns=0.012659 hold_slack_ns=0.012282 port_skew_ns=0.030027
    SIGNOFF PASS acl_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The mutant survivors are those of r18's default draw: ``request_enable[1]``
stuck at 1 in field 0's ``read_way``, and the control survivors in bank
14's ``acc_read_enable`` and bank 10's ``issue_scrub``, each argued in the
verification notes.

``signoff run signoff/acl_port.toml --release --seed 2`` on the same clone,
after ``make signoff`` and beside CI and the runs below, ended in SIGNOFF
PASS (28 checks; not applicable: lock, frozen, antenna, rebuilt, levels,
faults). Its DRC ran on a second draw of 83 of the 414 windows, with 38,797
markers in 11 rules that stock blocks break too and nothing else; its
mutants caught 30 of 30 and 18 of 20 control mutants, whose survivors are
those of r18's second draw (the stuck-at-1 terms of ``attr_enable`` in bank
11 and ``acc_read_enable`` in bank 14, argued in the verification notes).

The shipped top (e6)
--------------------

::

    PASS  rebuilt, size, structure, parasitics, equiv, electrical, slack, corners, crossings,
          placement, design, grid, rtl, bench, coverage, clocks, exceptions, constrained, sdc,
          macros, gatesim, lvs, routing
    PASS  frozen       7 of 7 items passed (the 57 swept cells excepted)
    PASS  power        4 of 4 items passed    power_mw 594.15 (goal at most 945)
    PASS  ir           3 of 3 items passed    VDD 0.77%, VSS 0.73%, VDD_PLL 0.013% (at most 2)
    PASS  mutants      3 of 3 items passed    29 of 30, control 19 of 20: link 3's port gate first stage, a lookup's match_valid stuck at 1
    PASS  drc          3 of 3 items passed    442 of 2,209 windows; 1,270,607 markers, all in the 17 rules that stock blocks break
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed    cells_added 808 (at most 843), cells_moved 0
    PASS  record       20 of 20 items passed
    figures: synth_cells=13676 placed_cells=29784 cell_area_um2=3830.7 setup_slack_ns=0.014183 hold_slack_ns=0.012476
    SIGNOFF PASS groningen_acl_eco: 31 passed; not applicable: lock, antenna, faults

The scan shift passed through all chains of the shipped netlist with the
partitions' netlists inside, and the four-state run on the patched RTL
passed.

The own checks
--------------

::

    check-flat: PASS, setup WNS 14.2 ps, hold WNS 12.3 ps over 4 sessions
    check-clocks: PASS, insertion at most 502.7 ps (limit 650), skew across partitions at most 90.8 ps (limit 120) at 3 corners
    check-budgets: output res_data[*]     max    428.0      392.7     35.3  func:SS u_port3/res_data[21]
    check-budgets: PASS, every timed port group within its budget, least margin 27.4 ps at func:FF u_port1/res_data[6]
    check-slvt: PASS, SLVT 7.7% of all 168820 cells (limit 32%)
    check-ir: PASS, worst core rail 1.253% over 2 levels (limit 3%)
    check-top-ir: VDD: 0.737% (top) + 0.481% (u_port?) = 1.219% (limit 3%)
    check-top-ir: VSS: 0.759% (top) + 0.464% (u_port?) = 1.223% (limit 3%)
    check-top-ir: PASS on VDD VSS
    check-utilization: PASS, reported 60.2% placed against the 62% start target

The budget SDC was renewed from e6 with r19 on this clone (``make
budget-sdc BUDGET_TOP_RUN=e6 BUDGET_PARTITION_RUN=r19
CHECKS_TOP_RUN=build/signoff/groningen_acl_eco``): its constraints are
unchanged and its comments give the top's use on e6. ``make
budget-readback`` passes on r19 in both modes (least setup slack 13.3 ps in
func, least hold slack 16.3 ps, ``scan_in`` at FF), run in the development
checkout, whose r19 equals the clone's.

Before and after
----------------

r16 and e3 are release 1.2's (see the first build's tables below, which
give their figures in full); r18 and e4 the first build's; r19 and e6 this
release's, from their whole sign-off runs on the clone. Times in ps.

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - r16
     - r18
     - r19
   * - Power in the workload (mW)
     - 329.8
     - 142.1
     - 142.1
   * - Static drop, VDD and VSS
     - 0.65%, 0.62%
     - 0.48%, 0.46%
     - 0.48%, 0.46%
   * - Setup, func, SS / TT / FF
     - +5.4 / +90.0 / +127.9
     - +15.4 / +90.6 / +124.1
     - +12.7 / +90.3 / +124.0
   * - Hold, func and shift, SS / TT / FF
     - +33.2 / +20.6 / +13.2
     - +31.4 / +19.4 / +12.1
     - +31.4 / +19.7 / +12.3
   * - Setup, shift, SS / TT / FF
     - +3440.8 / +3521.1 / +3544.4
     - +3450.8 / +3526.0 / +3559.5
     - +3448.1 / +3525.7 / +3559.4
   * - Mean register clock arrival, SS; clock skew; port skew (limit 35.7)
     - 267.4; 50.8; 28.0
     - 288.5; 76.6; 30.0
     - 288.5; 77.1; 30.0
   * - Synthesized cells, placed cells, cell area
     - 27,419, 35,293, 5,296.4 um2
     - 27,254, 35,941, 5,379.4 um2
     - 27,254, 35,946, 5,380.9 um2
   * - Utilization
     - 60.9%
     - 61.1%
     - 61.1%

.. list-table:: Shipped top
   :header-rows: 1

   * - Figure
     - e3
     - e4
     - e6
   * - Power in the workload (mW)
     - 1,343.8
     - 593.7
     - 594.1
   * - Static drop at the top, VDD and VSS; both levels
     - 1.79%, 1.68%; 2.439%, 2.299%
     - 0.90%, 0.98%; 1.382%, 1.440%
     - 0.77%, 0.73%; 1.253%, 1.189%
   * - Setup, func, SS / TT / FF
     - +14.8 (worst of both modes)
     - +15.0 / +122.8 / +179.0
     - +14.2 / +118.8 / +169.7
   * - Hold, func, SS / TT / FF
     - +14.4 (worst of both modes)
     - +33.4 / +21.5 / +13.4
     - +35.3 / +23.0 / +14.5
   * - Hold, shift, SS / TT / FF
     - as above
     - +33.4 / +21.5 / +13.4
     - +35.3 / +23.0 / +12.5
   * - Setup, shift, SS / TT / FF
     - not kept
     - +5781.9 / +6079.6 / +6234.9
     - +5786.2 / +6085.7 / +6244.3
   * - Core insertion, SS (flat); skew across partitions
     - 470.9; 56.6
     - 502.7; 85.7
     - 502.7; 90.8
   * - Clock skew, port skew, clock slew at the top
     - not kept
     - 71.4, 56.5, 31.5
     - 53.6, 40.4, 34.3
   * - Flat timing, setup and hold
     - +8.8, +13.2
     - +3.2, +12.1
     - +14.2, +12.3
   * - Least partition budget margin
     - +5.2 (``res_data[30]``)
     - -17.6 (``res_data[0]``)
     - +27.4 (``res_data[6]``, hold); ``res_data`` setup +35.3
   * - SLVT share, all cells of both levels
     - 8.9%
     - 7.3%
     - 7.7%
   * - Synthesized cells, placed cells, cell area
     - 13,167, 29,335, 3,800.4 um2
     - 13,597, 30,340, 3,828.8 um2
     - 13,676, 29,784, 3,830.7 um2
   * - Utilization
     - not kept
     - 76.2%
     - 76.2%
   * - Cells added by the ECO (goal)
     - 
     - 815 (837)
     - 808 (843)

``runs/signoff.csv`` was renewed on the same clone by ``signoff run ...
--record --only design,size,placement,routing,parasitics,slack,corners,
electrical,exceptions,constrained,sdc,power,bench`` at each level (r19 and
e6, 13 checks passed each, the figures equal to the whole runs'); the whole
runs' ``record`` checks had passed against r18's and e4's figures.

Hand-off views
--------------

``make handoff handoff-check handoff-check-bad`` in the same clone, after
``make signoff``, took 2.1 minutes. It wrote r19's and e6's views into
``build/handoff/``; the top's netlist there equals the ECO's final netlist,
``handoff-check`` ended in ``handoff-check: PASS, 31 views read back``, and
each of the three bad copies failed as it must.

What was not run
----------------

* The shipped top's release run with a second draw (``signoff run ...
  --release --seed 2`` on e6) was started on the clone after ``make
  signoff`` and had passed 23 checks when the records were committed
  (rebuilt, placement, size, structure, equiv, design, frozen, rtl,
  parasitics, electrical, slack, corners, crossings, grid, lvs, macros,
  power, bench, exceptions, clocks, constrained, sdc, coverage), none
  failed; gatesim, ir, routing, mutants and DRC had not ended, and the
  session ended before them.
* DRC covers samples only: 83 of the partition's 414 windows and 442 of
  the top's 2,209, default draws.
* The top's release top t22 without the ECO was not signed off; its
  flow's figures are in the run record of the top's routing.

First build: commit e461ea0
---------------------------

The first build of release 1.3 was commit e461ea070e79c3a556cda37bf59d5914bee02b80 of main. It gates
each of the partition's 60 SRAM clock pins by its accesses (Design plan,
section "SRAM clocks"; power record of release 1.3) and ships the top of
release 1.2, with its ECO, rebuilt on the gated partition's views. The
partition is r18 and the shipped top e4, release 1.2's ECO stage on t20.
``ID`` still reads ``0x0ac10002``, and nothing that the chip sees at the
pins changes. Beside ``rtl/port/``, the SRAM wrappers and records, it
differs from release 1.2 in the partition's clock tree hooks (the gates are
placed beside their pins and hung on the register tree, and late leaves of
port registers are fed from higher up), in the top's routing repair (its
shift-mode hold rounds keep functional setup), in the ECO stage's patch
stamp, in the top's equivalence proof (hints from the routed database
before the repair), in the four-state check of the gate enables, in the
abstract comparison with release 1.2, in the power goals of the project's
sign-off configurations and in the ECO's goal on cells added.

The release was built and judged on a fresh clone of e461ea0 with ``build/``
empty, with ``YOSYS_MAX_THREADS=1`` and an empty HOME for each command. Its
partition's DEF and timing views are byte for byte those of the
development checkout's r18, and so are the release top's (t20) and the shipped top's (e4) DEFs. Later
commits change only records, documents and the order of CI's steps.

``make signoff`` took 212 minutes:

::

    signoff: results
      layout-acl_port: PASS (11 min)
      signoff-acl_port: PASS (75 min)
      layout-groningen_acl: PASS (16 min)
      layout-groningen_acl_eco: PASS (2 min)
      signoff-groningen_acl_eco: PASS (109 min)
      scan-shift-acl_port: PASS (9 min)
      scan-shift-groningen_acl_eco: PASS (46 min)
      four-state-eco: PASS (0 min)
      check-flat: PASS (13 min)
      check-clocks: PASS (0 min)
      check-budgets: FAIL (0 min)
      check-slvt: PASS (0 min)
      check-ir: PASS (0 min)
      check-top-ir: PASS (0 min)
      check-utilization: PASS (0 min)
      abstract-compare: PASS (0 min)
    signoff: NOT signed off

Both levels of the shipped design are signed off: the partition's and the
shipped top's whole ``signoff`` runs ended in SIGNOFF PASS, with the power
goals met. ``make signoff`` as a whole is not, because the project's
budget check fails on the partition's ``res_data`` outputs (see "The own
checks"). The run took 212 minutes because the partition's release run with
a second draw, the shipped top's release run and two CI runs shared the
machine with it for most of that time; release 1.2's took 89.

The partition
~~~~~~~~~~~~~

The whole sign-off of r18, the step of ``make signoff``, ended in SIGNOFF
PASS (28 checks passed, 75 minutes on the loaded machine), its ``record``
check against the figures that r18's run in the development checkout wrote
with ``--record``:

::

    PASS  slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions, equiv, rtl,
          crossings, structure, design, size, placement, grid, macros, routing, lvs, gatesim, bench, coverage
    PASS  power        3 of 3 items passed      power_mw 142.11 (goal at most 230)
    PASS  ir           2 of 2 items passed      VDD 0.48%, VSS 0.46%
    PASS  drc          3 of 3 items passed      83 of 414 windows; 40,407 markers, all in 10 rules that stock blocks break too
    PASS  mutants      3 of 3 items passed      29 of 30 caught, 5 set aside; control 18 of 20
    PASS  record       19 of 19 items passed
    figures: synth_cells=27254 cell_area_um2=5379.4 power_mw=142.11 setup_slack_ns=0.015435 hold_slack_ns=0.012124
    SIGNOFF PASS acl_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no locked copy beside
it. The mutant survivors are the three stuck-at-1 enables argued in the
verification notes (section "Release 1.3: SRAM clock gates").

``signoff run signoff/acl_port.toml --release --seed 2`` ran on the same
build, beside ``make signoff``, and ended in SIGNOFF PASS (28 checks
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults).
Its DRC ran on a second draw of 83 of the 414 windows, with 38,771 markers
in 11 rules that stock blocks break too and nothing else. Its mutants
caught 30 of 30 and 18 of 20 control mutants; the two survivors are the
stuck-at-1 terms of ``attr_enable`` (bank 11) and ``acc_read_enable`` (bank
14), argued in the verification notes.

The shipped top
~~~~~~~~~~~~~~~

The shipped top's whole sign-off ran every check to the end in 109 minutes
on the loaded machine and ended in SIGNOFF PASS:

::

    PASS  rebuilt, size, structure, parasitics, equiv, electrical, slack, corners, crossings,
          placement, design, grid, rtl, bench, coverage, clocks, exceptions, constrained, sdc,
          power, macros, gatesim, lvs, routing
    PASS  frozen       7 of 7 items passed (the 59 swept cells excepted)
    PASS  power        4 of 4 items passed    power_mw 593.73 (goal at most 945)
    PASS  ir           3 of 3 items passed    VDD 0.90%, VSS 0.98%, VDD_PLL 0.013% (at most 2)
    PASS  mutants      3 of 3 items passed    survivors: link 3's port gate first stage, a lookup's match_valid stuck at 1
    PASS  drc          3 of 3 items passed    442 of 2,209 windows; markers only in the 17 rules that stock blocks break
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed    cells_added 815 (at most 837), cells_moved 0
    PASS  record       20 of 20 items passed
    figures: synth_cells=13597 cell_area_um2=3828.8 power_mw=593.73 setup_slack_ns=0.015012 hold_slack_ns=0.013443
    SIGNOFF PASS groningen_acl_eco: 31 passed; not applicable: lock, antenna, faults

The mutant survivors are those of release 1.2's default draw, argued in
the verification notes. The scan shift passed through all chains of the
shipped netlist with the partitions' netlists inside (46 minutes), and the
four-state run on the patched RTL passed.

The own checks
~~~~~~~~~~~~~~

::

    check-flat: PASS, setup WNS 3.2 ps, hold WNS 12.1 ps over 4 sessions
    check-clocks: PASS, insertion at most 502.7 ps (limit 650), skew across partitions at most 85.7 ps (limit 120) at 3 corners
    check-budgets: output res_data[*] max: the top takes 445.6 ps against a budget of 428 (func:SS u_port3/res_data[0])
    check-budgets: FAIL, 1 problems
    check-slvt: PASS, SLVT 7.3% of all 169356 cells (limit 32%)
    check-ir: PASS, worst core rail 1.440% over 2 levels (limit 3%)
    check-top-ir: VDD: 0.953% (top) + 0.481% (u_port?) = 1.434% (limit 3%)
    check-top-ir: VSS: 1.042% (top) + 0.464% (u_port?) = 1.506% (limit 3%)
    check-utilization: PASS, reported 60.2% placed against the 62% start target
    compare-abstract: outline 177.984 x 222.75 um, 185 pins in the same order, shapes 183 on M4, 390 on M5, all equal

The missed budget is open (README, Known weaknesses; design review, finding
G4): the partition's hold repair turned 28 of its result port buffers into
``HB1xp67`` delay cells, and the top's long wires from those weak drivers
take 17.6 ps more than the top's share. Every other group keeps its budget,
the least by 10.5 ps (``desc_ready``), and each ``res_data`` path keeps
72.8 ps of setup across both levels. The budget SDC renewed from e4 with
r18 keeps the plan's budgets and reads back on r18 in both modes (``make
budget-readback`` in the development checkout). The abstract comparison
rebuilt release 1.2's partition from its commit in the same clone.

Before and after
~~~~~~~~~~~~~~~~

r16 is release 1.2's partition, rebuilt from its commit by ``make
abstract-compare`` and timed by ``signoff run ... --only
slack,clocks,placement,ir`` (its figures equal r16's recorded ones); e3 is
release 1.2's shipped top, whose figures come from its release record, since
its layout was not rebuilt; r18 and e4 are this release's, from their whole
sign-off runs. Times in ps, slack at each corner the worst of its mode.

.. list-table:: Partition, r16 and r18
   :header-rows: 1

   * - Figure
     - r16
     - r18
   * - Power in the workload (mW); by group in the power record
     - 329.8
     - 142.1
   * - Static drop, VDD and VSS
     - 0.65%, 0.62%
     - 0.48%, 0.46%
   * - Setup, func, SS / TT / FF
     - +5.4 / +90.0 / +127.9
     - +15.4 / +90.6 / +124.1
   * - Hold, func, SS / TT / FF
     - +33.2 / +20.6 / +13.2
     - +31.4 / +19.4 / +12.1
   * - Setup, shift, SS / TT / FF
     - +3440.8 / +3521.1 / +3544.4
     - +3450.8 / +3526.0 / +3559.5
   * - Hold, shift, SS / TT / FF
     - +33.2 / +20.6 / +13.2
     - +31.4 / +19.4 / +12.1
   * - Mean register clock arrival, SS / FF
     - 267.4 / 172.5
     - 288.5 / 185.1
   * - Clock skew, port skew (limit 35.7), clock slew
     - 50.8, 28.0, 32.6
     - 76.6, 30.0, 30.3
   * - SLVT share of the cells
     - 9.8%
     - 7.9%
   * - Synthesized cells, placed cells, cell area
     - 27,419, 35,293, 5,296.4 um2
     - 27,254, 35,941, 5,379.4 um2
   * - Utilization
     - 60.9%
     - 61.1%

.. list-table:: Shipped top, e3 and e4
   :header-rows: 1

   * - Figure
     - e3
     - e4
   * - Power in the workload (mW); by group in the power record
     - 1,343.8
     - 593.7
   * - Static drop at the top, VDD and VSS; both levels
     - 1.79%, 1.68%; 2.439%, 2.299%
     - 0.90%, 0.98%; 1.382%, 1.440%
   * - Setup, func, SS / TT / FF
     - +14.8 (worst of both modes)
     - +15.0 / +122.8 / +179.0
   * - Hold, func and shift, SS / TT / FF
     - +14.4 (worst of both modes)
     - +33.4 / +21.5 / +13.4
   * - Setup, shift, SS / TT / FF
     - not kept
     - +5781.9 / +6079.6 / +6234.9
   * - Core insertion to the partitions' registers, SS (flat); skew across partitions
     - 470.9; 56.6
     - 502.7; 85.7
   * - Clock skew, port skew, clock slew at the top
     - not kept
     - 71.4, 56.5, 31.5
   * - Flat timing, setup and hold
     - +8.8, +13.2
     - +3.2, +12.1
   * - Least partition budget margin
     - +5.2 (``res_data[30]``)
     - -17.6 (``res_data[0]``), open
   * - SLVT share, all cells of both levels
     - 8.9%
     - 7.3%
   * - Synthesized cells, placed cells, cell area
     - 13,167, 29,335, 3,800.4 um2
     - 13,597, 30,340, 3,828.8 um2
   * - Utilization
     - not kept
     - 76.2%

Hand-off views
~~~~~~~~~~~~~~

``make handoff handoff-check handoff-check-bad`` in the same clone, after
``make signoff``, took 2.6 minutes. It wrote the partition's views and the
shipped top's into ``build/handoff/``; the top's netlist there equals the
ECO's final netlist, and ``handoff-check`` ended in ``handoff-check: PASS,
31 views read back``. Each of the three bad copies failed as it must.

What was not run
~~~~~~~~~~~~~~~~

* The shipped top's release run with a second draw (``--release --seed 2``)
  was started beside ``make signoff`` and stopped by hand before its
  mutants and DRC, so that the whole run's DRC would end in time; the 26
  checks it had reached (among them slack, clocks, equiv, rtl, frozen,
  power, ir, lvs, routing, bench, coverage and gatesim) had passed.
* DRC covers samples only: 83 of the partition's 414 windows in each of two
  draws, and the default draw of 442 of the top's 2,209.
* e3's per-corner figures were not kept, and its layout was not rebuilt;
  the before-and-after table gives its worst figures from its release
  record.
* CI did not complete on the final sources on this machine: two runs beside
  the release runs ran out of memory (steps killed, and the top's proofs
  without an answer under that load), and no run was made alone
  afterwards. Every other step that ran to its end passed.
