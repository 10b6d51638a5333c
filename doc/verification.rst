Verification
============

The design is verified against the Interface specification by a reference
model and a self-checking top-level testbench, both written from the
specification and not from the RTL. The partition is tested where it stands,
as ``dut.u_port0`` to ``dut.u_port3`` of the top's bench. The sign-off
command runs the bench, coverage and mutants at both levels on every
integration run (``make bench-acl_port``, ``make bench-groningen_acl``).

Reference model
---------------

``model/acl_ref_pkg.sv`` predicts every result word of the four links, in
order, for any stream of descriptors and commands. It keeps the field,
attribute and accumulator tables, both kinds of registers and the ordering
rules of the specification. Where a value depends on when a scrub visit
happened, which the ports do not show, the model marks those bits of an
``ACC_READ`` as unknown and the bench does not compare them. A tag bit stays
known when every visit that can have happened writes it alike, because every
packet since the word became stale had the same value in that bit.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Sustained conflict-free traffic on all four ports with valid held high; prints ``FIGURE port_mpps`` and ``FIGURE latency_cycles``; gives the activity for power
   * - ``conflicts``
     - Three to twelve references in one bank followed by packets at full rate, and one bank kept busy while forced scrubs happen (R5, R7, S3)
   * - ``back_to_back``
     - Each of the 66 pairs of reference positions as the only two updates in one bank; updates to one entry and one accumulator word, within a packet and across packets, in every bank pair; every bitmap bit of one word in every bank, read back after each packet; two updates in each of four banks at random positions (the four banks of one group, then two lanes of two groups), every packet taken in exactly two cycles. Then the phase ``command_rate``: runs of 3 to 7 top commands (``TOP_READ`` of ``ID``, ``TOP_WRITE`` of ``SCRATCH``, erroneous top commands, and the three mixed with reads of ``SCRATCH`` and ``DESC_COUNT``) after four packets and before eight, from an idle link with valid held high and the result link ready, on all four ports, then all twenty runs again in unbroken traffic among conflict-free packets that hit; every word must be taken exactly two cycles after the one before, and every result is checked
   * - ``config``
     - Field value 0 in every field and way (R3), rewrites (R2), three keys sharing both buckets of every field table with the looked-up one stored in neither way, rule changes in both orders (R4), error commands and missing banks (R9), read-back of every part of every table, register writes around idle gaps, top registers. Then the phase ``register_halves``: on every port ``EPOCH`` written with ``0x12345678`` (tag 1) and read in parts 0 to 3 (tag 2), each result compared with the word that the Interface specification gives (``0x14000000``, then ``0x24005678``, ``0x24001234``, ``0x24005678``, ``0x24001234``); ``SCRUB_INTERVAL`` at its reset value, after a write and after the reset value again, and ``ID``, read in every part the same way; then reads of every part of every partition and top register among packets and writes of ``EPOCH`` and ``SCRATCH``, checked by the model
   * - ``epoch``
     - Epoch preset near the wrap with old words in place, epochs with high bits set, accumulator read-back, the upper tag half of a word in every bank after scrub visits (R8); a core reset after epochs of 2^31 and above, with word 0 of every bank read after it
   * - ``resets``
     - Ten core resets, five reference resets and DMA resets in mid-traffic at phases from 5 ps to 713 ps after an edge and widths from 20 ps to 20 ns, each followed by a word in the first open cycle; three divider changes with the links idle across them, the links closed from the reference edge at which the PLL loses lock, with the fall and rise of ``pll_lock`` checked at their exact reference edges; a core reset across a single ``test_clk`` edge in test mode, with traffic on ``test_clk`` (R6, S2, S4, B1, B3). Then the phase ``lock_traffic``: the PLL loses lock under traffic on all four ports with valid held high, in four divider changes (14 to 12 and back, twice) within the divider's input delay and in eight reference periods stretched to 10.5 ns; from the reference edge that loses the lock until the links reopen after the sweep, no ``desc<n>_ready`` or ``res<n>_valid`` may be high at any core edge, ``pll_lock`` must fall three reference edges after that edge, and every word accepted after the reopening must give its result (B1). With ``eco/bench.patch`` (release 1.2) the core and reference resets run beside DMA traffic with gaps, and a DMA word is offered at the first DMA edge after each reset ends: after a core or reference reset it must leave three edges later, unchanged, and after a DMA reset it is lost, as the Interface specification states
   * - ``back_pressure``
     - ``res<n>_ready`` toggling every cycle, random and long stalls (R1)
   * - ``dma``
     - The DMA bus: streams, gaps, walking ones, all-ones words each followed by an idle cycle; the data held while valid is low (release 1.1), or zero in every cycle with valid low from the end of the first DMA reset on (release 1.2, ``eco/bench.patch``, which checks this in every run)
   * - ``ties``
     - Equal priorities and priorities one bit apart, conjunction IDs that differ in each bit, in every bank pair, then each bank raised above the rest in turn so that its own tie-break decides the result
   * - ``scrub``
     - Stale bitmaps planted in every word of every bank before the epoch wraps, with banks kept busy so visits are forced
   * - ``scrub_latency``
     - Conflict-free packets with two updates in one bank at short scrub intervals: every packet within 20 cycles, and one held cycle per forced visit (A2); then packets with four updates in that bank, two held cycles each and at most one forced visit per interval
   * - ``excess_hold``
     - The cycles between accepted words for packets with excess updates in one, two and three banks, and the latency of the conflict-free packets behind them (R5, R7)

A separate simulation runs the ``config``, ``workload``, ``conflicts``,
``epoch``, ``back_to_back``, ``ties`` and ``scrub`` runs at ``NUM_BANKS`` = 8
(``make banks8``).

Held cycles of excess updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``excess_hold`` run (``test=excess_hold,seed=12`` in the sign-off bench)
counts the cycles between accepted words at ``desc<n>_ready`` on every port
while valid is held high. Each port loads three banks of its own. The run
sends packets with 3 to 12 updates in one bank, packets with excess in two and
in three banks at once, and a packet with five updates in one bank and two in
each of two others. Twelve conflict-free packets follow each of them. Every
case is sent once from an idle link and twice in unbroken traffic, where six
bursts of two or three excess packets are mixed in.

The run holds the pins to the section "Flow control and latency" of the
Interface specification. A packet takes two cycles, plus one cycle for each
update beyond two in each bank. The descriptor stations may take up held
cycles and show them later, so the pins may run up to eight cycles ahead of
that count. The count is summed over the whole run, so a steady loss or gain
adds up and fails. Every packet with at most two updates in each bank that is
accepted more than eight cycles after a packet with more must give its result
within 20 cycles, and every result is checked against the reference model.
Both sign-off configurations run it in the top's bench, so it gives the same
figures at both levels.

On the frozen RTL the run failed at both levels, on the held cycles and on
the latency, with the specification then giving a six-cycle window:

.. list-table::
   :header-rows: 1

   * - Updates per bank
     - Held cycles by the rule
     - Held cycles seen on the frozen RTL
   * - 3
     - 1
     - 0
   * - 4 to 12
     - 2 to 10
     - 3 to 11
   * - 3+3, 4+3, 4+4, 6+6, 3+9
     - 2, 3, 4, 8, 8
     - 3, 4, 5, 9, 9
   * - 5+2+2
     - 3
     - 4
   * - 3+3+3, 4+4+4, 5+4+3, 3+3+6, 6+3+3
     - 3, 6, 6, 6, 6
     - 4, 7, 7, 7, 7

Traces of the partition pins showed the partition's ingress holding exactly
one cycle for each excess update. The top's link lost one more cycle after
every hold of two cycles or more: its pacer opened ``desc<n>_ready`` only once
the stations had drained, so after a hold the partition took the words that
the stations held and was then ready for one cycle with no word at its pins.
The pacer now also opens the port while the station at the partition holds
one word and the station at the port is empty, so the next word is at the
partition's pins when the hold ends (``runs/rtl_freeze.rst``).

Every latency miss (161 of 2,586 packets, up to 27 cycles) was a packet
accepted eight cycles after a conflicting one. The hold of the conflicting
packet reaches the partition's ingress eight cycles after that packet was
accepted at the pins, and the station at the partition holds the fourth word
behind it by then, so that word waits out the hold. It finds the ingress held
for the earlier packet's excess, which the plan counts as a bank conflict,
and the specification's window of six cycles, reckoned at the partition's
ingress, was one slot short at the top's pins. The specification now gives
eight cycles, and the run's window follows it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Frozen RTL, six-cycle window
     - Fixed pacer, eight-cycle window
   * - Held cycles per excess update in unbroken traffic
     - 1.000
     - 1.150
     - 1.000
   * - Cycles for thirteen words from an idle link, excess 2 to 10
     - 24 plus the excess at most
     - 25 plus the excess
     - 24 plus the excess
   * - Latency behind excess packets
     - 20 cycles at most
     - 27 cycles, 161 packets over 20
     - 18 cycles
   * - Bench
     -
     - FAIL (16 errors)
     - PASS

On a copy of the frozen RTL whose ingress ignores the excess count, the run
fails the other way. The pins run 10 to 31 cycles ahead of the rule, packets
in two and three banks show fewer held cycles than their excess (5 for 6+6),
and the latency behind excess packets reaches 47 cycles.

Register halves, command slots and loss of lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phases ``register_halves``, ``command_rate`` and ``lock_traffic``
cover three faults of the RTL of commit 64a75d0 that the twelve runs
passed. Sign-off allows twelve runs a bench, so each phase ends one run
(``config``, ``back_to_back`` and ``resets``), and each can also be run alone
by name (``+test=register_halves`` and so on). A ``REG_READ`` of part 2 or 3 returned zero, where the section
"Descriptor word" of the Interface specification has a register read take
bit 98 alone. The third top command in a row closed the port, where the
section "Flow control and latency" has commands take one slot each like
packets. A loss of lock left the links open at the next core edge, where the
section "Resets" closes them at once, as a fall of ``core_rst_n`` does.

The model now returns the half that bit 98 selects for every ``REG_READ``
and ``TOP_READ`` and compares all of its bits. Before, it left the data of
parts 2 and 3 unchecked. The random commands that the ``config``,
``resets``, ``back_pressure``, ``dma`` and ``lock_traffic`` runs mix into
their traffic now read all four parts. The bench takes the time of a loss of
lock from its own stimulus, because a sign-off bench does not look inside
the design. The PLL drops its lock at the reference edge at which the
divider register takes a new value, or at the edge that ends a stretched
period, and ``pll_lock``, which follows the PLL's lock three reference edges
later, must fall three edges after that edge. After a stretched period the
PLL model also stops the core clock for two reference periods, so the first
core edge after such a loss comes about 20 ns after it.

Each phase was first run alone, as a bench run of its own with seed 13, 14
or 15, on the RTL of commit 64a75d0, in a scratch copy of the repository
with this bench, model and design description copied in (``signoff run
signoff/groningen_acl.toml --only design,bench``), and on the current RTL
(the same with ``lock`` added). The figures below come from those runs, and
where a run stopped at its twentieth error, from the same run in the
simulator with ``+max_errors=1000``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of commit 64a75d0
     - Current RTL
   * - ``register_halves`` (``test=register_halves,seed=13``)
     - FAIL, 165 errors. ``EPOCH`` written with ``0x12345678`` read back ``0x24005678``, ``0x24001234``, ``0x24000000`` and ``0x24000000`` in parts 0 to 3 on every port, and ``SCRUB_INTERVAL`` read zero in parts 2 and 3 the same way. ``ID`` read right in every part (``0x0001``, ``0x0ac1``, ``0x0001``, ``0x0ac1``), because ``TOP_READ`` already took bit 98 alone. The first message was ``port 0 word 3 (12700008000000000000000000000000, accepted in cycle 469): result 24000000 (tag 2 done hit 0 prio 0 data 0000), expected 24005678 (tag 2 done hit 0 prio 0 data 5678) under mask ffffffff``
     - PASS
   * - ``command_rate`` (``test=command_rate,seed=14``)
     - FAIL, 84 errors. With packets taken at edges 0, 2, 4 and 6 and three ``TOP_READ`` of ``ID`` at edges 8, 10 and 12, the next packet was taken at edge 14 and the one after it at edge 24 (``port 0: 3 TOP_READ of ID: word 8 taken at edge 24, 10 cycles after word 7, where one word every two cycles gives edge 16``). Runs of 4 to 7 commands gave that word at edge 25. Every kind of command and every port did the same. From an idle link a run of three took 36 cycles for its 15 words where the rule gives 28, and runs of 4 to 7 took 9 cycles more than the rule. In unbroken traffic ports 0 to 3 took 562, 573, 558 and 560 cycles where the rule gives 370, 382, 370 and 366
     - PASS, every word taken exactly two cycles after the one before
   * - ``lock_traffic`` (``test=lock_traffic,seed=15``)
     - FAIL, 125 errors. ``desc<n>_ready`` and ``res<n>_valid`` stayed high after the loss. At the first core edge after it (0.161 to 0.729 ns after a divider change, 20.357 ns after a stretched period) the ports took 4, 4, 3 and 2 words in the four divider changes and 2, 1, 0, 1, 0, 1, 1 and 1 in the eight stretched periods, 20 of the 48 words offered, and none of them gave a result. At the first loss the run reported ``desc0_ready is 1 at once after the PLL lost lock`` and then ``port 0: word taken during reset, core edge 1 after the loss of lock, 0.161 ns after it``
     - PASS. 48 words offered at the first core edges after the 12 losses, none taken, and no ready or result valid high until the links reopened

On commit 64a75d0 the ``lock_traffic`` run also fails on reads of parts 2
and 3 among its random commands, ahead of its first loss of lock, and so do
``config``, ``resets``, ``back_pressure`` and ``dma``. All of them pass on
the current RTL. To tell the faults apart, each of the three mends was also
taken out of the current RTL alone, in three more scratch copies, and the
three runs were run on each in the simulator. Each run failed only without
its own mend, except that ``lock_traffic`` also failed without the register
read mend, on those reads (8 errors, with no word taken at a loss of lock).
Without the link gate mend alone it took 22 words at the first core edges
after the losses.

With the phases at the ends of ``config``, ``back_to_back`` and
``resets``, the sign-off bench keeps its twelve runs. On the current RTL all
twelve pass at the top level (``signoff run signoff/groningen_acl.toml
--only lock,design,bench``, 17 of 17 bench items). On the RTL of commit
64a75d0, with the same bench, five fail: ``back_to_back`` in its
``command_rate`` phase (``port 0: 3 TOP_READ of ID: word 8 taken at edge 24,
10 cycles after word 7, where one word every two cycles gives edge 16``),
and ``config``, ``resets``, ``back_pressure`` and ``dma`` on reads of parts 2
and 3, which stop ``resets`` at its twentieth error before its lock phase;
the ``lock_traffic`` phase alone, without the link gate mend, took 22 words
at the first core edges after the losses, as above.

Coverage and mutants
--------------------

Figures of the sign-off bench runs of the integration run at commit time are
kept in ``runs/``. The figures below come from the last runs of the bench,
coverage and mutant checks made for this document, one at each level
(``signoff run CONFIG --only lock,design,bench,coverage,mutants``), with the
twelve runs above on the RTL with the fixed pacer.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition (``acl_port``)
     - Top (``groningen_acl``)
   * - Bench
     - 12 runs pass
     - 12 runs pass
   * - Bench figures
     - ``port_mpps`` 700, ``latency_cycles`` 18, ``latency_after_conflict_cycles`` 18, ``excess_hold_cycles_per_update`` 0.999, ``latency_behind_excess_cycles`` 18
     - the same
   * - Line and branch coverage
     - pass
     - pass
   * - Mutants over all modules
     - 29 of 30 caught, 1 set aside as a change of RAM pins while idle
     - 28 of 30 caught, 1 set aside as a change of RAM pins while idle
   * - Mutants in control logic
     - 18 of 20 caught
     - 19 of 20 caught, 1 proved equivalent

The survivors of those runs follow. Each was traced through the RTL to the
ports, and none changed what the ports show in a way that the specification
then fixed, so no test was claimed for them. One of them is caught now, as its
row says.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Reason
   * - Top
     - ``reset_sync``: the first stage of the port gate of link 3 never cleared by ``core_rst_n``
     - The gate then releases at the first core edge after ``core_rst_n`` rises instead of the second. The distributed reset keeps the link closed from the first core edge after ``core_rst_n`` falls until the fifth edge after it rises, and before that first edge the gate's second stage, which is still set at once, holds the port closed. No port changes in any cycle. The gate and the core reset synchronizer are both cleared by the join of ``core_rst_n`` with the PLL's lock (``pll_if``), so a loss of lock moves the same edges, and the reasoning holds for it too. The default draw on e8 left this survivor again, on link 3.
   * - Top
     - ``groningen_acl``: ``ref_clk`` inverted at the PLL's reference pin
     - Only the phase of the PLL's reference changes. At the ports this moves the core clock against ``ref_clk`` and moves ``pll_lock`` by one reference cycle (in the ``resets`` run it rose at 195 ns instead of 205 ns after start-up, fell at 5515 ns instead of 5505 ns after the first divider change and rose at 6575 ns instead of 6585 ns after the second). The specification fixes no phase of the two clocks. It now gives the edges at which ``pll_lock`` falls and rises after a divider change, and the ``resets`` run fails on this mutant, whose ``pll_lock`` rises one reference edge early after each divider change (case ``pll_reference_inverted``).
   * - Top
     - ``field_lookup``: ``match_valid`` stuck at 1 in one field of port 3
     - The result registers of the lookup then load in every cycle. The ingress registers its second-stage valid from the same request valid, with the same reset, so it equals ``match_valid`` in every cycle, and the crossbar takes references and read data only with the slot valid that follows it. The extra loads are never used, and no port changes.
   * - Partition
     - ``field_lookup``: the enable of the way register of field 0 stuck at 1
     - The register then also loads in cycles without a request to this field. A field read uses it in its match cycle, and the value loaded for that cycle comes from the same word, because the ingress takes words no closer than two cycles apart and its input register holds each word until the next one. No port changes.
   * - Partition
     - ``accum_bank``: ``acc_read_enable`` stuck at 1
     - It adds register-file reads in cycles whose merge uses no read data (idle cycles, attribute commands and the sweep). Every operation that uses the data reads it anyway. The enable only saves power.
   * - Partition
     - ``accum_bank``: ``!init_active`` stuck at 1 in ``issue_scrub``
     - A visit becomes pending only when a packet finishes. The reset that starts a sweep clears the pending flag and the scrub tick at the edge at which the sweep begins, and no word is taken until the sweep ends, so the term never matters.

A second draw of the mutant check at the top (``--seed 2``) left three
survivors, and two of them now fail a bench run. Each of those two, and the
first draw's survivor above that is now caught, is kept as a patch under
``tests/cases/mutants/`` that confines the mutation to its one instance. A
fourth patch, of the same kind but not drawn by sign-off, shows that the
exact check of ``pll_lock`` after a reference reset fails where the earlier
window passed (run on the bench before and after the change).
``make mutant-cases`` applies each patch to a copy of the RTL, runs the bench
run that the patch names in the simulator, and fails if any of them passes.
The new checks extend the ``config`` and ``resets`` runs, because the sign-off
bench takes twelve runs at most, and both runs pass on the RTL itself. The
figures above predate these checks. The mutant check ran again with them
in release 1.1: at the top the default draw caught 29 of 30 and 19 of 20
control mutants (t19), the PLL's reference inverted among them, and at the
partition the second draw left six survivors, which the next section takes
up (run record Release 1.1).

.. list-table::
   :header-rows: 1

   * - Survivor
     - What changes at the ports
     - What catches it
   * - ``field_lookup``: ``way_hit[1]`` stuck at 1 in ``any_hit``, field 3 (protocol) of port 1
     - A lookup that matches neither way takes the references of the way 1 entry in the key's bucket, so the packet can hit a rule that the section "Classification" of the Interface specification excludes. No run looked up a key whose way 1 bucket held another key with valid references. In the protocol field no other key can be sent into that bucket, because each of the 256 protocol values has buckets of its own.
     - ``config``: on every port and in every field, a key is stored in way 1 of the looked-up key's bucket, then another in way 0, with the reference in either half, and the looked-up key must miss each time. Every stored key is one that a packet can carry. In the 32-bit and 16-bit fields each shares the looked-up key's bucket of the way it is stored in (a 16-bit key XOR ``{d, d}`` keeps its way 0 bucket, XOR ``{d, d rotated left by one}`` its way 1 bucket), and a packet of it is sent too. In the protocol field no two values share a bucket, so the stored keys are other protocol values written into the looked-up key's buckets. On the mutant the run with keys above the fields' widths gave three hits of port 1 where the model gives misses (``field_lookup_any_hit``); the patch is run again with the in-width keys by ``make mutant-cases``.
   * - ``reset_sync``: ``RESETN`` of the first stage of the port gate of link 1 stuck at 1
     - None at any edge, as for the first draw's survivor on link 3. The gate's output reaches the pins only through an AND with the link enable of the distributed reset, which is low from the first core edge after ``core_rst_n`` falls until the fifth edge after it rises. The mutant moves only the gate's release, from the second edge after ``core_rst_n`` rises to the first, which is never earlier than that first edge after the fall. The gate still closes the port at once through its second stage, and in test mode the gate is bypassed. A trace of the top's outputs at every core and DMA edge in the ``resets`` run, whose core resets last from 20 ps to 20 ns, is the same with and without the mutant.
     - Nothing, since the mutant is equivalent at the pins
   * - ``sync_2ff``: the second stage of the lock synchronizer into ``ref_clk`` clocked on the inverted clock
     - ``pll_lock`` falls and rises one reference edge early. The specification gave no edge count, and the section "PLL" of the Interface specification now states that ``pll_lock`` follows the PLL's lock flag three ``ref_clk`` edges later, with the edges that this gives with the simulation model after a divider change.
     - ``resets``: in all three divider changes the fall and the rise of ``pll_lock`` are checked at those exact edges. On the mutant each comes one edge early (``sync_2ff_second_clock``).
   * - ``reset_sync``: the second stage of the reference reset's synchronizer clocked on the inverted clock (not drawn by sign-off; written to test the check below)
     - ``pll_lock`` rises at the second reference edge after ``ref_rst_n`` rises instead of the third. The bench's earlier window of 2 to 4 edges after a reference reset passed it.
     - ``resets``: after each of the five reference resets the fall and the rise of ``pll_lock`` are checked at the edges that the section "Resets" of the Interface specification now gives. On the mutant each rise comes one edge early (``reset_sync_reference_second_clock``).

Second draw at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's release run of 1.1 (``--seed 2``) left six survivors, four of
the 30 mutants over all modules and two of the 20 control mutants. The draw
depends only on the RTL, so you can repeat it alone with
``signoff run signoff/acl_port.toml --only mutants --seed 2``. Five of the six
change what the pins show, and a bench run now fails on each of them. Each of
those five is kept as a patch under ``tests/cases/mutants/``, which puts the
mutation into every partition as sign-off does, and ``make mutant-cases`` runs
it. The sixth is equivalent at the pins. The new checks extend the
``back_to_back``, ``scrub_latency``, ``epoch`` and ``resets`` runs, and every
run passes on the RTL itself.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What changes at the ports
     - What catches it
   * - ``accum_bank``: ``clause_bit[30]`` stuck at 0 in bank 6
     - Bit 30 is clause 6 of a conjunction whose ID ends in binary 11. An update of that clause still reports its own candidate, because the mask compare takes the new clause from a byte of its own, but the bit is not written back. A later update of the same packet to that conjunction then misses clause 6, and ``ACC_READ`` returns the bitmap without it. The rules of the earlier runs used clauses 0 to 2. The cases that use all eight clauses set them in one random conjunction of one bank a port, or one random clause of one random conjunction in each bank.
     - ``back_to_back``: on every port, three packets of twelve updates set every bit of one accumulator word in every bank, and all four parts of the word are read after each packet. On the mutant bits 31:16 of the word in bank 6 read ``bf00`` instead of ``ff00`` on every port (``accum_bank_clause_bit``).
   * - ``update_xbar``: ``end_valid`` inverted in ``packet_end``
     - The scrub interval then counts the cycles in which no slot ends after a packet, instead of the packets. With two-cycle slots at full rate that is about one count a packet, so the first part of ``scrub_latency`` showed 20 more held cycles on port 0 but stayed within its bound. With longer slots, or on an idle link, visits fall due more often than every ``SCRUB_INTERVAL`` packets, which the section "Epochs and scrubbing" of the Interface specification excludes. Forced visits then hold the ingress more often than once an interval.
     - ``scrub_latency``: 300 packets a port with four updates in the busy bank, at the same intervals, must take at most four cycles a packet plus one forced visit per interval. On the mutant ports 0 to 3 took 1368, 1318, 1272 and 1485 cycles against bounds of 1304, 1279, 1254 and 1354, where the RTL takes 1241, 1228, 1216 and 1265 (``update_xbar_packet_end``).
   * - ``accum_bank``: the reset value of ``scrub_pending`` inverted in bank 1
     - Bank 1 leaves every core reset with a visit pending, and makes it to word 0 in its first idle cycle after the sweep. The crossbar's epoch broadcast registers are not reset and still hold the epoch of the last packet before the reset. If that epoch was 2^31 or more, the visit finds word 0 stale and writes that epoch XOR ``0x80000000`` into its tag, where the specification has every word cleared until packets arrive. With a smaller epoch the visit writes nothing and only moves the scrub order by one word, which the ports do not show. No run read word 0 after a core reset that followed such epochs.
     - ``epoch``: the epoch is set to 2^31 or more, four packets are sent, the core is reset, and all four parts of word 0 of every bank are read. On the mutant the tag parts of bank 1 are not zero on any port (``accum_bank_scrub_pending_reset``).
   * - ``update_xbar``: ``front[42]`` (``bank_low[4][2]``) stuck at 1 in ``front_same[6][4]``
     - Reference 6 in a bank whose low two bits are 2 is taken as sharing its bank with reference 4 in another bank of the same group. When both are the second update of their banks, reference 6 waits a cycle for reference 4 and the packet takes three crossbar cycles instead of two. Results stay right, but the port falls below one packet every two cycles with no bank conflict, against the section "Flow control and latency". The random conflict-free packets of the earlier runs seldom give two banks of one group two updates each.
     - ``back_to_back``: 600 packets a port with two updates in each of the four banks of one group, at eight random positions, then 600 over two lanes of two groups, at full rate. Each port must take each pass in exactly 1198 cycles. On the mutant the first pass took 1206 or 1208 cycles on every port (``update_xbar_front_same``).
   * - Control: ``port_ingress``: ``!rst && !core_reset`` stuck at 1 in ``ready_next``
     - At the partition's pins ``desc_ready`` stays high in the first two cycles of ``rst``, so the partition takes a word into logic that its reset then clears. In functional mode the top never shows it. The core reset synchronizer asserts every stage of the distribution for at least two cycles, the station beside the partition is in reset from the second cycle of ``rst`` on, and the pacer's record that the partition's sweep has ended is cleared in both cycles, so no word and no state outlasts the reset. In test mode the synchronizers are bypassed, and ``core_rst_n`` low across one ``test_clk`` edge asserts each stage for a single cycle. The stations then leave reset while the partition still shows ``desc_ready`` high, the pacer takes that as the end of the sweep, and ``desc<n>_ready`` rises inside the sweep, against the section "Resets".
     - ``resets``: the run ends with a test-mode phase. The bench switches to ``test_clk`` (10 ns) while the core clock is low, holds ``core_rst_n`` low across one ``test_clk`` edge with the links quiet, offers a word in the cycle in which the links open, runs traffic on ``test_clk`` and returns to functional mode. On the mutant every ``desc<n>_ready`` rises 5 cycles after the release (``port_ingress_ready_reset``).
   * - Control: ``accum_bank``: ``issue_kind == ISSUE_UPDATE`` stuck at 1 in ``acc_read_enable`` of bank 14
     - ``acc_read_enable`` is then high in every cycle, as for the default draw's survivor of the same line. The added reads come in cycles that issue nothing, an attribute command or a sweep write, and the merge of those cycles uses no read data. Every operation that uses the data (an update, ``ACC_READ`` or a scrub visit) reads it in its own issue cycle, and the register file's output is never used from an earlier read. No port changes.
     - Nothing, since the mutant is equivalent at the pins

With these checks the draw was run again
(``signoff run signoff/acl_port.toml --only bench,mutants --seed 2``). The
twelve runs passed, and the draw caught 30 of 30 mutants and 19 of 20 control
mutants, with one more control mutant set aside by sign-off's rule and the
read enable of bank 14 as the one survivor. The default draw, run with the
same bench, caught 29 of 30 (one set aside) and 18 of 20, with the three
partition survivors argued above. The top's bench passed its twelve runs,
and ``make banks8`` and ``make mutant-cases`` passed. The bench was not run
on the netlists (gatesim), and the top's mutant check was not run again.

Release 1.2 bench
-----------------

``eco/bench.patch`` changes the bench and the reference model for the ECO of
release 1.2. At every ``dma_clk`` edge from the end of the first DMA reset
on, ``dma_n_data`` must be zero whenever ``dma_n_valid`` is low, in every
run; the summary gives the number of idle cycles checked and how many fell
within a reset or the five cycles after one. The ``resets`` run offers a DMA
word at the first edge after each reset ends (see the table above), the
``dma`` run sends all-ones words each followed by an idle cycle, and the
model's ``ID`` is ``0x0ac10002``, which the ``config`` run reads on every
port.

On the patched RTL all twelve runs pass, in the simulator and in the
sign-off bench. With the bench patch on release 1.1's RTL all twelve fail
the zero rule, and ``config``, ``resets``, ``back_pressure`` and ``dma`` also
fail on the ID. The word checks after each reset were seen to fail on three
scratch copies of the RTL: the DMA bus reset by ``core_rst_n``, by
``ref_rst_n``, and reopened without its synchronizer.

Sign-off's mutant draws on the patched design caught 29 of 30 and 19 of 20
control mutants (default draw), and 29 of 30 and 20 of 20 (``--seed 2``);
the survivors are the port gate's first stage and a field lookup's
``match_valid`` stuck at 1, argued above. Neither draw fell on the clear or
the ID, so they were mutated by hand and run in the simulator:

.. list-table::
   :header-rows: 1

   * - Mutant of the third DMA station or the ID
     - Outcome
   * - ``valid_q`` or ``in_valid`` left out of the data register's enable; ``in_valid`` left out of the data select; the data selected in every cycle; one bit of the zero set; the reset ORed into the select; ``LAST`` off; ID bit 0 or bit 31 flipped; the old ID
     - Caught by the zero rule or the ID read
   * - ``station_rst_n`` left out of the data select
     - Equivalent at the pins: while the last station is in reset its input valid is always low, because the reset moves north with the words
   * - ``!station_rst_n`` left out of the clock gate's enable
     - Reached only from a power-up state with data in the registers and every valid low. The bench caught it from 3 of 15 random start states (``--two-state=random:N``); sign-off's runs start from all ones or from zeros and miss it, and the four-state run passes on it, because the simulator's clock gate pulses on an unknown enable

Release 1.3: SRAM clock gates
-----------------------------

In release 1.3 each of the partition's 60 SRAM clock pins has a clock gate
of its own. The gate's enable is the register, or the decode of a register,
that also gives the macro its enable for the same edge (section "SRAM clocks"
of the Design plan). The bench and the model are unchanged. The coverage and
mutant checks were run on the release 1.3 RTL at the partition, with the
default draw and with the second draw (``--seed 2``), and in both the twelve
runs passed on the RTL before any mutant was applied.

.. list-table::
   :header-rows: 1

   * - Check
     - Default draw
     - Second draw
   * - Line and branch coverage
     - 605 of 605 lines and 175 of 175 branches, nothing uncovered
     - not run
   * - Mutants over all modules
     - 29 of 30 caught, 1 more set aside as a change of RAM pins while idle
     - 30 of 30 caught
   * - Mutants in control logic
     - 18 of 20 caught
     - 18 of 20 caught

Sign-off draws no mutant inside ``clock_gate``, which it simulates as
written, but seven drawn mutants changed a gate's enable or clock, and a run
failed on each: the write clock of bank 1 stuck at 0 (``dma``), a constant
and a term of the write clock enable inverted in banks 3 and 10 (``config``,
``epoch``), the read enable inverted or one of its terms inverted in bank 12
(``scrub_latency``, ``dma``), and the attribute enable stuck at 0 in bank 10
or three of its terms inverted in bank 15 (``scrub_latency``,
``excess_hold``).

A gate enable that is stuck at 1 brings back the clocking of release 1.2, in
which every edge reached the macro. The macro's own enables then decide each
access as before, so such a mutant saves no power and changes no pin. Only
the write clock enable drives a gate alone. The other three enables also
drive the macro's own enable, so a mutant of them adds accesses, and each
survivor below is argued from what those accesses do. Every survivor was also
applied as a patch to a copy of the RTL and run through all twelve runs in the
simulator, from unknown macro contents and again with the macros started from
zeros, and every run passed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - What changes at the ports
   * - ``field_lookup``: ``request_enable[1]`` stuck at 1 in ``|request_enable`` of field 0
     - default
     - None. This is the way register's enable of the earlier draws, argued in the section "Coverage and mutants". The extra loads of ``way_address`` now reach the table's address pins only in cycles whose edge the table's gate holds back, with the macro's enable low as well.
   * - Control: ``accum_bank``: ``!init_active`` stuck at 1 in ``issue_scrub`` of bank 10
     - default
     - None, as for the same survivor of the earlier draws. ``issue_scrub`` drives no clock gate, and a visit is never pending during a sweep.
   * - Control: ``accum_bank``: ``issue_kind == ISSUE_UPDATE`` stuck at 1 in ``acc_read_enable`` of bank 14
     - both
     - None. The read enable and ``u_read_gate`` are then high in every cycle, so the register file also reads in cycles that issue nothing, an attribute command or a sweep write. The merge of those cycles uses no read data, and each update, ``ACC_READ`` and scrub visit reads its word at its own issue edge, as before.
   * - Control: ``accum_bank``: ``issue_kind == ISSUE_INIT`` stuck at 1 in ``attr_enable`` of bank 11
     - second
     - None. ``attr_enable`` and ``u_attribute_gate`` are then high in every cycle, and the attribute table also reads in the issue cycles of idle cycles, accumulator reads and scrub visits. ``attr_write`` has its own decode, so no write is added. Only the merge of an update or an ``ATTR_READ`` uses the read data, and each of them reads at its own issue edge, as before.

None of the survivors changes the pins, so none is listed as open.

Enables stuck at 0
~~~~~~~~~~~~~~~~~~

Neither draw fell on a table gate, a read gate or a write gate held off, so
one of each kind, with the attribute gate too, was written by hand as a patch
under ``tests/cases/mutants/``. Each holds one gate's enable at 0 in every
partition and leaves the macro's own enable as it is. ``make mutant-cases``
runs each with the run named below, and that run fails with wrong results.

.. list-table::
   :header-rows: 1

   * - Gate held off
     - Case
     - Runs that fail
   * - ``gen_way[1].u_table_gate`` of field 2
     - ``field_lookup_table_gate_off`` (``config``)
     - all twelve. From zeroed macros ``resets``, ``dma``, ``scrub_latency`` and ``excess_hold`` pass, because their packets never need a key stored in way 1 of field 2. Way 0 held off fails all twelve, and all but ``scrub_latency`` from zeroed macros
   * - ``u_attribute_gate`` of bank 11
     - ``accum_bank_attribute_gate_off`` (``workload``)
     - all twelve. From zeroed macros ``epoch``, ``scrub`` and ``scrub_latency`` pass
   * - ``u_read_gate`` of bank 11
     - ``accum_bank_read_gate_off`` (``back_to_back``)
     - all but ``dma`` and ``ties``. From zeroed macros only ``back_to_back``, ``config``, ``epoch``, ``resets``, ``back_pressure`` and ``scrub`` fail, and they return bitmaps of bank 11 as zero
   * - ``u_write_gate`` of bank 11
     - ``accum_bank_write_gate_off`` (``back_to_back``)
     - as for the read gate

From unknown macro contents most runs fail through unknown result data, so the
last column also gives the runs that fail when the macros start from zeros,
as in the sign-off bench. With all thirteen cases ``make mutant-cases``
passed. The bench was not run on the netlists, and the top's mutant check was
not run on the release 1.3 RTL.

Release 1.4: mutant draws on r20 and e8
---------------------------------------

Sign-off's mutant check ran on release 1.4's RTL at both levels, with the
default draw in the whole sign-offs of r20 and e8 and with the second draw
(``--seed 2``) in the partition's release run and in a run of the mutant
check alone on the shipped top.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Caught
     - Survivors
   * - Partition r20, default
     - 29 of 30, 18 of 20 control
     - the way register's enable of field 0, ``!init_active`` in ``issue_scrub`` of bank 10, and ``acc_read_enable`` of bank 14, each in the table of section "Release 1.3: SRAM clock gates"
   * - Partition r20, second
     - 30 of 30, 18 of 20 control
     - ``attr_enable`` of bank 11 and ``acc_read_enable`` of bank 14, both in that table
   * - Top e8, default
     - 29 of 30, 19 of 20 control
     - the first stage of the port gate of link 3, and ``match_valid`` stuck at 1 in field 4 of port 3, both in the table of section "Coverage and mutants"
   * - Top e8, second
     - 28 of 30, 20 of 20 control
     - the first stage of the port gate of link 1, as above; the attribute macro's ``ce_in`` stuck at 1 in bank 11 of port 1 (below)

The attribute macro's ``ce_in`` is driven by ``attr_enable``, and the same
``attr_enable`` is the enable of ``u_attribute_gate``, which clocks the
macro. With ``ce_in`` stuck at 1 the macro still sees an edge only when the
gate passes one, and in functional mode the gate passes an edge only when
``attr_enable`` is high, when ``ce_in`` is 1 anyway. No pin changes in
functional mode. In test mode the gate passes every edge, and the macro
then also reads, or writes where ``write`` is high, in cycles in which it
would not; the specification gives no table contents after scan. This
survivor was argued from the RTL and not applied as a patch or simulated.

Known weaknesses
----------------

* The ``lock_traffic`` run holds the links closed from the time step of a
  loss of lock, as the RTL closes them in a simulation without delays. The
  0.7 ns within which the specification lets silicon see the loss only at
  the next edge is not exercised. Nor is a loss that the bench does not cause
  itself with a divider change or a stretched reference period, because the
  bench takes the time of the loss from its own stimulus.
* After a stretched reference period the rise of ``pll_lock`` is only
  bounded (21 to 46 reference edges after the loss), because the
  specification gives its timing after a divider change only.
* The bench sees a partition only through the top's stations, because a
  sign-off bench does not look inside the design. The ``excess_hold`` run
  therefore judges the partition's held cycles at the top's pins, with a lag
  of up to eight cycles.
* The five reference resets of the ``resets`` run all change at least
  0.7 ns before the next reference edge, so the bench's allowance of one more
  edge for a later change is never used.
* The four-bank packets of ``back_to_back`` take their positions at random,
  not from a list of every position pair. About one packet in sixty of the
  first pass meets the case of the pairing mutant above, and a like fault at
  another pair of positions is met about as often.
* The test-mode phase of ``resets`` runs the core on ``test_clk`` with scan
  enable low, a mode that the specification names but whose function it does
  not describe apart from the resets. The switch back to the PLL's clock may
  cut one core clock phase short, which only a zero-delay simulation
  tolerates.
