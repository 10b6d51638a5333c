Release 1.4
===========

Release 1.4 is commit b614d851cc1b5709a7f6bc1eaa42d21efedb78a8 of main,
named by its commit alone. It mends three faults of the RTL and two weaknesses of the PLL views and the
flow, and lays both levels out once more from the repaired sources. The
partition is r20 and the shipped top e8, release 1.2's ECO stage on t26.
``ID`` still reads ``0x0ac10002``; the pins, the outline, the floorplan and
the grid are release 1.2's. Later commits add records, the pending row of
the ECO's goal, the budget SDC renewed from the release's layouts and the
CI lanes' order; none changes a source or script that the layouts read.

.. list-table:: What changed
   :header-rows: 1

   * - Change
     - Where
     - Test or check, before and after
   * - A register read takes bit 98 alone for every part
     - ``rtl/port/port_ingress.sv``; the reference model's ``REG_READ`` and ``TOP_READ``
     - Bench phase ``register_halves`` (end of run ``config``): on the RTL before, ``EPOCH`` written ``0x12345678`` read ``0x24005678``, ``0x24001234``, ``0x24000000``, ``0x24000000`` in parts 0 to 3; after, ``0x24005678``, ``0x24001234``, ``0x24005678``, ``0x24001234``
   * - Top command responses wait in 16 entries, as many as the order queue
     - ``rtl/top/cfg_decoder.sv``
     - Bench phase ``command_rate`` (end of ``back_to_back``): before, after three ``TOP_READ`` the next word was taken at edge 24, not 16; after, every word two cycles after the one before
   * - Each link's port gate is cleared by the PLL's lock as well as by ``core_rst_n``, joined in a kit gate beside it
     - ``rtl/top/port_link.sv``, ``pll_if.sv``, ``reset_join.sv``, ``groningen_acl.sv``; the lock bound of 0.7 ns in the SDCs
     - Bench phase ``lock_traffic`` (end of ``resets``): before, 20 of 48 words offered at the first core edge after 12 losses of lock were taken and lost; after, none
   * - ``lock`` rated for 10 fF
     - ``views/acl_pll_*.lib`` (tables to 10 fF), PLL views page
     - Sign-off's electrical check on e8 against the new limit
   * - The barred cells kept out of every stage that sizes or inserts cells
     - each level's stage setup, the partition's routing repair; ``SDFH`` and ``ICG`` off the list
     - ``make check-dont-use``: r19 held 8,690 barred instances of 58 masters (3,860 ``HB1xp67`` and ``HB2xp67``), e6 none; r20 and e8 none

The three bench phases and their results before and after are in the
verification notes, section "Register halves, command slots and loss of
lock". Their figures before the mends come from the RTL of commit 64a75d0.

Runs
----

The release was judged on a fresh clone with ``build/`` empty and an
empty HOME: ``make signoff`` took 157 minutes (17:12 to 19:49). The clone
was made at commit c2f02b0 and moved to b614d85 during the run, before its
four-state step: the two commits differ only in ``tools/four_state.sh``,
which now reads the kit's SIMPLE cell models (the port gates' reset join is
a kit ``AND2``) and which no earlier step reads. The clone's final DEFs of
r20, t26 and e8 are byte for byte those of the development checkout.

::

    signoff: results
      layout-acl_port: PASS (3 min)
      signoff-acl_port: PASS (62 min)
      layout-groningen_acl: PASS (8 min)
      layout-groningen_acl_eco: PASS (1 min)
      signoff-groningen_acl_eco: FAIL (79 min)
      scan-shift-acl_port: PASS (4 min)
      scan-shift-groningen_acl_eco: PASS (36 min)
      four-state-eco: PASS (0 min)
      check-flat: PASS (5 min)
      check-clocks: PASS (0 min)
      check-budgets: PASS (0 min)
      check-slvt: PASS (0 min)
      check-dont-use: PASS (0 min)
      check-ir: PASS (0 min)
      check-top-ir: PASS (0 min)
      check-utilization: PASS (0 min)
      abstract-compare: PASS (4 min)
    signoff: NOT signed off

The shipped top's whole sign-off failed one item, one of the ECO's own
goals, and every other check passed (30)::

    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_added: 1030 (at most 1018)
    SIGNOFF FAIL groningen_acl_eco (not signed off): 30 passed; failed: goals; not applicable: lock, antenna, faults

The goal was set before the run as the patch's 954 gates and at most 64
buffers; the stage added 76 buffers (19 on the DMA clear, 4 putting the
patch's loads on failing decoder nets behind a buffer, 53 in its setup
repair, where the derivation left 24). The release's shipped top is
therefore not signed off. A ``signoff/pending`` beside ``tb/pending``
failed a CI run at once (``SIGNOFF ERROR: there are two lists of open
items, tb/pending and signoff/pending; keep one``). The miss stands in
``tb/pending``, whose locked copy now holds its row with the figure and
cause above, so a whole sign-off of e8 ends in SIGNOFF OPEN. The
partition's whole sign-off ended ``SIGNOFF PASS acl_port: 28 passed``.

.. list-table:: Release 1.3 and release 1.4, from the release clones' runs
   :header-rows: 1

   * - Figure
     - Release 1.3 (r19, e6)
     - Release 1.4 (r20, e8)
   * - Partition setup, hold (ps)
     - +12.7, +12.3
     - +7.0, +10.8
   * - Top setup, hold (ps)
     - +14.2, +12.5
     - +19.1, +6.5 (shift, FF)
   * - Flat setup, hold (ps)
     - +14.2, +12.3
     - +19.1, +0.2 (shift, SS)
   * - Insertion, skew across partitions, SS (ps)
     - 502.7, 90.8
     - 488.4, 50.3
   * - Partition port skew (ps)
     - 30.0
     - 14.0
   * - Power, partition and macro (mW)
     - 142.1, 594.1
     - 143.2, 600.5
   * - IR drop, both levels, VDD and VSS
     - 1.253%, 1.189%
     - 1.259%, 1.195%
   * - Budgets: ``res_data``, least margin (ps)
     - 392.7 of 428, 27.4
     - 398.9 of 428, 24.7
   * - SLVT share
     - 7.7%
     - 7.9%
   * - Placed cells, partition and top
     - 35,946, 29,784
     - 35,440, 33,197
   * - Mutants caught, partition and top (default draw, control)
     - 29 of 30 and 18 of 20 (r19); top not given here
     - 29 of 30 and 18 of 20; 29 of 30 and 19 of 20
   * - Barred instances in the final netlists, partition and top
     - 8,690 and 0 (the list as it is now)
     - 0 and 0

On the clone after ``make signoff``: ``make budget-sdc BUDGET_TOP_RUN=e8
BUDGET_PARTITION_RUN=r20`` renewed ``constraints/budgets/acl_port.sdc``,
and ``make budget-readback`` passed in both modes (least setup slack 6.6 ps
on ``desc_data``, least hold 13.8 ps on ``scan_in``). ``make handoff
handoff-check handoff-check-bad`` wrote and read back 31 views; the three
bad copies failed.

CI on release 1.4's sources: every one of its 28 steps passed, but not in
one run. Two runs on clean clones with an empty HOME, beside ``make
signoff``, lost ``eco-ci``, ``scan-shift-groningen_acl`` and
``layout-groningen_acl`` to the kernel's memory limit (their processes were
set to be stopped first, so that the release run kept going). Those steps
passed when run again in the same clone, and the top's three proofs, whose
group had raced on one folder of synthesis stages, passed in turn; the CI
lanes now run them in turn. Alone on a clean clone of commit 6b4e5ce, with
an empty HOME, ``.ci/run`` then passed 28 of 28 steps in 25 minutes.

What was not run in the release clone: the release runs with a second
draw (``--release --seed 2``) at either level (they were run later, below);
the rows of ``runs/signoff.csv`` come from runs with
``--only`` in the development checkout (r20 after its whole sign-off, e8),
and the release clone's ``record`` checks passed against them.

Later runs on the release's layouts
-----------------------------------

These ran in the development checkout on the same r20 and e8 (its final
DEFs are byte for byte the release clone's), after ``tb/pending`` took the
ECO goal's row. No source or script that the layouts read changed.

The shipped top's whole sign-off, ``make signoff-groningen_acl_eco`` with
r20's whole sign-off in place (92 minutes), ends open on the goal alone::

    OPEN  goals        5 of 6 items passed, 0 s
            fail cells_added: 1030 (at most 1018) [open: 1,030 cells added on e8 ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN groningen_acl_eco (not signed off): 31 passed; open: goals; not applicable: antenna, faults

The eight own checks then ran on that run's layout and parasitics, as in
``make signoff``::

    check-flat: PASS, setup WNS 19.1 ps, hold WNS 0.2 ps over 4 sessions
    check-clocks: PASS, insertion at most 488.4 ps (limit 650), skew across partitions at most 50.3 ps (limit 120) at 3 corners
    check-budgets: PASS, every timed port group within its budget, least margin 24.7 ps at func:FF u_port1/desc_ready
    check-slvt: PASS, SLVT 7.9% of all 170209 cells (limit 32%)
    check-dont-use: PASS, no barred master in 2 netlists
    check-ir: PASS, worst core rail 1.259% over 2 levels (limit 3%)
    check-top-ir: PASS on VDD VSS
    check-utilization: PASS, reported 60.2% placed against the 62% start target

The release runs with the second draw, each in a folder of its own:

* The partition, ``signoff run signoff/acl_port.toml --release --seed 2``
  (about 40 minutes): ``SIGNOFF PASS acl_port: 29 passed``. DRC ran on a
  second draw of 83 of 414 windows, and the mutant check caught 30 of 30
  and 18 of 20 control mutants.
* The shipped top, ``signoff run signoff/groningen_acl_eco.toml --release
  --seed 2`` (about 85 minutes): ``SIGNOFF FAIL groningen_acl_eco (not
  signed off): 30 passed; failed: mutants, goals``. DRC passed on a second
  draw of 442 windows. The goal fails, since ``--release`` allows no open
  item. The mutant check did not run: this run was started by hand without
  ``YOSYS_MAX_THREADS=1``, which the Makefile exports for sign-off, and
  Yosys stopped in its ``opt_clean`` pass as it read the RTL (README, Known
  weaknesses). Run again alone with the setting (``signoff run
  signoff/groningen_acl_eco.toml --seed 2 --only mutants``), it passed::

    PASS  mutants      3 of 3 items passed, 592 s
      all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
      control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

  Its two survivors, the first stage of the port gate of link 1 and the
  attribute macro's ``ce_in`` stuck at 1 in bank 11 of port 1, are taken up
  in the verification notes, section "Release 1.4: mutant draws on r20 and
  e8".

``make budget-readback`` and ``make budget-readback-bad`` passed again on
r20 with the renewed budget SDC, and ``scripts/analysis/pin_drop.py --dir
build/signoff/acl_port/ir --net VDD --width 0.12 --height 222.75 --pitch
1.35 --phase 0`` (and ``--net VSS``) on r20's segment currents gave at most 0.306 mV (0.044%) on VDD and 0.345 mV
(0.049%) on VSS along a partition pin, over every phase of the 1.35 um
crossing pitch.
