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
