Release 1.0
===========

Release 1.0 is commit 1f250fb569dd0bca63eb50d12eac19db31bbee9f of main, named by
its commit alone (no tag marks it). Its design files are those
of commit d6384ce; the commits between them change records and an analysis
script only. The release was built and judged on a clean clone of 1f250fb
with ``build/`` empty, on 8 layout threads. The clone's partition is run r16
and its top t18, byte for byte the layouts of the clean clone of d6384ce
made before it (first attempt, below).

``make signoff`` took 130 minutes, with the partition's release run beside
it from the partition's layout on and the top's release run from the end of
the top's scan shift on:

::

    signoff: results
      layout-acl_port: PASS (9 min)
      signoff-acl_port: PASS (48 min)
      layout-groningen_acl: PASS (7 min)
      signoff-groningen_acl: OPEN (64 min)
      scan-shift-acl_port: PASS (4 min)
      scan-shift-groningen_acl: PASS (28 min)
      four-state: PASS (0 min)
      check-flat: PASS (8 min)
      check-clocks: PASS (0 min)
      check-budgets: PASS (0 min)
      check-slvt: PASS (0 min)
      check-ir: FAIL (0 min)
      check-top-ir: PASS (0 min)
      check-utilization: PASS (0 min)
    signoff: NOT signed off

The partition is signed off. The top ends OPEN, with the static drop of its
two core rails as the only open items, and both stand on the pending list as
rows of the tool. ``check-ir`` fails because it adds sign-off's top drop to
the partition's (the pending row ``ir_sum``).

The partition
-------------

The whole sign-off of r16 ended in SIGNOFF PASS (28 checks passed, 48
minutes, beside the top's layout), with the figures of the sign-off record:

::

    figures: ... synth_cells=27419 die_area_um2=39646 cell_area_um2=5296.4 wire_length_um=3.9765e+05
             power_mw=329.76 period_ns=0.714 setup_slack_ns=0.005388 hold_slack_ns=0.013166
    PASS  ir           drop/VDD 0.64943 % (at most 1), drop/VSS 0.61686 % (at most 1)
    PASS  drc          3 of 3 items passed, 2816 s (83 of the die's 414 windows)
    PASS  mutants      3 of 3 items passed, 2900 s
    PASS  record       19 of 19 items passed
    SIGNOFF PASS acl_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/acl_port.toml --release`` on the same build ended in
SIGNOFF PASS too (28 passed, 45 minutes).

The top
-------

The top's whole sign-off of t18, the step of ``make signoff``, ran every
check to the end in 64 minutes:

::

    PASS  rebuilt, size, structure, design, equiv, parasitics, electrical, corners, slack, rtl,
          placement, crossings, coverage, grid, bench, gatesim, macros, power, exceptions, clocks,
          constrained, sdc, lvs, routing, levels, goals, record
    OPEN  ir           1 of 3 items passed, 1632 s
            fail drop/VDD: 3.6267 % (at most 2), 25.4 mV at u_port0 (88.62, 348.975) [open: tool: ...]
            fail drop/VSS: 3.6549 % (at most 2), 25.6 mV at u_port1 (378.132, 348.975) [open: tool: ...]
    PASS  mutants      3 of 3 items passed, 1934 s (28 of 30 caught, control 19 of 20)
    PASS  drc          3 of 3 items passed, 3841 s (442 of the die's 2209 windows, 0 violations)
    figures: ... synth_cells=13156 die_area_um2=2.168e+05 cell_area_um2=3593.5 wire_length_um=5.7342e+05
             power_mw=1342.2 setup_slack_ns=0.026204 hold_slack_ns=0.011871
    SIGNOFF OPEN groningen_acl (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, faults

The drop figures are those of every earlier run on t18 and of this
command's version 1.6d. The top's mutant check on the default draw left
two survivors, the port gate's first stage of link 3 (equivalent at the
pins, see the verification notes) and the PLL's reference clock inverted.
Bench commit 3fb2bbb, after this release, catches the second.

``signoff run signoff/groningen_acl.toml --release --seed 2`` ran on the
same build, with the seed's draw of mutants and of DRC windows. It was
started once beside the top's whole run and the scan shift and stopped when
free memory fell below 2.5 GB, then started again once the scan shift had
ended, and took 2 hours 6 minutes beside the whole run and later CI:

::

    PASS  every check but ir (29 passed)
    FAIL  ir           1 of 3 items passed, 2447 s
            fail drop/VDD: 3.6267 % (at most 2), 25.4 mV at u_port0 (88.62, 348.975) [open: tool: ...]
            fail drop/VSS: 3.6549 % (at most 2), 25.6 mV at u_port1 (378.132, 348.975) [open: tool: ...]
    PASS  mutants      3 of 3 items passed, 4087 s (27 of 30 caught, 2 others proved equivalent; control 20 of 20)
    PASS  drc          3 of 3 items passed, 7482 s (a second draw of 442 of the die's 2209 windows, 0 violations)
    SIGNOFF FAIL groningen_acl (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, faults

With ``--release`` an open item fails, so the two drop rows fail this run.
The seed's draw of mutants left three survivors: one lookup's
``way_hit[1]`` stuck at 1 in ``any_hit`` (``field_lookup.sv`` line 143),
the port gate's first stage at link 1 never reset (``reset_sync.sv`` line
15, equivalent at the pins), and the lock synchronizer's second stage on the
inverted clock (``sync_2ff.sv`` line 20). The bench of commit 3fb2bbb, after
this release, catches the first and the third (``make mutant-cases``).

The own checks
--------------

::

    check-flat: PASS, setup WNS 21.2 ps, hold WNS 2.5 ps over 4 sessions
    check-clocks: PASS, insertion at most 465.7 ps (limit 650), skew across partitions at most 55.4 ps (limit 120) at 3 corners
    check-budgets: PASS, every timed port group within its budget, least margin 9.7 ps at func:SS u_port3/res_data[23]
    check-slvt: PASS, SLVT 9.3% of all 163556 cells (limit 32%)
    check-top-ir: VDD: 1.173% (top) + 0.649% (u_port?) = 1.823% (limit 3%)
    check-top-ir: VSS: 1.226% (top) + 0.617% (u_port?) = 1.843% (limit 3%)
    check-top-ir: PASS on VDD VSS
    check-utilization: PASS, reported 60.0% placed against the 62% start target
    check-ir: groningen_acl: the ir check did not run to a result (open): 3.6267 % ...
    check-ir: FAIL, 4 problems

``check-ir`` of this commit stopped at the top's open ir check without
adding anything. Since commit ec480a7 it takes an open check's figures, and
on this run's reports it then reads:

::

    check-ir: VDD: 0.649% (acl_port) + 3.627% (groningen_acl) = 4.276% (limit 3%)
    check-ir: VSS: 0.617% (acl_port) + 3.655% (groningen_acl) = 4.272% (limit 3%)
    check-ir: FAIL, 2 problems

Hand-off views
--------------

``make handoff handoff-check handoff-check-bad`` in the same clone, after
``make signoff``, took 1 minute 43 seconds. It wrote 13 files for the
partition and 18 for the top into ``build/handoff/`` and ended in
``handoff-check: PASS, 31 views read back``; each of the three bad copies
(``handoff_ff_slow_delays``, ``handoff_pin_renamed``,
``handoff_sdc_source``) failed as it must.

First attempt
-------------

A clean clone of d6384ce was taken through the same steps first. Its
partition passed both runs with the same figures. Its top sign-off step was
stopped by the kernel when memory ran out, with the top's release run, the
partition's two runs and the top's scan shift beside it
(``Out of memory: Killed process ... (python3) ... anon-rss:12297508kB``),
and its second whole run and its release run were stopped before their DRC
ended. Every check that those runs finished gave this record's figures.
``make signoff`` therefore now runs one top sign-off at a time, and the
release runs above were started only where memory allowed.

Not run
-------

- A second DRC draw at the partition. Its release run used the first draw,
  83 of 414 windows.
- DRC on the other windows of each level. The top's two draws of 442
  windows each were not compared for overlap.
- A whole sign-off run with the bench changes after the release (commit
  3fb2bbb). Lock, design, bench, coverage and mutants passed at both levels
  on them, in CI on a clean clone of commit 01a7737 (20 of 20 steps in 35
  minutes).
