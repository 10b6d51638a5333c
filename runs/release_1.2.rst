Release 1.2
===========

Release 1.2 is commit 3823b8427865931e7d15c57735cfeb78d64f7908 of main,
named by its commit alone. It ships release 1.1's top with one functional ECO (ECO of release
1.2): the idle DMA bus at the north edge reads zero, and the ``ID`` register
reads ``0x0ac10002``. The partition is r16 of releases 1.0 and 1.1. Beside
the ECO (``eco/``, ``scripts/eco/``, ``flow/groningen_acl_eco/``,
``signoff/groningen_acl_eco*.toml``, ``designs/groningen_acl_eco.json``),
it differs from release 1.1 in ``make signoff``, CI and the hand-off, which
now take the shipped top; in the four-state harness's check of idle data;
in the bench cases for the partition's six mutant survivors of release
1.1's second draw (commit 2b3c745), with their patches under
``tests/cases/mutants/``; in ``make budget-readback``; in the new rows of
``runs/signoff.csv`` for the shipped top; and in records and documents.
``rtl/``, the constraints and the flow scripts of release 1.1 are as they
were, so ``make`` still builds release 1.1's databases, and ``signoff
lock`` passes with ``rtl/`` among the locked files.

The release was built and judged on a fresh clone of 3823b84 with
``build/`` empty, with ``YOSYS_MAX_THREADS=1`` and an empty HOME for each
command. Its partition is r16 again and its release 1.1 top is t19 again,
each DEF byte for byte that of the scratch checkout in which the ECO was
developed, and the ECO's layout (e3) is byte for byte the DEF of that
checkout's e3. The partition's abstract and Liberty views are byte for
byte the same in both; the GDS files differ only in the dates of their
headers, and KLayout's comparison finds their layouts the same. The ECO
stage reads the partition's files and writes none of them.

Beside ``make signoff`` ran the shipped top's release run, described below. CI had run on a clean clone of
commit 337b1be, whose sources equal the release's but for records and
documents (24 minutes, 25 of 25 steps), before the release clone was made.

``make signoff`` took 89 minutes:

::

    signoff: results
      layout-acl_port: PASS (5 min)
      signoff-acl_port: PASS (30 min)
      layout-groningen_acl: PASS (4 min)
      layout-groningen_acl_eco: PASS (1 min)
      signoff-groningen_acl_eco: PASS (45 min)
      scan-shift-acl_port: PASS (2 min)
      scan-shift-groningen_acl_eco: PASS (10 min)
      four-state-eco: PASS (0 min)
      check-flat: PASS (6 min)
      check-clocks: PASS (0 min)
      check-budgets: PASS (0 min)
      check-slvt: PASS (0 min)
      check-ir: PASS (0 min)
      check-top-ir: PASS (0 min)
      check-utilization: PASS (0 min)
    signoff: every level passed sign-off and every check passed

Both levels of the shipped design are signed off, and every own check
passes on the shipped layouts. Release 1.1's top (t19) was built on the way
and was not signed off again in this run; ``make signoff-groningen_acl``
still does that.

The partition
-------------

The whole sign-off of r16 ended in SIGNOFF PASS (28 checks passed, 30
minutes), with release 1.1's figures; its bench now holds the cases for the
partition's six survivors of release 1.1's second draw (Verification,
section "Second draw at the partition").

::

    figures: ... synth_cells=27419 die_area_um2=39646 cell_area_um2=5296.4 power_mw=329.76
             setup_slack_ns=0.005388 hold_slack_ns=0.013166
    PASS  ir           drop/VDD 0.64943 % (at most 1), drop/VSS 0.61686 % (at most 1)
    PASS  drc          3 of 3 items passed, 1748 s
    PASS  mutants      3 of 3 items passed, 1825 s (29 of 30 caught, 1 set aside; control 18 of 20)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS acl_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The default draw's three survivors are those of release 1.1, argued in the
verification notes. The second draw was run again on the new bench outside
the release (30 of 30 and 19 of 20 caught; Verification, section "Second
draw at the partition"), not in a release run of the partition, which was
not made for release 1.2.

The shipped top
---------------

The shipped top's whole sign-off, the step of ``make signoff``, ran every
check to the end in 45 minutes and ended in SIGNOFF PASS:

::

    PASS  rebuilt, size, structure, parasitics, equiv, electrical, slack, corners, crossings,
          placement, design, grid, rtl, bench, coverage, clocks, exceptions, constrained, sdc,
          power, macros, gatesim, lvs, routing
    PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline, clock_tree,
                       placement with the 61 swept cells excepted: 0 changes)
    PASS  ir           drop/VDD 1.7896 %, drop/VSS 1.6824 %, drop/VDD_PLL 0.012857 % (at most 2)
    PASS  mutants      3 of 3 items passed, 1411 s (29 of 30 caught, 1 set aside; control 19 of 20, 1 proved equivalent)
    PASS  drc          3 of 3 items passed, 2742 s (442 of the die's 2209 windows; 0 wires, vias or
                       pins missing from the GDS; markers only in the 16 rules that stock blocks break)
    PASS  levels       build/signoff/acl_port/report.json says PASS
    PASS  goals        cells_added 776 (at most 809), cells_moved 0 (at most 0), bench_port_mpps 700,
                       bench_latency_cycles 18, die_area_um2 2.168e+05
    PASS  record       20 of 20 items passed
    figures: cells_added=776 cells_removed=61 cells_resized=0 cells_moved=0 nets_rerouted=1749
             synth_cells=13167 cell_area_um2=3800.4 wire_length_um=5.861e+05 power_mw=1343.8
             setup_slack_ns=0.014827 hold_slack_ns=0.014394
    SIGNOFF PASS groningen_acl_eco: 31 passed; not applicable: lock, antenna, faults

``lock`` is not applicable in the clone, which has no locked copy beside it;
``signoff lock`` passes in the development checkout. The mutant survivors
are the port gate's first stage at link 3 and a field lookup's
``match_valid`` stuck at 1, argued in the verification notes. The ECO's
figures and the comparison with t19 are in the ECO's run record, section
"Shipped layout (e3)"; the figures of this run equal those there.

The scan shift passed through all 40 chains of the shipped netlist with the
partitions' netlists inside, and the four-state run on the patched RTL saw
no unknown control output and ``dma_n_data`` at zero in every sample with
``dma_n_valid`` low.

``signoff run signoff/groningen_acl_eco.toml --release --seed 2`` ran on the
same build and ended in SIGNOFF PASS (31 checks passed; not applicable:
lock, antenna, faults). It was started once the ECO's layout was built,
beside the whole run; when free memory fell to 2.1 GB a minute in, a
watchdog stopped it. Started again after the whole run's first checks, it
was stopped by hand once it became clear that its DRC at four jobs would
not end in time, and it was run a third time, from the start, at twelve
jobs once the whole run had ended (30 minutes, beside the own checks and
the hand-off). Its DRC ran on a second draw of 442 of the 2,209 windows,
with no marker beyond the rules that stock blocks break and nothing missing
from the GDS. Its draw of mutants caught 29 of 30 (two more proved
equivalent, one set aside) and 20 of 20 control mutants; the one survivor,
the first stage of link 1's port gate never reset, is equivalent at the
pins, as in releases 1.0 and 1.1.

The own checks
--------------

::

    check-flat: PASS, setup WNS 8.8 ps, hold WNS 13.2 ps over 4 sessions
    check-clocks: PASS, insertion at most 470.9 ps (limit 650), skew across partitions at most 56.6 ps (limit 120) at 3 corners
    check-budgets: PASS, every timed port group within its budget, least margin 5.2 ps at func:SS u_port2/res_data[30]
    check-slvt: PASS, SLVT 8.9% of all 165760 cells (limit 32%)
    check-ir: VDD: 0.649% (acl_port) + 1.790% (groningen_acl) = 2.439% (limit 3%)
    check-ir: VSS: 0.617% (acl_port) + 1.682% (groningen_acl) = 2.299% (limit 3%)
    check-top-ir: VDD: 0.898% (top) + 0.649% (u_port?) = 1.548% (limit 3%)
    check-top-ir: VSS: 0.917% (top) + 0.617% (u_port?) = 1.534% (limit 3%)
    check-utilization: PASS, reported 60.0% placed against the 62% start target

Flat setup fell from +10.0 ps (t19) to +8.8 ps, on a top path that the ECO
did not touch (run record Flat timing of e3 with r16); the least budget
margin rose from 4.9 to 5.2 ps. ``make budget-sdc`` was run on the same
sessions in the development checkout after the release commit and rewrote
``constraints/budgets/acl_port.sdc`` from e3 with r16. Its constraints are
unchanged and only its comments moved; ``make budget-readback`` on r16
passes with it (least setup margin 3.4 ps on ``desc_data``).

Hand-off views
--------------

``make handoff handoff-check handoff-check-bad`` in the same clone, after
``make signoff``, took 56 seconds. It wrote the partition's views and the
shipped top's into ``build/handoff/``; the top's netlist there equals the
ECO's final netlist, and ``handoff-check`` ended in ``handoff-check: PASS,
31 views read back``. Each of the three bad copies failed as it must. The
README's floorplan picture was drawn from the development checkout's e3,
whose DEF equals the clone's.

What was not run
----------------

* DRC covers samples only: the default draw of 83 of the partition's 414
  windows (and a second in release 1.1), and two draws of 442 of the top's
  2,209; the overlap of the draws was not compared.
* Release 1.1's top was not signed off whole in this release; its slack,
  power and drop were run on the development checkout's t19 for the ECO's
  comparison.
* No release run of the partition was made for release 1.2; its second draw
  of mutants was run with ``--only``.
* The ECO's layout stage is checked by sign-off's frozen, equiv and rtl
  checks and by CI's proofs; the netlist patch script has no test of its
  own on a bad input beyond CI's proof of release 1.1's netlist, which must
  fail.
