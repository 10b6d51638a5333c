Release 1.0
===========

The release was built and judged on a clean clone of commit d6384ce
("Sign-off record: figures of the fixed pacer and the second M7 strap"),
with ``build/`` empty, on 8 layout threads. The clone's partition is run
r16 and its top t18. r16 rebuilt byte for byte the DEF of the clone of
commit e20d0ee made before it, whose partition run also gave r15's figures.

``make signoff`` took 109 minutes:

::

    signoff: results
      layout-acl_port: PASS (9 min)
      signoff-acl_port: PASS (48 min)
      layout-groningen_acl: PASS (6 min)
      signoff-groningen_acl: FAIL (12 min)
      scan-shift-acl_port: PASS (5 min)
      scan-shift-groningen_acl: PASS (39 min)
      four-state: PASS (0 min)
      check-flat: PASS (11 min)
      check-clocks: PASS (0 min)
      check-budgets: PASS (0 min)
      check-slvt: PASS (0 min)
      check-ir: FAIL (0 min)
      check-top-ir: PASS (0 min)
      check-utilization: PASS (0 min)
    signoff: NOT signed off

The partition
-------------

The whole sign-off of r16 ended in SIGNOFF PASS (28 checks passed, 48
minutes, beside the top's layout). Its figures equal r15's:

::

    figures: ... synth_cells=27419 die_area_um2=39646 cell_area_um2=5296.4 wire_length_um=3.9765e+05
             power_mw=329.76 period_ns=0.714 setup_slack_ns=0.005388 hold_slack_ns=0.013166
    PASS  ir           drop/VDD 0.64943 % (at most 1), drop/VSS 0.61686 % (at most 1)
    PASS  mutants      all 29 of 30 caught, control 18 of 20 caught
    PASS  drc          the deck ran on 83 of the die's 414 windows
    SIGNOFF PASS acl_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/acl_port.toml --release`` on the same build, beside
the whole run, also ended in SIGNOFF PASS (28 passed, 47 minutes).

The top
-------

The top's step of ``make signoff`` (``signoff-groningen_acl``) failed after
12 minutes: the kernel stopped it when memory ran out, while the top's
release run, the partition's two runs and the top's scan shift ran beside
it (``Out of memory: Killed process ... (python3) ... anon-rss:12297508kB``).
The rest of ``make signoff`` went on: the scan shift, the four-state run and
the own checks ran on t18, the checks reading that run's netlist,
parasitics and power, which it had written before it stopped (the power
file equals the release run's). ``check-ir`` failed because the stopped run
left no drop figures. The top's whole run was then made again in the same
clone, beside the release run, into ``build/signoff/groningen_acl.whole``:

::

    PASS  rebuilt, size, structure, design, equiv, placement, crossings, parasitics, rtl, electrical,
          slack, corners, grid, power, coverage, lvs, exceptions, clocks, constrained, bench, sdc,
          macros, gatesim, routing
    OPEN  ir           1 of 3 items passed, 2197 s
            fail drop/VDD: 3.6267 % (at most 2), 25.4 mV at u_port0 (88.62, 348.975) [open: tool: ...]
            fail drop/VSS: 3.6549 % (at most 2), 25.6 mV at u_port1 (378.132, 348.975) [open: tool: ...]

This run was stopped 53 minutes in, with its DRC at 90 of 442 windows and
its mutant check not yet run, to give the release run the machine before
this record had to be written; it left no verdict. Every check it finished
passed but the drop rows of the pending list.

``signoff run signoff/groningen_acl.toml --release --seed 2`` ran on the
same build, beside the stopped run, with another draw of mutants and of DRC
windows:

::

    PASS  size, structure, design, rtl, crossings, equiv, parasitics, electrical, slack, corners,
          placement, lvs, exceptions, clocks, constrained, sdc, grid, bench, macros, power,
          coverage, routing, gatesim
    FAIL  ir           1 of 3 items passed, 3250 s
            fail drop/VDD: 3.6267 % (at most 2), 25.4 mV at u_port0 (88.62, 348.975) [open: tool: ...]
            fail drop/VSS: 3.6549 % (at most 2), 25.6 mV at u_port1 (378.132, 348.975) [open: tool: ...]
    PASS  mutants      3 of 3 items passed, 5303 s
    DRC still running when this record was written (180 of 442 windows after 102 minutes)

With ``--release`` an open item fails, so the drop rows of the pending list
fail this run, as they leave the whole run open. The seed's draw of mutants
left three survivors at the top that the first draw did not make: one
lookup's ``way_hit[1]`` stuck at 1 in ``any_hit`` (``field_lookup.sv`` line
143), the port gate's reset stuck inactive at another link's first stage
(``reset_sync.sv`` line 15, the class of survivor 5 of the first draw), and
the clock of the lock synchronizer's second stage inverted (``sync_2ff.sv``
line 20). No test has been written for them yet.

Figures of the top (t18, from the sign-off runs of this clone and the
record run of the clone of e20d0ee, whose layout is byte-identical): setup
+26.2 ps, hold +11.9 ps, 1,342.2 mW, cell area 3,593.5 um2, 27,131 placed
and 13,156 synthesized cells, wire length 573,416 um, die area 216,796 um2.

The own checks of ``make signoff`` on t18 and r16:

::

    check-flat: PASS, setup WNS 21.2 ps, hold WNS 2.5 ps over 4 sessions
    check-clocks: PASS, insertion at most 465.7 ps (limit 650), skew across partitions at most 55.4 ps (limit 120) at 3 corners
    check-budgets: PASS, every timed port group within its budget, least margin 9.7 ps at func:SS u_port3/res_data[23]
    check-slvt: PASS, SLVT 9.3% of all 163556 cells (limit 32%)
    check-utilization: PASS, reported 60.0% placed against the 62% start target
    check-top-ir: VDD: 1.173% (top) + 0.649% (u_port?) = 1.823% (limit 3%)
    check-top-ir: VSS: 1.226% (top) + 0.617% (u_port?) = 1.843% (limit 3%)
    check-top-ir: PASS on VDD VSS

The least budget margin fell from 18.9 ps (t17) to 9.7 ps, on a result
output of u_port3 at SS.

Hand-off views
--------------

``make handoff handoff-check handoff-check-bad`` in the same clone, after
``make signoff``, took 2 minutes 13 seconds. It wrote 13 files for the
partition and 18 for the top into ``build/handoff/`` and ended in
``handoff-check: PASS, 31 views read back``; each of the three bad copies
failed as it must.

Not run
-------

- A whole top run without ``--release`` that ends in a verdict. The first was
  stopped by the kernel, the second by hand before its DRC and mutants (see
  The top). Its checks that finished, and the release run's, pass but the
  drop rows, which would leave such a run OPEN.
- The DRC of t18: both top runs were stopped or still running before it
  ended. t17 passed DRC on 442 of 2,209 windows; t18 differs from it by the
  link pacer's few cells and the second M7 strap over the partitions, which
  uses the widths, spacings and via arrays of the existing straps.
- ``make check-ir`` on complete t18 figures: the stopped run left none. On
  sign-off's figures it sums 0.65% + 3.63% (VDD) and 0.62% + 3.65% (VSS),
  which fails as the pending row ``ir_sum`` says.
- Tests for the three new mutant survivors of the seed's draw.
- A second DRC draw at the partition (its release run used the first draw,
  83 of 414 windows).
- The integration notes, the budget SDC and the flat timing excerpt keep
  t17's and r15's figures where the release run gave no new ones; the
  release run's own figures are above.
