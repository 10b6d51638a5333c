Release 1.1
===========

Release 1.1 is commit f9525d7b06876500a3cc07870cd10aba3f8cafa6 of main,
named by its commit alone. It differs from release 1.0 (commit 1f250fb) in
the top's power grid over the partitions and a second round of the top's
shift-mode hold repair (commit f741037, the fourth attempt at the top's
static drop, in the top's sign-off record, section t19), the renewed top
rows of ``runs/signoff.csv`` and the empty pending list (commit f9525d7),
the bench changes of commits 3fb2bbb and 4da98b5 with their mutant cases,
the own drop sum's reading of an open check (ec480a7), the scan shift's
compile flag (01a7737), and records and documents. The RTL is that of
release 1.0.

The release was built and judged on a fresh clone of f9525d7 with
``build/`` empty, on 8 layout threads, with ``YOSYS_MAX_THREADS=1`` and an
empty HOME for each command. The clone's partition is run r16 again, its DEF
byte for byte that of release 1.0, and its top is run t19, byte for byte the
DEF of the scratch top on which the grid was chosen. Beside ``make signoff``
ran the partition's release run from the end of the partition's layout on,
the top's release run from the end of the partition's whole run on, and CI
on a clean clone of the same commit (60 minutes, 20 of 20 steps), so the
times below are those of a loaded machine.

``make signoff`` took 170 minutes:

::

    signoff: results
      layout-acl_port: PASS (9 min)
      signoff-acl_port: PASS (64 min)
      layout-groningen_acl: PASS (14 min)
      signoff-groningen_acl: PASS (86 min)
      scan-shift-acl_port: PASS (6 min)
      scan-shift-groningen_acl: PASS (26 min)
      four-state: PASS (0 min)
      check-flat: PASS (9 min)
      check-clocks: PASS (0 min)
      check-budgets: PASS (0 min)
      check-slvt: PASS (0 min)
      check-ir: PASS (0 min)
      check-top-ir: PASS (0 min)
      check-utilization: PASS (0 min)
    signoff: every level passed sign-off and every check passed

Both levels are signed off, and every own check passes, ``check-ir`` on
sign-off's own drop figures among them.

The partition
-------------

The whole sign-off of r16 ended in SIGNOFF PASS again (28 checks passed, 64
minutes), with the figures of release 1.0 and of the sign-off record:

::

    figures: ... synth_cells=27419 die_area_um2=39646 cell_area_um2=5296.4 wire_length_um=3.9765e+05
             power_mw=329.76 period_ns=0.714 setup_slack_ns=0.005388 hold_slack_ns=0.013166
    PASS  ir           drop/VDD 0.64943 % (at most 1), drop/VSS 0.61686 % (at most 1)
    PASS  drc          3 of 3 items passed, 3790 s (83 of the die's 414 windows)
    PASS  mutants      3 of 3 items passed, 3864 s (29 of 30 caught, control 18 of 20)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS acl_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/acl_port.toml --release --seed 2`` ran on the same
build, beside the whole run, and ended in SIGNOFF PASS (28 passed, 66
minutes). Its DRC ran on a second draw of 83 of the 414 windows and found
nothing beyond the stock rules (0 wires, vias or pins missing from the GDS,
0 cells differing). Its draw of mutants caught 26 of 30 (at least 85%) and
18 of 20 control mutants (at least 70%), and left six survivors, which no
bench run reaches yet and which have not been analysed:

* ``accum_bank.sv`` line 230: ``gen_bank[6].u_bank.clause_bit[30]`` stuck at 0
* ``update_xbar.sv`` line 379: ``end_valid`` inverted in ``end_valid && end_header.packet``
* ``accum_bank.sv`` line 93: a constant bit inverted in ``if (unit_reset)``, in the logic of ``gen_bank[1].u_bank.scrub_pending``
* ``update_xbar.sv`` line 271: ``front[42]`` stuck at 1 in ``front.bank_low[i] & front.bank_low[k]``
* control: ``port_ingress.sv`` line 351, ``!rst && !core_reset`` stuck at 1 in the logic of ``ready_next``
* control: ``accum_bank.sv`` line 151, ``issue_kind == ISSUE_UPDATE`` stuck at 1, the default draw's survivor of the same line

The top
-------

The top's whole sign-off of t19, the step of ``make signoff``, ran every
check to the end in 86 minutes and ended in SIGNOFF PASS:

::

    PASS  rebuilt, size, structure, design, parasitics, electrical, slack, corners, equiv, rtl,
          placement, crossings, coverage, power, bench, grid, gatesim, macros, exceptions, clocks,
          constrained, sdc, lvs, routing, levels, goals
    PASS  ir           3 of 3 items passed, 2067 s
            drop/VDD: 1.7896 % (at most 2), 12.5 mV at u_port0 (88.62, 348.975)
            drop/VSS: 1.6824 % (at most 2), 11.8 mV at u_port3 (378.132, 115.695)
            drop/VDD_PLL: 0.012857 % (at most 2), 0.09 mV at u_pll (233.312, 234.36)
    PASS  mutants      3 of 3 items passed, 2462 s (29 of 30 caught, 1 set aside; control 19 of 20, 1 proved equivalent)
    PASS  drc          3 of 3 items passed, 5160 s (442 of the die's 2209 windows, 0 violations)
    PASS  record       20 of 20 items passed
    figures: ... synth_cells=13156 die_area_um2=2.168e+05 cell_area_um2=3739.6 wire_length_um=5.8159e+05
             power_mw=1342.6 setup_slack_ns=0.020112 hold_slack_ns=0.01433
    SIGNOFF PASS groningen_acl: 30 passed; not applicable: lock, frozen, antenna, faults

The drop figures are those of the scratch run on which the grid was chosen,
to the digit, since the layout is the same. The default draw of mutants left
two survivors: the first stage of link 3's port gate never reset, equivalent
at the pins as on release 1.0 (the verification notes give the argument),
and, among the control mutants, a lookup's ``match_valid`` stuck at 1,
which loads result registers that nothing reads in that cycle (the same
notes). The PLL's reference inverted, a survivor of release 1.0's default
draw, is caught by the bench of commit 3fb2bbb.

``signoff run signoff/groningen_acl.toml --release --seed 2`` was started on
the same build once the partition's whole run had ended, beside the top's
whole run, the top's scan shift and CI. When free memory fell to 1.7 GB, 13
minutes in, a watchdog stopped it; it was started again once the top's whole
run had passed its memory peak, and ended in SIGNOFF PASS (30 checks passed;
not applicable: lock, frozen, antenna, faults). Its DRC ran on a second draw
of 442 of the die's 2,209 windows with no marker beyond the stock rules, and
its draw of mutants left one survivor, the first stage of link 1's port gate
never reset, equivalent at the pins as in release 1.0's second draw.

The own checks
--------------

::

    check-flat: PASS, setup WNS 10.0 ps, hold WNS 13.2 ps over 4 sessions
    check-clocks: PASS, insertion at most 470.9 ps (limit 650), skew across partitions at most 56.6 ps (limit 120) at 3 corners
    check-budgets: PASS, every timed port group within its budget, least margin 4.9 ps at func:SS u_port2/res_data[30]
    check-slvt: PASS, SLVT 8.9% of all 165045 cells (limit 32%)
    check-ir: VDD: 0.649% (acl_port) + 1.790% (groningen_acl) = 2.439% (limit 3%)
    check-ir: VSS: 0.617% (acl_port) + 1.682% (groningen_acl) = 2.299% (limit 3%)
    check-ir: PASS, worst core rail 2.439% over 2 levels (limit 3%)
    check-top-ir: VDD: 0.898% (top) + 0.649% (u_port?) = 1.548% (limit 3%)
    check-top-ir: VSS: 0.917% (top) + 0.617% (u_port?) = 1.534% (limit 3%)
    check-top-ir: PASS on VDD VSS
    check-utilization: PASS, reported 60.0% placed against the 62% start target

Flat setup fell from +21.2 ps (t18) to +10.0 ps and the least budget margin
from 9.7 ps to 4.9 ps, with the top's new hold buffers on the link inputs;
flat hold rose from +2.5 ps to +13.2 ps. ``make budget-sdc`` was run on
these flat sessions after ``make signoff`` and rewrote
``constraints/budgets/acl_port.sdc`` from t19 with r16. Its constraints
are unchanged; the clock figures of its comments moved by up to 5 ps and
the recorded margins by up to 98 ps (``desc_ready`` setup from 118.2 to
20.4 ps). The file has not been read back on r16.

Hand-off views
--------------

``make handoff handoff-check handoff-check-bad`` in the same clone, after
``make signoff``, took 1 minute 44 seconds. It wrote 12 files for the
partition and 17 for the top into ``build/handoff/``, and ended in
``handoff-check: PASS, 31 views read back``; each of the three bad copies
failed as it must (a fast view no faster than SS, a renamed pin, an SDC
that sources a file of the sign-off command). The top's routed picture,
``runs/groningen_acl_route.png``, was drawn from this clone's GDS by
``make top-picture-route``; the dense M6 over the partitions covers most of
it.

What was not run
----------------

* DRC covers samples only: two draws of 83 of the partition's 414 windows
  and two of 442 of the top's 2,209; the overlap of the draws was not
  compared.
* No ``--seed`` draw beyond the second at either level.
