Scan
====

groningen-acl has full scan with the kit's scan flops. Every register except
the reset synchronizers is an ``SDFH`` flop on one of 40 chains, which run
from ``scan_in[k]`` to ``scan_out[k]`` at the top. Each partition holds 8 of
them and the top 8 more. A chain stays in one clock domain, so it needs no
lockup latch, and the chains of a domain are balanced to within a flop or two.

In shift mode you hold ``test_mode`` and ``scan_en`` at 1 and clock
``test_clk`` at up to 100 MHz. Every clock root then takes ``test_clk``, the
clock gates pass it, and each flop takes its ``SI`` pin. ``SDFH`` has only an
inverted output, so each flop inverts the bit that it passes on. A chain of
even length gives the bit back as it went in, and one of odd length gives it
inverted.

Chains
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Built in
     - Clock domain
     - Chains
   * - 0 to 7
     - ``u_port0``
     - ``core_clk``
     - 8
   * - 8 to 15
     - ``u_port1``
     - ``core_clk``
     - 8
   * - 16 to 23
     - ``u_port2``
     - ``core_clk``
     - 8
   * - 24 to 31
     - ``u_port3``
     - ``core_clk``
     - 8
   * - 32 to 35
     - top
     - ``core_clk`` (stations, decoders, reset distribution)
     - 4
   * - 36 to 38
     - top
     - ``dma_clk`` (DMA stations)
     - 3
   * - 39
     - top
     - ``ref_clk`` (PLL divider, lock synchronizer)
     - 1

The top passes bits 0 to 31 straight to the partitions' ``scan_in[7:0]`` and
``scan_out[7:0]``. The partition is hardened once, so all four copies have
the same chains. The stitch splits the top's 8 chains among its domains by
flop count, largest domain first, and the table gives that split for the
current RTL (about 2,800, 1,730 and 14 flops). Setting ``SCAN_DOMAIN_CHAINS``
in the top's flow fixes it, so that the port bits keep their domains when the
counts move.

Only the two stages of each ``reset_sync`` (``DFFASRHQNx1``) stay off the
chains, because no scan flop has an asynchronous reset. In test mode the
reset synchronizers are bypassed, so the chains control every reset.

A ``sync_2ff`` is on its domain's chain, with its first stage shifting
straight into its second. No chain ends on a first stage, because its output
may feed nothing but the second stage.

How the chains are built
------------------------

Synthesis maps every register to ``DFFHQNx1``, ``x2`` or ``x3`` (``DFFHQx4``
has no scan twin and is not used). Two layout scripts then build the chains.
Both are plain OpenROAD Tcl on the database, and you call them from the flow's
hooks at either level.

.. list-table::
   :header-rows: 1

   * - Script
     - Hook
     - Action
   * - ``flow/scan/scan_swap.tcl``
     - ``POST_FLOORPLAN_TCL``
     - Rebuilds each ``DFFHQNx<n>`` as the ``SDFHx<n>`` of its threshold
       voltage, under its own name, with its connections, place, fence group
       and dont_touch. ``SE`` goes to the ``scan_en`` port and ``SI`` to one
       tie cell until the stitch.
   * - ``flow/scan/scan_stitch.tcl``
     - ``POST_GLOBAL_PLACE_TCL``
     - Orders the scan flops by place, one domain at a time, and connects
       ``SI`` to the previous flop's ``QN``, the first to ``scan_in[k]`` and
       the last, through an AND gate with ``scan_en``, to ``scan_out[k]``, so the output stays low in functional mode. Removes the ties.

The stitch needs placed cells. Where the pins are placed at the floorplan, the
flow skips its first placement without pins, so the stitch goes after the
main global placement, ahead of the repair step. Where a hook is already taken,
source the script at its end.

The stitch finds each flop's domain by tracing its clock pin back through
buffers, inverters and clock gates to a port or a clock multiplexer, which
names the domain (``clk`` in a partition, ``u_core_clock_mux.u_mux`` at the
top). It cuts each domain across its long side into bands of equal flop count,
one band a chain, and walks each band in an even number of stripes, so that
every chain starts and ends on the side nearest the scan pins.

Both scripts read their settings from the environment:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``SCAN_ENABLE_PORT``
     - ``scan_en``
     - Port that drives every ``SE`` pin
   * - ``SCAN_EXCLUDE``
     - none
     - Instance patterns that stay plain flops
   * - ``SCAN_TIE_CELL``
     - the platform's tie-low cell
     - Cell and pin that hold ``SI`` until the stitch
   * - ``SCAN_IN_PORT``, ``SCAN_OUT_PORT``
     - ``scan_in``, ``scan_out``
     - Buses whose bits start and end the chains
   * - ``SCAN_CHAIN_BITS``
     - every ``scan_out`` bit that a tie cell drives
     - Bits to stitch at this level
   * - ``SCAN_DOMAIN_CHAINS``
     - by flop count
     - Chains of each domain, as pairs ``root count`` in bit order
   * - ``SCAN_SYNC_PATTERN``
     - ``*u_first``
     - Names of synchronizer first stages
   * - ``SCAN_OUT_GATE``
     - ``AND2x2_ASAP7_75t_R``
     - Gate between a chain's last flop and its scan output, with ``scan_en`` on its other input
   * - ``SCAN_REPORT``
     - none
     - File for the chain table

The stitch prints each chain's domain, length and estimated wire. At the top
it picks bits 32 to 39 by itself, since the partitions drive bits 0 to 31.

``scan_en`` drives one pin of every scan flop and clock gate, several
thousand in a partition. Timing-driven placement and the repair step that
follows the stitch build its buffer tree, and the stitch reports the tree as
it finds it.

Checking the chains
-------------------

``tests/scan/run_shift.sh`` shifts a pattern through every chain of a final
netlist::

   tests/scan/run_shift.sh acl_port PARTITION_NETLIST
   tests/scan/run_shift.sh groningen_acl TOP_NETLIST PARTITION_NETLIST

It first traces the chains in the netlist (``tests/scan/chains.py``) and fails
when any of these does not hold:

* each ``scan_in[k]`` reaches ``scan_out[k]`` through scan flops, buffers and
  inverters alone, with no fork,
* every scan flop is on exactly one chain, and only reset synchronizer flops
  are plain,
* each chain has one clock domain and does not end on a synchronizer's first
  stage,
* ``scan_en`` reaches every ``SE`` pin with no inversion, and no net of its
  tree drives more than 100 pins.

It then simulates the netlist in Verilator with the kit's cell models, holding
``test_mode`` and ``scan_en`` at 1. A random pattern goes into every chain
for its length plus 256 cycles. A chain passes when each bit comes out exactly
its length later, inverted where the chain has an odd number of flops and
inverters. A failing chain reports where its pattern comes out, if it does at
all. The last line is ``scan shift: PASS level LEVEL, N chains``, and any
fault, a missing file or a netlist with no chain exits with 1.

The flop models get a 10 ps clock-to-output delay in the run's copy of the kit
models, because with none a flop behind more clock buffers than its
neighbour takes the neighbour's new value. The run's files go to
``build/scan_shift/LEVEL/``: ``chains.tsv`` has each chain's length, polarity,
domain, first and last flop, and ``chain_flops.tsv`` every flop in shift
order. On a trial layout, a partition of about 52,000 cells took 2 minutes
and the top with four of them 15 minutes, most of it to compile.

``tests/scan/run_faults.sh LEVEL NETLIST [PARTITION_NETLIST]`` shows that the
check fails where it must. It takes a flop in the middle of one of the
level's own chains and damages three copies of the netlist: the flop's ``SI``
is cut, its clock is tied off, and its clock is inverted. The first two must
fail in the trace, the third only in the simulation, where the pattern comes
out one cycle early. A run with a netlist that does not exist must fail too.
The script passes only when all four runs fail.

Four-state reset check
----------------------

``tools/four_state.sh`` simulates the top RTL in four states from unknown
registers. All resets are asserted at time 0 and released together at
100 ns, and the run ends at 1.5 us, after the PLL has locked and every
descriptor link has opened. From 10 ns on, once every reset has acted, it
samples ``desc<n>_ready``, ``res<n>_valid``, ``dma_n_valid`` and ``pll_lock``
every 50 ps, and ``core_clk_out`` too once ``pll_lock`` is high. The 10 ns
allow for ``pll_lock``, which falls at the first ``ref_clk`` edge of a reset,
and ``dma_n_valid``, which falls at the fourth ``dma_clk`` edge. Any unknown
sample fails the run, and so does a run in which the PLL never locks or a link
never opens.

You can give it a patch to the RTL, which it applies to a copy under
``build/four_state/``. ``tests/cases/four_state/pll_lock_ungated.patch`` takes
the reset term off the ``pll_lock`` register, so that it stays unknown until
the lock synchronizer has filled, and the check must then fail.
