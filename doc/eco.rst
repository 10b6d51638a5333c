Release 1.2 ECO
===============

Release 1.2 ships release 1.1's top with one functional ECO. The idle DMA
bus at the north edge reads zero, and the ``ID`` register reads
``0x0ac10002``. The partition, its GDS, abstract and Liberty are those of
r16, and every other port and register behaves as in release 1.1. The
Interface specification gives the new rows (DMA bus, Resets, Top
registers). This document describes the change and the scripted stage that
applies it to release 1.1's routed database.

The frozen design is kept as it is. ``rtl/``, the constraints and the flow
scripts of release 1.1 are not edited, so ``make top-layout`` still rebuilds
release 1.1's top (t19), and ``make signoff-groningen_acl`` still signs it
off. The change is made in a patched copy under
``build/groningen_acl_eco/src/``.

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/rtl.patch``
     - The RTL change: the last DMA station loads zeros when idle and in reset, and the configuration decoder returns the new ID
   * - ``eco/bench.patch``
     - The testbench and reference model change: the zero rule in every cycle, each reset alone in mid-traffic with a word in the first cycle after it, and the new ID
   * - ``scripts/eco/netlist_patch.py``
     - The functional patch between release 1.1's synthesized netlist and the patched RTL's
   * - ``flow/groningen_acl_eco/eco.tcl``
     - The layout stage on release 1.1's routed database
   * - ``flow/groningen_acl_eco/rules.mk``
     - The make targets of the stage and of the shipped top's sign-off
   * - ``signoff/groningen_acl_eco.toml``
     - The shipped top's sign-off configuration, with the top's locked limits, the ``[frozen]`` table and the ECO's goals

Idle data at zero
-----------------

The consumer at the north edge merges the DMA buses of two classifiers with
an OR, so ``dma_n_data`` must be zero in every ``dma_clk`` cycle in which
``dma_n_valid`` is low. In release 1.1 the third station's 576 data
registers sit behind a clock gate enabled by the incoming valid, so they
hold the last word.

The zero is made in front of the third station's registers. The station
loads ``in_data`` when ``in_valid`` is high and its reset is released, and
zero otherwise, and its clock gate is enabled by ``in_valid``, by its own
``valid_q`` and by its reset. The registers therefore load one zero word in
the cycle after the last word of a burst, load zero in every cycle of the
station's reset, and stay gated while the bus is idle. The reasons are these:

* The 420 ps output budget leaves little room after the registers. On
  release 1.1 the worst ``dma_n_data`` output held by 63.7 ps at SS in
  sign-off (t19). A gate after the registers, with the valid fanned out to
  576 of them, would add its own delay and a buffer tree of three levels to
  every output path.
* The valid's 576-wide fan-out then lies on the path from the second
  station to the third, which has a whole ``dma_clk`` cycle less the spine's
  wire. On the shipped layout the worst setup path into the third station
  starts at the second station's valid and holds by 139.9 ps at SS, against
  241.5 ps for the data alone on t19; the outputs hold by 68.2 ps.
* The outputs stay registered, so the OR at the consumer sees no glitch when
  valid falls.
* The clock gate opens for one more cycle at the end of a burst and in reset
  only, so the idle bus still draws no clock power in the data registers.
* In reset the station's own reset enables the gate and clears the data, so
  the outputs read zero from the fourth ``dma_clk`` edge after
  ``dma_rst_n`` falls, the edge at which ``dma_n_valid`` falls, and stay zero
  until the first word after the reset leaves. The four-state run
  (``make four-state-eco``) starts every register unknown and sees
  ``dma_n_data`` zero in every sample with ``dma_n_valid`` low, from the
  first reset on. On release 1.1's RTL the same check fails
  (``make four-state-eco-bad``).

A valid word is unchanged and still leaves three edges after it was taken,
with three register stages inside the outline.

New ID
------

The ID constant stands in ``cfg_decoder.sv`` (``REVISION_ID``) rather than
in ``acl_pkg.sv``, which the partition also reads, so the partition's sources
stay byte for byte those of its signed-off run (r16).

The stage
---------

``make eco-layout`` runs these steps, each redone only when its inputs'
content changes:

#. ``eco-src`` applies every ``eco/*.patch`` to a copy of ``rtl/``, ``tb/``
   and ``model/``.
#. ``eco-synth`` synthesizes the patched RTL with the release's synthesis
   script.
#. ``eco-patch`` compares release 1.1's synthesized netlist with the new one,
   endpoint by endpoint (each register, clock gate and macro input, and each
   output port). Registers are matched by name, without the suffix that
   synthesis gives their kind. Each net gets its values under 16,384 shared
   random patterns. An endpoint whose cone holds a net that the other
   netlist has nowhere is proved by an SMT solver, because a change can show
   on one register address only, which no pattern hits. The changed
   endpoints' cones are then walked in the new netlist. A gate whose output
   equals an existing gate, register or port is not copied, and each such
   reuse is proved by the solver before it stands. The rest of the cone is
   written out as new gates. An inverting gate whose inputs all exist
   inverted in the release, each proved, takes its dual on those nets (a
   NOR2 of two nets becomes an AND2 of their inverses). The release's
   repeaters carry each data bit's inverse up the spine to the third
   station, so every data bit's clear is one AND2 next to its register.
#. ``eco-route`` reads release 1.1's routed database before fill, adds the
   new gates and reconnects the endpoints. Each input is taken from the copy
   of its signal, behind the release's buffers and inverter pairs, that lies
   nearest the new gate, so a repeated spine net is not cut back to its
   start. Where only the inverse runs nearby, a new inverter makes it (none
   was needed for this patch). The gates that drive nothing then are swept. With every start cell locked, the
   detailed placer moves only the new cells, into free sites next to their
   loads. With every start cell held, and every start net but those that
   the patch gave new loads, the clear's 576-wide net is buffered. On
   extracted wires, each start net that the patch loaded and that a failing
   path passes drives the patch's gates among its loads through one buffer
   beside its driver, and setup is then repaired on the same nets. Only the
   nets whose pins changed, and the nets of new cells, are routed again.
#. ``eco-final`` runs the release flow's fill, final database, merged GDS
   and final views on the patched database.

``make eco-ci`` runs the stage, the layout checks of sign-off with the
frozen comparison, and two proofs: the shipped top's netlist against the
patched RTL, which must pass, and release 1.1's against the patched RTL,
which must fail.

Patch figures
-------------

From the patch report and the stage's log (``build/groningen_acl_eco/patch/``
and ``build/groningen_acl_eco/eco/``), shipped layout of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints changed
     - 609 of 10,687: 576 data registers and the clock gate of the third DMA station, and 32 response bits (two bits of four entries at each of the four links)
   * - Gates of the patch
     - 745, of them 576 AND2 (one a data bit, the dual of synthesis's NOR2), after three walks: 28 reuses failed their proofs and were copied
   * - Inverters added where only the inverse runs nearby
     - 0
   * - Buffers added by repair
     - 31 (17 on the clear, 14 for setup)
   * - Start cells swept
     - 61 (the old cones of the ID's response bits)
   * - Start cells resized or moved
     - 0

Goals
-----

The ECO's goals in ``signoff/groningen_acl_eco.toml`` were set from the
patch report before the first whole sign-off run, though after partial runs
of the stage's earlier versions had reported 1,256 and 1,362 cells added
(run record of the ECO). Cells added may be at most 809:

* the 745 gates of the patch;
* 64 buffers for the new and newly loaded nets: the clear's 576 loads at
  16 a buffer over two levels take 40, and 24 are left for setup repair on
  the decoders' select nets.

Release 1.4 runs the ECO on t26, the top laid out again from the repaired
RTL with r20's views. The configuration decoder's response queue now has 16
entries, so the ID's new gates feed more response bits: the patch has 954
gates and no inverter, and the goal by the same derivation is 954 + 64 =
1,018. On t23, the first top of the release, the patch's loads on the
decoders' opcode decode took the link 3 edge registers to -68.8 ps of setup,
which the repair could not mend with every start cell held. The stage now
puts the patch's loads on each such net behind one buffer beside the net's
driver (four nets on t26), and the flow's estimate gives +12.1 ps on e8 (run
record of the top's routing, section "Release 1.4").

No start cell may move. The frozen table keeps ports, pins, pin order,
outline, the clock tree and the placement of every start cell. The cells
that the stage sweeps are its only exceptions: the stage writes them, with
the file's reason, to ``build/groningen_acl_eco/eco/frozen.toml``, and
sign-off's ``rebuilt`` check compares that with the committed copy
``signoff/groningen_acl_eco.frozen.toml``.
