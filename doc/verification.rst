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
``ACC_READ`` as unknown and the bench does not compare them.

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
     - Updates to one entry and one accumulator word, within a packet and across packets, in every bank pair
   * - ``config``
     - Field value 0 in every field and way (R3), rewrites (R2), rule changes in both orders (R4), error commands and missing banks (R9), read-back of every part of every table, register writes around idle gaps, top registers
   * - ``epoch``
     - Epoch preset near the wrap with old words in place, epochs with high bits set, accumulator read-back (R8)
   * - ``resets``
     - Ten core resets, five reference resets and DMA resets in mid-traffic at phases from 5 ps to 713 ps after an edge and widths from 20 ps to 20 ns, each followed by a word in the first open cycle; two divider changes with the links idle across them (R6, S2, S4, B1, B3)
   * - ``back_pressure``
     - ``res<n>_ready`` toggling every cycle, random and long stalls (R1)
   * - ``dma``
     - The DMA bus: streams, gaps, walking ones, the data held while valid is low
   * - ``ties``
     - Equal priorities and priorities one bit apart, conjunction IDs that differ in each bit, in every bank pair
   * - ``scrub``
     - Stale bitmaps planted in every word of every bank before the epoch wraps, with banks kept busy so visits are forced
   * - ``scrub_latency``
     - Conflict-free packets with two updates in one bank at short scrub intervals: every packet within 20 cycles, and one held cycle per forced visit (A2)

A separate simulation runs the ``config``, ``workload``, ``conflicts``,
``epoch``, ``back_to_back``, ``ties`` and ``scrub`` runs at ``NUM_BANKS`` = 8
(``make banks8``).

Coverage and mutants
--------------------

Figures of the sign-off bench runs of the integration run at commit time are
kept in ``runs/``. On the runs made while this document was written, line and
branch coverage passed at both levels, and the mutant check caught 29 of 30
mutants over all modules and 17 of 20 in control logic at the partition, and
28 of 30 and 20 of 20 at the top.

The survivors and why no short test reaches them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - ``accum_bank``: ``merge_epoch[31]`` stuck at 0 in a scrub's write data
     - It changes only the tag that a scrub writes into a word with empty bitmaps. The model cannot know the epoch at the visit, so it does not compare that tag.
   * - ``accum_bank``: ``acc_read_enable`` stuck at 1
     - It adds register-file reads whose data is never used.
   * - ``accum_bank``: ``unit_reset`` stuck at 0
     - The scrub pointer and pending flags keep their values through a reset. The specification does not say where visits start after a reset, and the sweep clears every word.
   * - ``accum_bank``: ``!init_active`` stuck at 1 in ``issue_scrub``
     - No scrub visit can fall due during the sweep, so the term never matters.
   * - ``groningen_acl``: ``ref_clk`` inverted into the PLL
     - Only the phase of the reference changes, which nothing in the specification shows.
   * - ``groningen_acl``: the port gate of link 3 never cleared asynchronously
     - Seen before the reset phases were added to the bench; the registered stages still close the port one edge later.

Known weaknesses
----------------

* A spontaneous loss of lock under traffic closes the links one core edge
  late, so each port can take one word that is then lost (review finding B1).
  A divider change is safe when the links are idle across it, as the
  specification asks.
* The bench checks ``pll_lock`` against its own reading of when the PLL is
  stable and the lock has passed its synchronizer (2 to 4 reference edges
  after a reference reset, 17 to 24 periods after a divider change); the
  specification gives no edge count.
