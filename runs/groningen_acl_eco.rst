ECO of release 1.2
==================

This record follows the ECO of release 1.2 (ECO of release 1.2 describes the
change and the stage) from its first patch to the shipped layout e3. Every
run started from release 1.1's routed top, t19 with r16, rebuilt by ``make``
from the release commit's sources in this checkout; its sign-off slack and
cell counts equal those of t19's record.

First patch: matching by structure
----------------------------------

The first netlist patch matched each endpoint's cone between the two
synthesized netlists by structure, with buffers and inverter pairs taken as
wires. It found 3,151 of 10,687 endpoints changed, the result links among
them: synthesis had laid out unchanged logic differently (an inverter pair
on ``core_rst_n`` against a direct wire, other gate choices in the links).
The patch now compares each endpoint by its values under 16,384 random
patterns shared by both netlists. That gave 589 changed endpoints: 576 data
registers, the clock gate and 12 of the 32 response bits of the ID read. The
other 20 differ only on a read of register address 0, which no pattern hit.
An endpoint whose cone holds a net that the other netlist has nowhere is
now proved by the SMT solver (1,800 such endpoints, 20 found to differ), and
the patch then names all 609.

First layout (e1)
-----------------

The first layout stage swept 1,267 start cells. Each data bit's new gate
took its input straight from the second station's register, some 200 um
south, and the release's repeaters on that net were left driving nothing.
The stage now takes each input from the copy of its signal nearest the new
gate. Because the release's repeaters carry each data bit's inverse, that
first meant a new inverter beside each new gate (577).

::

    eco: 650 cells added, 609 endpoints reconnected
    eco: 1267 cells swept

The stage's own timing after routing then read -14.6 ps of setup on the PLL
lock's path into ``u_reset_dist.root_rst``, which holds by 79.3 ps on t19,
and -14.5 ps into ``u_link0``'s descriptor edge registers. ``repair_design``,
run over the whole design after the gates were added, had resized and
buffered release nets on placement estimates, and the lock path had gained
three buffers. With every start cell and net held during that repair, the
lock path came back. The edge registers still read -12.1 ps, because the
ID's new gates load the decoders' register-select nets, which already drive
some 40 loads each. A second repair on extracted wires, with those nets
freed, brought the stage's timing to +5.3 ps.

Reuse by values (e2)
--------------------

The first sign-off of the patched layout (``--only frozen,equiv,rtl``)
failed ``equiv`` and ``rtl`` on the same 32 registers::

    fail registers: 32 of 4659 registers' next states differ from the synthesised netlist:
      u_link0.u_decoder.response_entry[0][0], u_link0.u_decoder.response_entry[0][1], ...

The patch had reused release gates whose values equalled the new gates'
under the patterns. In the ID read's cone those nets differ on reads of one
register address only. Each reuse is now proved by the SMT solver, and a net
whose reuse fails is copied in the next walk: 26 failed in the first walk,
2 in the second, none in the third, and the patch grew to 748 gates. Both
proofs then passed. ``frozen`` failed on placement only, on the 61 start
cells that the stage had swept (``rebuffer5254 (removed)``, ...): the stage
now writes them as the frozen table's exceptions, which sign-off compares
with the committed copy.

At this point the ID constant moved from ``acl_pkg.sv`` to
``cfg_decoder.sv``, so that the partition's sources stay those of r16 and
its signed-off run still matches the top's RTL.

A sign-off of e2 without DRC, LVS, power, the bench and the project checks
passed 16 checks (setup +16.5 ps at SS, hold +14.4 ps at FF), with 1,362
cells added.

Duals in place of inverters (e3)
--------------------------------

The 577 inverters came from synthesis's NOR2 of each data bit's register
output and the inverted clear, where the release carries the bit's inverse
to the third station. The patch now gives an inverting gate whose inputs all
exist inverted in the release its dual on those nets, each proved: every
data bit's clear is one AND2 of the bit's inverse, as the release's last
repeater delivers it, and the release's valid-and-reset gate. The patch has
745 gates and needs no inverter.

Freeing the release's select net for the clear's buffering let the repair
shift two held inverters that drive it, ``_3953_`` and ``_3978_``, by one
site each, and ``frozen`` failed::

    fail placement: 2 changes: _3953_ (was 199.854 447.39 R0, is 199.962 447.39 R0), _3978_ (...)

The stage now puts every start cell that a repair moved back in its place
before the new cells are legalized, and logs the count after each step (0
after every step since).

Shipped layout (e3)
-------------------

e3 is the shipped top of release 1.2. Its sign-off without DRC passed 30
checks, frozen, equiv, rtl, levels and goals among them (``signoff run
signoff/groningen_acl_eco.toml --only`` every check but ``drc``, with
``--record``)::

    PASS  frozen       7 of 7 items passed (placement: frozen.except allows 61 changes)
    PASS  goals        5 of 5 items passed
    figures: cells_added=776 cells_removed=61 cells_resized=0 cells_moved=0 nets_rerouted=1749
             synth_cells=13167 cell_area_um2=3800.4 wire_length_um=5.861e+05 power_mw=1343.8
             setup_slack_ns=0.014827 hold_slack_ns=0.014394
    SIGNOFF PARTIAL groningen_acl_eco (not signed off): 30 passed; not applicable: antenna, faults, record; not run: drc

A DRC run of its own, at four jobs, had checked 41 of its 442 windows after
18 minutes and was stopped; DRC and the whole run are those of the release
(run record Release 1.2). The figures of t19 below come from a sign-off run
of slack, power and drop on the same checkout's t19.

.. list-table:: t19 and the shipped top, sign-off figures (slack in ps)
   :header-rows: 1

   * - Figure
     - t19 (release 1.1)
     - e3 (release 1.2)
   * - Setup, func, SS / TT / FF
     - +20.1 / +130.7 / +185.1
     - +14.8 / +130.4 / +185.0
   * - Hold, func, SS / TT / FF
     - +36.2 / +23.2 / +14.3
     - +36.2 / +23.3 / +14.4
   * - Setup, shift, SS / TT / FF
     - +5,846.9 / +6,114.2 / +6,257.9
     - +5,846.9 / +6,114.2 / +6,257.9
   * - Hold, shift, SS / TT / FF
     - +31.6 / +23.2 / +14.3
     - +32.5 / +23.3 / +14.4
   * - ``dma_n_data`` output setup, func, SS
     - +63.7
     - +68.2
   * - Setup into the third DMA station, func, SS
     - +241.5 (from the second station's data)
     - +139.9 (from the second station's valid, through the clear)
   * - Static drop, VDD / VSS / PLL rail
     - 1.7896% / 1.6824% / 0.0129%
     - 1.7896% / 1.6824% / 0.0129%
   * - Power at TT, workload
     - 1,342.6 mW
     - 1,343.8 mW
   * - Cell area
     - 3,739.6 um2
     - 3,800.4 um2
   * - Wire length
     - 581,594 um
     - 586,100 um
   * - LVS
     - pass
     - pass

The worst setup path of e3 (+14.8 ps) runs from
``u_link1.u_desc_edge.g_register.data_q[126]`` to ``data_q[18]`` of the
same register, through the decoder's register select that the ID's new
gates load; on t19 the worst ran from ``desc0_data[0]`` (+20.1 ps). Hold is
unchanged within 1 ps. The drop reads the same to the fourth digit, and the
power rises by 1.2 mW. The placed cells rise from 28,620 to 29,335.
