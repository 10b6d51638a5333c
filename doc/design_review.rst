Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the case that fails, its
severity, the fix now in the plan, and the test or run that covers it. The
second table holds the cases of a second review of the plan, the third the
review of the lock-step crossbar, and the fourth the review of the reset
changes at the top, both of which changed the architecture. The review of
release 1.3's SRAM clock gates, which changed the partition's clock
structure, follows the release 1.2 ECO.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``res_ready`` registered at the partition edge, the egress moves one cycle after the station has dropped ready, so a result is lost, and one is sent twice after ready returns.
     - high
     - ``res_ready`` drives the egress advance directly; every other partition port stays registered.
     - Bench run ``backpressure``: ``res<n>_ready`` toggles every cycle and stalls at random; the model checks one result per accepted word, in order.
   * - R2
     - The kit's 256x64 model ORs a write into the old word and drives X while idle, so a rewritten reference reads as the OR of old and new, and a held lookup reads X.
     - medium
     - Own models of all three SRAMs: a write replaces the word and the read output holds while idle.
     - Bench run ``config`` rewrites a field entry with another reference and looks it up; gate-level simulation of the final netlist.
   * - R3
     - After the initialization sweep every entry holds key 0, so a field value of 0 installed in way 1 also matches the empty way 0.
     - medium
     - A way matches only when its key is equal and at least one of its references is valid.
     - Bench run ``config``: field value 0 in each way for vNIC, protocol and a port.
   * - R4
     - With an equality compare of bitmap and mask, a packet in flight while a clause is added to a rule misses, although the old and the new rule both match it.
     - medium
     - A conjunction is a candidate when ``bitmap & mask == mask`` with a nonzero mask; the interface specification states that references are added before a mask grows and removed after it shrinks.
     - Bench run ``config``: rule changes under traffic in both orders of the writes, checked against the model.
   * - R5
     - A packet with six updates in one bank builds a queue backlog, so a later conflict-free packet leaves late and breaks the 20-cycle latency.
     - medium
     - The ingress holds one cycle for each update beyond two per bank, counted after the lookup, so the excess falls on the conflicting packet and on the words accepted before the port's conflict window closes. The window counts only the edges at which the result link is ready, since the held cycles of packets that wait behind a result stall come after it, and it closes four edges later while ``SCRUB_INTERVAL`` is 3 or less (A2). A command in the window has a bank conflict like a packet (Interface specification, Flow control and latency).
     - Bench run ``conflicts`` measures the latency of conflict-free packets that follow conflicting ones; goal at most 20. Bench run ``excess_hold`` counts the held cycles at ``desc<n>_ready`` for 3 to 12 updates in one bank and excess in two and three banks, and the latency of the conflict-free packets behind them.
   * - R6
     - A core reset in mid-traffic reaches stations and partitions through registered stages, so ``desc<n>_ready`` stays high for a few cycles of reset and words are accepted and then lost; after release a station accepts a word during the partition's sweep.
     - high
     - ``desc<n>_ready`` and ``res<n>_valid`` are gated at the ports by a port gate that ``core_rst_n`` clears directly; a loss of lock clears the same port gates and the core reset synchronizer; the stations keep ready low until the partitions have finished their sweeps. The review of the reset changes (below) changed this fix for ``dma_n_valid``.
     - Bench run ``resets``: core, DMA and reference resets, each in mid-traffic with a word offered in the first cycle after the reset ends.
   * - R7
     - Twelve references of one packet in one bank keep the crossbar busy for six cycles while the next two packets' lookup results arrive and overwrite the pending references.
     - high
     - A reference buffer in front of the crossbar holds every packet past the ingress; the ingress stall comes from the per-bank counts.
     - Bench run ``conflicts``: twelve references in one bank followed by packets at full rate.
   * - R8
     - A forced scrub that reads a word in the cycle in which an update writes it writes back the stale copy, so the packet's later update sees zero and the rule misses.
     - high
     - The scrub is an operation of the bank pipeline like an update, forwarded to and from its neighbours; its interval is a register.
     - Bench run ``epoch``: short scrub interval, epoch preset near the wrap, updates to the scrubbed word on both sides of the scrub.
   * - R9
     - With ``NUM_BANKS`` below 16, a command or reference that names a missing bank either hangs the result stream or aliases to another conjunction and gives a false hit.
     - medium
     - Such commands and field-table writes are rejected with an error result.
     - Bench run ``config`` at the default size; a separate simulation at ``NUM_BANKS`` = 8 (``tests/run_banks8.sh``).
   * - R10
     - Macros with all pins on one edge block M1 to M4: eight bank groups side by side leave under 1 um between them, two facing columns of six field tables need 252 um of a 230 um outline, and no horizontal wire crosses a macro column.
     - high
     - Short macro columns above and below a mid-height crossbar channel, in facing pairs; the partition width is derived again (about 190 to 200 um).
     - Partition floorplan script and layout picture; the floorplan check of macro orientation and pin edges; the global-route congestion map of the mid-height channel.
   * - R11
     - Macro power alone is about 1.9 W/mm2 in a partition; with VDD and VSS alternating on a 50 um pitch the top's drop is about 3%, over its 2% share.
     - high
     - VDD and VSS each on their own 40 um pitch, interleaved; the PLL's pads lie over the PLL, off the array. The split stays top 2.0%, partition 1.0%, PLL rail 2.0%.
     - Sign-off ``ir`` at both levels with the bumps as power sources; a script that adds the two levels' worst drop per rail.
   * - R12
     - Partition port delays of 321 ps leave the partition 372 ps and the top 321 ps, which fill the whole period and leave nothing for OCV or for the clock offset between the top's link registers and the partition's port registers, so flat timing fails setup on outputs and hold on about 560 inputs.
     - medium
     - Partition port delays of 428 ps (60%), and the top's link registers clocked within 50 ps of the partitions' port registers.
     - Flat timing across both levels with extracted parasitics, setup at SS and hold at SS and FF, in both modes.
   * - R13
     - The SRAM inputs need about 50 ps of hold at every corner, which can take several buffers on each of over 3,000 inputs a partition; neither the cell count nor the channels allowed for them.
     - medium
     - Placed counts include hold buffers; SRAM clock pins are taken from the tree ahead of the registers that drive them, or delay cells are allowed; the channels are sized for the buffers.
     - Cell counts by kind after placement and routing in the run records, hold buffers per partition, sign-off hold at FF.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 30 37

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - S1
     - The core clock exists only inside the block, so the NIC, which has only the reference clock, cannot launch or sample the links within a known part of the 714 ps period.
     - An output ``core_clk_out`` on the north edge carries the core clock, tapped at the latency of the link registers; the link budgets count from that arrival.
     - Sign-off timing of the link ports against the forwarded clock; port skew of the link registers.
   * - S2
     - A reset or lock dropout shorter than one cycle releases the synchronizer and opens the port gates one cycle before the last distribution stage has reset the stations, so a word is accepted and then erased.
     - The port gates stay closed from the asynchronous assertion until every distribution stage has released, and then until the partitions' sweeps are over.
     - Bench run ``resets``: core resets as short as 20 ps at phases across the period, each followed by a word in the first open cycle.
   * - S3
     - With every packet giving one bank three updates, the bank is never idle, so every scrub visit is forced; each leaves one update queued, and the queues and the reference buffer overflow after about 0.6 s.
     - Each forced scrub holds the ingress one cycle, and the ingress also holds whenever the reference buffer or the result queue lacks room for the words in flight.
     - Bench run ``conflicts`` with a short scrub interval and one bank busy in every cycle.
   * - S4
     - The plan did not say what ``ref_rst_n`` alone does to the divider register; clearing it would move the core clock under live traffic.
     - The divider register has no reset and always samples ``pll_div``; ``ref_rst_n`` alone affects only ``pll_lock``.
     - Bench run ``resets``: reference resets alone in mid-traffic; core traffic continues and ``pll_lock`` recovers.
   * - S5
     - With the NIC holding valid high, both descriptor stations fill with two words each, so each word spends three cycles in a station and the latency reaches 24 cycles.
     - ``desc<n>_ready`` is paced to the partition's two-cycle acceptance and stays low while an earlier word waits in a station.
     - Bench run ``workload`` holds valid high on all four ports and prints the longest latency.

Review of the lock-step crossbar
--------------------------------

The partition replaced sixteen independent bank queues with a four-slot
reference buffer whose head slot all banks work on in lock step. The change
was reviewed from the requirements, the plan and this specification, with
directed and random partition runs (about 110,000 checked words) and no
functional fault found. The cases below are the faults it did find.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan still described per-bank queues and a tracker that keeps the banks that owe updates, and promised a pipeline table that it lacked. A packet with twelve references in bank 0 leaves banks 1 to 15 idle for ten cycles, which per-bank queues would not, although results leave in order either way, so nothing changes at the ports.
     - medium
     - The plan describes the lock-step slot, its length and hold rules, and gives the pipeline by edge. The requirement's per-bank queues are the per-bank reference lists of the head slot and the buffer.
     - This document and the plan; bench run ``conflicts``.
   * - A2
     - The top takes 5 cycles, not 4, so the budget split was wrong. Under forced scrubs a conflict-free packet can reach 20 cycles, exactly the limit, and the bench did not measure those packets.
     - medium
     - Budget set to top 5 and partition at most 15. A bench run keeps one bank busy with two updates from every packet at a short scrub interval and holds those packets to 20 cycles. The bound holds while ``SCRUB_INTERVAL`` is 2 or more; at 0 and 1, with banks busy in every cycle, every visit is overdue and a forced visit can add one cycle, which the interface specification states. Beside packets with updates beyond two, a visit that falls overdue while its bank serves the excess takes a bank cycle and holds the ingress once more, so while ``SCRUB_INTERVAL`` is 3 or less the conflict window closes four edges later.
     - Bench run for forced scrubs under conflict-free traffic.
   * - A3
     - The specification said a scrub writes the tag ``EPOCH ^ 0x80000000``; the banks write the epoch of the newest packet that reached them. Results are unaffected, since a visited word has empty bitmaps, but an ``ACC_READ`` shows the difference.
     - low
     - The specification states that the age and the written tag follow the newest packet's epoch in the banks.
     - Interface specification, section on epochs and scrubbing.
   * - A4
     - The hold of one cycle per update beyond two, summed over banks, charges more than lock step needs: 4 + 4 + 4 references in three banks take a 4-cycle slot but hold the port 8 cycles.
     - low
     - None. The hold is what the requirements state; the throughput it leaves unused is not required.
     - Bench run ``conflicts``.

Review of the reset changes at the top
--------------------------------------

The top changed the plan's reset scheme because the locked 0.7 ns bound on
an asynchronous input, less the 320 ps and 420 ps output delays, left no room
for the plan's paths from the core reset synchronizer at the die centre, or
from the south-edge ``dma_rst_n`` pin, to the north-edge ports. Each link got
its own port gate, cleared by ``core_rst_n`` beside its ports; the DMA reset
travels north with the bus; ``pll_lock`` became a register; and shift mode
holds the resets inactive. The change was reviewed with the project's bench,
224 core reset and lock dropout episodes at 14 phases, 160 DMA reset pulses
and six divider changes under traffic. Ordinary core resets and the DMA
reset behaved as specified in every case.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - When the PLL loses lock under traffic, the ports closed one core edge later, so a port with ready high took one word at that edge while the core was already in reset, and the word was erased. This is R6's case again, limited to one word a port.
     - medium
     - The port gate of each link is cleared by the PLL's lock as well as by ``core_rst_n`` (``core_rst_n & (lock | test_mode)``), so a loss of lock closes the ports at once. The path from the lock output to the port gates by the north pins is bounded at 0.7 ns from the reference edge, the lock arc of at least 304 ps at SS inside it, and the timer ends it at the gates, whose asynchronous pins it does not pass to the outputs. In silicon a fall of lock less than 0.7 ns before an edge may be seen from the next edge instead, as for ``core_rst_n``. Holding every ``desc<n>_valid`` low around a ``pll_div`` change stays as advice.
     - Bench run ``resets``, phase ``lock_traffic``: four divider changes and eight stretched reference periods under traffic on all four ports, no word taken from the loss until the links reopen; sign-off's slack check on the bound.
   * - B2
     - The four-state check failed on the good RTL: ``pll_lock`` is unknown until the first reference edge and ``dma_n_valid`` until the third DMA edge, because their registers have no asynchronous reset; and its must-fail patch no longer applied.
     - medium
     - The check samples each control output once its clock has run the edges that its reset needs; the must-fail patch is written against the registered ``pll_lock``.
     - ``tools/four_state.sh`` and its must-fail case.
   * - B3
     - The bench sampled ``dma_rst_n`` only at edges, so a pulse between two edges was invisible to it, and each reset was applied at one phase and one width only.
     - medium
     - The bench tracks each reset by its events, with pulses shorter than a cycle at several phases.
     - Bench run ``resets``.
   * - B4
     - The plan, the interface specification and this table still described the old scheme, and said that the scan chains control every reset in test mode, where the bypass hands each reset to its port.
     - low
     - The documents describe the new scheme.
     - This table, the plan and the interface specification.
   * - B5
     - The core reset row said the ports fall at once, while the constraints allow up to 0.7 ns from the pin, so a fall just before an edge can be seen from the next edge.
     - low
     - The core reset row carries the same caveat as the DMA row.
     - Interface specification, section on resets.

Release 1.2 ECO
---------------

The ECO of release 1.2 changes what the idle DMA bus shows and the ``ID``
value. It keeps the three DMA stations, their clock, their reset path, the
floorplan and every budget, so it does not change the architecture and had
no review of its own. The cases below were worked through for the change
(ECO of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A gate after the third station's registers, with the valid fanned out to 576 of them, adds its delay and a three-level buffer tree to every ``dma_n_data`` output, which held by 63.7 ps at SS against the 420 ps output budget on t19.
     - high
     - The station clears the data in front of its registers, so the outputs stay registered.
     - Sign-off slack of the shipped top, both modes and every corner.
   * - E2
     - With a clock-gate enable of ``in_valid | valid_q`` alone, the data registers stay unknown after the first reset, because the gate's enable is unknown until a word has passed.
     - medium
     - The station's reset also opens the gate, so the registers load zero in reset.
     - Not covered with certainty. ``make four-state-eco`` passes on the fix and fails on release 1.1's RTL, but it also passes on the enable without the reset term, because the simulator's clock gate pulses on an unknown enable. The bench caught that mutant from 3 of 15 random start states (Verification, section "Release 1.2 bench").
   * - E3
     - The new ID in ``acl_pkg.sv`` changes a source of the partition, so the partition's signed-off run would no longer match the top's RTL.
     - low
     - The ID stands in the configuration decoder.
     - The shipped top's ``levels`` check in its whole sign-off run.

Review of the SRAM clock gates
------------------------------

Release 1.3 gives each of the partition's 60 SRAM clock pins a clock gate
enabled by its accesses (Design plan, section "SRAM clocks"). This changes
the partition's clock structure, so the change was reviewed from the
requirements and the revised plan, with the RTL and two layouts of the
partition (that of commit 354d4c4, the first with gates to reach sign-off,
and r18), by a reviewer who had no part in the change. The cases below were
worked through; each holds unless a finding names it. Findings G1 to G3
come from the review; G4 came from the project's own checks on the first
shipped top built with r18's views.

* Initialization sweep: in each of the 256 cycles every macro's write enable
  equals its gate's enable, so each swept word gets its clock edge.
* Configuration write and read-back: a field table or attribute write, and
  a read-back in a free SRAM cycle, enable the gate of the macro they
  address in the same cycle as the macro's own enable.
* A scrub visit meeting an update: both read in their issue cycles; the
  write gate is open for the update's write-back and for the visit whether
  or not its word is stale.
* Back-to-back updates to one entry with the write clock gated between
  them: the second reads the first's result through the write-back
  forwarding, and the write gate opens for each write-back.
* Each reset alone in mid-traffic, and an access in the first cycle after
  it: every gate enable is 0 while reset is held and known from the first
  edge after it (the four-state check, ``make four-state``, and its case
  with an unknown enable, ``make four-state-gate-bad``).
* Shift mode and capture: ``scan_en`` holds each gate open in shift, so the
  chains through the SRAM wrappers' registers shift as before; in capture the
  enables come from scan flops like any other register.
* Each enable's timing at its gate against the crossbar: the enables start
  only at the ``issue_kind``, ``merge_kind`` and ``way_enable`` registers
  (32, 16 and 12 gates), none on the crossbar's grant path. The least
  enable setup slack is 134.0 ps at the slow corner, in the attribute gate
  of bank 14 (``make port-gate-timing`` on r18, with the flow's extraction).
* Hold at the gated macro pins at the fast corner: the least hold slack at
  any gated SRAM's inputs is 22.4 ps (bank 6's attribute table, same run).
  Each gate stands 1.7 to 6.4 um from its SRAM clock pin.
* Insertion delay and skew: finding G1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - On the layout of commit 354d4c4 the partition's port skew, which sign-off's clock check takes over the port registers, was 37.5 ps against its limit of 35.7 ps. With the gates hung on the register tree, the leaves of some ungated port registers stood late.
     - high
     - The late leaves of ungated port registers are fed from higher up the tree (r18; partition clock tree, commit "Partition clock tree: late leaves of ungated port registers are fed from higher up").
     - Sign-off's ``clocks`` check of the partition, which passes on r18.
   * - G2
     - The plan said that the SRAM clock pins lead the registers by about 80 ps. That is their lead over the nearest leaf buffer; over the registers that drive each SRAM the lead is smaller and uneven, and the hold buffers at the SRAM inputs grew from 46 (r16) to 308 (r18).
     - low
     - The plan states what the lead is measured against and that hold buffers at the SRAM inputs make up the rest.
     - Hold at the fast corner in the partition's sign-off, and the SRAM input hold of ``make port-gate-timing`` (22.4 ps on r18).
   * - G3
     - The partition's clock tree settings said that its insertion delay stays under 300 ps, where the gated tree's mean arrival is 288.5 ps at the slow corner and its latest register later, and a comment there still had the SRAM clock pins, not their gates, hung on the tree; the partition's run record did not describe the gates.
     - low
     - The settings quote no insertion delay and name the gates; the run record has a section for release 1.3.
     - The partition's run record, section "Release 1.3: gated SRAM clocks", and its sign-off ``clocks`` check (insertion within the 400 ps budget).

   * - G4
     - The partition's hold repair turned the port buffers of 28 of its 33 result outputs into ``HB1xp67`` delay cells, because the gated tree clocks the result registers about 33 ps before the partition's mean at FF and the outputs' minimum delay of 0 counts from that mean. The weak drivers slow the top's long wires from those pins, and the top takes 445.6 ps of the 428 ps budget on ``res_data`` (flat timing of e4 with r18), though each such path keeps 72.8 ps of setup across both levels. Delaying the top's own tree branch by one buffer (t21, e5) moved the miss only to -8.0 ps and broke flat setup (-8.5 ps) and shift-mode hold (-6.2 ps), so it was taken out.
     - high
     - The cause stated in the finding was wrong on two counts: the delay cells came from the repair after placement, which sizes all cells for slack and area together, not from hold repair, and on r18's final layout the result registers are clocked 4.4 to 7.6 ps before the partition's mean at FF, not about 33 ps. From r19 the first round of the partition's repair on extracted wires swaps each output's buffer for a ``BUFx4`` and keeps all 42 from later sizing (run record of the partition's routing, section "Release 1.3: strong output port buffers"). Fixing them ahead of the placement repair instead (r19a) changed the tree and was stopped at global routing.
     - ``make check-budgets``: on e4 with r18 it failed (-17.6 ps); on e6 with r19 the top takes 392.7 ps on ``res_data`` (+35.3 ps) and every group passes.

Status of the covering tests
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Findings
     - Status
   * - R1 to R9, S2 to S5, A2, B1, B3
     - The bench runs named above pass at both levels in the sign-off bench (12 of 12 runs, r16 and t18), and at ``NUM_BANKS`` = 8 for R9 (``make banks8``). For R5, ``excess_hold`` first failed on the frozen RTL, whose link lost a cycle after every hold of two cycles or more; the link's pacer was fixed (``runs/rtl_freeze.rst``).
   * - R2
     - Gate-level simulation of the final netlists passes at both levels (partition r16, top t18 in its whole and release runs).
   * - R10
     - The partition floorplan places its macros in short columns around a 19.4 um mid-height channel (run record of the partition's routing); the floorplan check passes at both levels.
   * - R11
     - Met at sign-off at both levels (release 1.1: partition r16, top t19). The partition's own drop is 0.65% on VDD and 0.62% on VSS (r16). At the top sign-off reads 1.79% on VDD and 1.68% on VSS against the 2.0% share (t19; 3.63% and 3.65% on t18), and the two levels sum to 2.44% and 2.30% against 3% (``make check-ir``). t19 crosses each partition's M5 supply pins with 0.288 um M6 straps every 1.35 um a net, where t18 had 0.544 um straps every 5.4 um: on t18 sign-off's analysis put 18.5 mV of its 25.4 mV on a pin between the node where it draws the current and the nearest crossing. The project's own check reads 0.898% and 0.917% at the top, 1.548% and 1.534% with the partition (``make check-top-ir`` on t19). The drop along a pin between two crossings, which neither level's analysis counts, is at most 0.083% on t19 (0.62% on t18; ``scripts/analysis/pin_drop.py``). The PLL rail reads 0.013% (t19). See the top's sign-off record, section t19.
   * - R12
     - Partition port delays are 428 ps; the top's link registers are clocked 27 ps before the partitions' port registers at SS and FF (top flow t14). Flat timing across both levels with each level's parasitics passes in both modes: setup +21.2 ps at SS, hold +2.5 ps in shift at SS (``make check-flat`` on t18 and r16), and every partition port group keeps within its budget, by 9.7 ps at least (``make check-budgets`` on t18 and r16).
   * - R13
     - Hold buffers by kind are in the run records: 53 at SRAM inputs in the partition (r14), with the SRAM clocks led by about 80 ps.
   * - S1
     - ``core_clk_out`` is tapped within 3.3 ps (SS) of the link registers' mean (top flow t12).
   * - A1, A3, A4, B2, B4, B5
     - Documents and checks changed as stated; the four-state check and its bad case pass.
   * - G1 to G3
     - Sign-off of r18 passes its ``clocks`` check (port skew 30.0 ps against 35.7 ps) and hold at FF (+12.1 ps); ``make port-gate-timing`` on r18 gives the least enable setup (134.0 ps) and SRAM input hold (22.4 ps); the plan, the tree settings and the partition's run record changed as stated.
   * - G4
     - Closed in r19 and e6: ``make check-budgets`` passes on the release clone of commit ced34d7 (``res_data`` +35.3 ps, least margin of all groups +27.4 ps); it failed on e4 with r18 (-17.6 ps).
