groningen_acl floorplan and first placement
===========================================

These runs took the top from its synthesized netlist through the floorplan,
placement with timing repair, and global route, at the slow corner with 5%
derates and ideal clocks. The partitions are hardened blocks, read from the
partition's abstract and timing views, and the PLL from its own views. The
targets are ``make top-synth``, ``make top-floorplan``, ``make top-place``,
``make top-groute``, ``make top-picture`` and ``make top-check``.

.. image:: groningen_acl_place.png
   :width: 320

Outline
-------

The outline follows from the partition's abstract, 177.984 x 222.75 um, and
is 466.56 x 464.67 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Partitions, two in each direction
     - 355.968
     - 445.5
   * - Spine, 64 x 1.728 um
     - 110.592
     -
   * - Channel between the upper and lower pair, 39 rows
     -
     - 10.53
   * - Strips at the north and south edges, 16 rows each
     -
     - 8.64
   * - Die
     - 466.56
     - 464.67

The spine is a multiple of 1.728 um, so the mirrored copies keep the
partition's vertical tracks. The partitions' lower edges (4.32 and 237.6 um)
are multiples of 2.16 um, which holds both the 0.27 um row and the 48 nm M4
grid of the partition pins, so ``place_macro`` moves no partition. That sets
the channel to 10.53 um, the largest such value under 12 um. The PLL stands
at the die centre, 0.03 um off after ``place_macro`` put its pins on tracks.
Its 10 um ring spans 60 x 70 um and leaves a 25.3 um lane on each side in the
spine.

Floorplan scripts
-----------------

``flow/groningen_acl/floorplan.tcl`` finds the partitions and the PLL by
master, derives the spine and the channel from the die and the abstract, and
places u_port0 and u_port2 in R0 on the west, u_port1 and u_port3 in MY on
the east, so that every partition pin faces the spine. It blocks placement
in the PLL ring and puts routing obstructions on M1 to M7 over the ring,
except a corridor in front of each group of PLL pins on the pins' own layer
(north on M5 for ``ref_clk``, ``div`` and ``lock``, east on M6 for
``clk_out``). It then places all 1,912 ports:

.. list-table:: Ports
   :header-rows: 1

   * - Edge
     - Ports, from the spine outward
     - Pitch
   * - North, over the partitions' spine-side halves
     - handshake pins of links 0 and 2 (1 and 3 on the east), then the data of link 0 (1), then link 2 (3)
     - 0.192 um on M5
   * - North, spine centre
     - ``core_clk_out``, ``ref_clk``, ``pll_div``, ``pll_lock``, ``ref_rst_n``, ``core_rst_n``
     - 0.192 um
   * - North, spine
     - ``dma_n_data``, half on each side of the centre, ``dma_n_valid`` next to it
     - 0.144 um
   * - South, spine
     - ``dma_s_data`` and ``dma_s_valid`` at the same x as their north bits, controls at the centre, ``scan_in`` and ``scan_out`` outside the bus
     - 0.144 and 0.096 um

``post_floorplan.tcl`` swaps in scan flops and ``stations.tcl`` fences the
registers and clock gate of each DMA station in the spine: 20 um from the
south edge, 5 um south of the PLL ring (192.4 um) and 20 um from the north
edge, each fence 108.4 x 5.4 um. ``tapcell.tcl`` cuts the rows at the
partitions and out of the ring and places taps every 25 um. ``clock_root.tcl``
finds the cell that ``u_pll/clk_out`` drives (the root multiplexer of
``u_core_clock_mux``) and fixes it on the nearest free site outside the ring,
10.3 um from the pin. The flow's scan stitch then builds the top's eight
chains after global placement.

Power grid
----------

``pdn.tcl`` builds M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) in the
spine, the channel and the strips, M6 and M7 straps (0.544 um, 10.8 um
pitch) over the whole die, and M8 and M9 straps (1.6 um) under the bumps.
(From t17 on, the VSS bumps share the VDD rows and the two rows of cells at
each link edge are blocked; see the sign-off record, t17.)
VSS and VDD each have a 40 um pitch, 20 um apart in both axes, anchored on the
PLL: VSS straps run 10 um west of the PLL centre and VDD straps 10 um east. A
16 um pad on M9 at each strap crossing of its own net is a pin of that net:
130 VDD and 120 VSS bumps. The partitions' M5 straps join the M6 straps in a
macro grid. The PLL's supply pins are M8 bars across it, so the core M8
straps are cut over it; the M9 VSS strap that crosses it joins its VSS bars.
``VDD_PLL`` comes from two pads over the PLL at (233.3, 217.4) and
(233.3, 247.4) um, 30 um apart, joined by an M9 strap that drops onto the
``VDDA`` bars, and no core bump lies within 1 um of that column. M6 to M7 vias
use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um, and ``layer_rc.tcl``
gives M8 and M9 their resistance for the flow's final report. All three nets
pass OpenROAD's ``check_power_grid`` on the t7 layout, read from its DEF.

Runs
----

.. list-table:: Placed and globally routed timing, slow corner (ps)
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Routed WNS
     - Routed TNS
     - Overflow
   * - t1
     - stand-in partition and constraints, fences over whole DMA stations
     - -323.9
     - -290.5
     - -2,056
     - 1
   * - t2
     - fences over the stations' clocked cells only
     - -339.3
     - -282.8
     - -3,218
     -
   * - t3
     - handshake pins first in each link group
     - -281.5
     - -226.8
     - -1,914
     - 2
   * - t4
     - partition abstract, the project's flow constraints, scan stitched
     - -3,398.8
     - -3,398.5
     - -11,761
     - 15
   * - t6
     - all handshake pins at the spine edge, ``dma_n_valid`` at the bus centre
     - -3,398.1
     - -3,398.1
     - -15,912
     - 3
   * - t7
     - t6 on a new netlist of the top
     - -3,398.9
     - -3,398.3
     - -13,196
     - 0

t1 to t3 ran on a stand-in partition of 183.168 x 217.08 um with pins on one
edge and stand-in constraints, on a die of 476.928 x 454.68 um derived the
same way. Their worst path is the lock crossing of the stand-in constraints.
t5 repeated t4 on a new netlist and stopped at a script error after placement.
Overflow is the global router's total over all gcell edges.

In t1 the DMA fences held every cell of each station module, including the
inverters that synthesis puts between stages (the flops have only an inverted
output). Repair then placed its buffers in the fences too, so bit 300 ran from
stage 1 north to the stage 2 fence, back south to 189 um and north again, and
stage 1 to stage 2 missed by 50.2 ps. From t2 on only clocked cells are
fenced; the worst DMA register path then met with 122 ps to spare.

Functional timing
-----------------

The flow constraints leave ``scan_en`` and ``test_mode`` free, so from t4 on
the worst figures include shift paths at the functional clocks (scan ports on
the south edge feeding chains in the north station, ``scan_in[38]`` to
``u_dma_stage2`` at -762 ps) and the constraints' bound on ``pll_lock`` (a
700 ps ``set_max_delay`` from ``ref_rst_n`` against a 4 ns output delay,
required time -3,300 ps). ``groute.tcl`` therefore also times the placement
with the test controls held low and the scan data pins left out:

.. list-table:: Placed functional timing, worst endpoint by group (ps)
   :header-rows: 1

   * - Group
     - t5
     - t6
     - t7
     - 5% of the period
   * - core_clk
     - -62.2 (``res2_valid``)
     - -124.1 (``scratch[19]``)
     - +3.0
     - -35.7
   * - dma_clk
     - -86.4 (``dma_n_valid``)
     - -187.1 (``dma_n_valid``)
     - -202.1 (``dma_n_valid``)
     - -41.7
   * - ref_clk
     - +5,438.9
     - +5,491.2
     - +5,436.6
     - -500
   * - core_rst_n to the link outputs
     - -442.0 (``res2_valid``)
     - -415.2 (``res2_valid``)
     - -413.8 (``res0_valid``)
     -

``core_clk`` met in t7 and missed by up to 17% of the period in the two runs
before it, on different paths each time, so its margin is thin rather than
its floorplan wrong. Placed timing is not within 5% of the period on three
paths that the floorplan alone does not close (lines from t6):

::

  u_dma_reset.u_second/QN  90.4  OA222  load_slew x2  229.3  AND2  output buffers  575.1  dma_n_valid  -187.1

``dma_n_valid`` is gated by the DMA reset, whose synchronizer also resets the
stations 20 and 192 um from the south edge, while the port is on the north
edge; ``dma_rst_n`` enters on the south edge. A synchronizer of its own beside
the north station would keep that gate local.

::

  u_link3.u_desc_edge.g_register.data_q[124]  ...  eight gates  ...  OA22  OA332  OAI21  scratch[19]/D  780.7  -124.1

The shared ``scratch`` register takes the write of whichever port is highest,
so its input mux reaches across the spine to all four decoders.

The reset gate on ``desc<n>_ready`` and ``res<n>_valid`` has 380 ps from
``core_rst_n`` (700 ps bound less the 320 ps output delay) and reaches eight
pins on both sides of the spine from one pin at the north centre.

Congestion
----------

In t7 the global router uses 7.3% of the resources with no overflow; its
tightest spot is (283.9, 371.6) um at 100%, against the upper east
partition's pin edge. The nets that cross a cut line against the tracks
along it, from ``spine.txt`` (power straps not taken off):

.. list-table:: t7
   :header-rows: 1

   * - Cut line
     - M3
     - M5
     - M7
     - Total
   * - West lane beside the PLL ring (25.3 um)
     - 246 / 703
     - 166 / 527
     - 109 / 395
     - 32%
   * - East lane beside the PLL ring (25.3 um)
     - 246 / 701
     - 156 / 526
     - 113 / 394
     - 32%
   * - Spine, lower quarter (110.6 um)
     - 311 / 3,072
     - 218 / 2,304
     - 199 / 1,728
     - 10%
   * - Spine, upper quarter (110.6 um)
     - 567 / 3,072
     - 352 / 2,304
     - 224 / 1,728
     - 16%

The channel between the pairs carries no top wire. The lanes beside the ring
hold the DMA bus, the lower pair's links and the scan chains at under a third
of their tracks, so the spine needs no widening. The congestion picture
(``build/groningen_acl/groute/spine_congestion.png``) shows the spine green,
warmer only against the upper partitions' pin edges, where the link stations
sit.

Cells
-----

After placement in t7 the top has 19,332 cells (7,394 taps and end caps
aside) of 2,834 um2 in 51,993 um2 of rows, 7.4% of them SLVT, against 12,937
cells as synthesized. All 4,510 flops are scan flops in eight chains: four on
``core_clk`` (691 or 692 flops), three on ``dma_clk`` (577 each, one per
station) and one on ``ref_clk`` (14).

Floorplan check
---------------

``flow/check_floorplan.tcl`` passed all 24 items on t7 and all 11 on the
partition's own global-route run, and failed 15 of 23 items on
``tests/cases/floorplan_bad`` (``make top-check-bad``), a floorplan with a
turned PLL off the centre, u_port1 in R0, channels of 18.6 um, a cell and two
foreign wires in the ring, no ring blockage, signals on M8 and M9, ports off
their edges and no scan flops.

Not checked
-----------

No run reached the clock tree, so every figure has ideal clocks, and the
partition and PLL timing rests on their abstract views. The power grid was
not analysed for drop, and the DRC of the M8 and M9 vias and bump pads is
untried.
