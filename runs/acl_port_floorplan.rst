acl_port floorplan and first placement
======================================

These runs took the partition from the synthesized netlist through the
floorplan, placement with timing repair, and global route at 714 ps, slow
corner, 5% derates and 21.4 ps of setup uncertainty. Clocks are ideal, since
no run reached the clock tree. The targets are ``make port-place``,
``make port-groute``, ``make port-picture`` and ``make port-abstract``.

.. image:: acl_port_place.png
   :width: 320

Floorplan
---------

The picture shows the partition in its master orientation, with the spine
edge and every pin on the east side.

The SRAM LEFs put every signal pin on the west edge at x = 0, on M4, and the
macros block M1 to M4, so only M5 crosses a macro. The pin edge is the long
edge of each macro, not the short one. The macros therefore stand in columns
of R0 (pins west) and MY (pins east) that face vertical channels, and none is
turned by 90 degrees, since M4 runs east-west. A horizontal channel at
mid-height carries the crossbar, the tracker and the priority select, and it
is the only way east and west between the macro halves.

.. list-table:: Columns, west to east, in each half
   :header-rows: 1

   * - Column
     - Orientation
     - Contents
     - Faces
   * - 1
     - MY
     - banks 0 and 1 (8 and 9 below)
     - bank channel A
   * - 2
     - R0
     - banks 2 and 3 (10, 11)
     - bank channel A
   * - 3
     - MY
     - banks 4 and 5 (12, 13)
     - bank channel B
   * - 4
     - R0
     - banks 6 and 7 (14, 15)
     - bank channel B
   * - 5
     - MY
     - field 0 (3), both ways
     - lookup channel
   * - 6
     - R0
     - field 1 (4), both ways
     - lookup channel
   * - 7
     - MY
     - field 2 (5), both ways
     - east strip, ingress and egress

A bank group is the attribute table against the mid channel with its
accumulator behind it (49.6 um), two groups to a column. The accumulator is
half as wide as the attribute table and sits against the column's back, so
its pin edge is recessed by 8.36 um and the channel widens beside it. Each
bank's logic is placed in and around that pocket. The field tables of one field
stand two to a column (84 um) against the mid channel. The script finds the
macros by master name and by the bank or field number in their instance
path, and stacks them on the 48 nm grid that place_macro keeps for the M4
pins.

The 183 signal pins lie on M4, on every fourth track, over 35.1 um of the
east edge centred on ``clk`` at mid-height: scan inputs, descriptor link,
``rst``, ``clk``, ``scan_en``, result link, scan outputs, from north to
south. The power grid has M1 and M2 rails and M5 straps (0.12 um, 5.4 um
pitch) over the whole outline, which are the partition's supply pins; the
straps drop onto the SRAMs' M4 supply bars. Taps are placed every 25 um, and
rows are cut 1 um beside the macros.

Outline
-------

The outline is 177.984 x 222.75 um with a core of 174.528 x 220.59 um. The
width is a multiple of 1.728 um, so that the mirrored copies stay on every
vertical track; the height is a whole number of rows. The core area follows
from the synthesized area at 62% utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells as synthesized (29,364 cells)
     - 3,635
   * - Repair at placement, 10%
     - 364
   * - Scan swap, 6,502 flops 0.073 um2 larger each
     - 474
   * - Hold buffers at the SRAM inputs, 4,300 inputs with room for five buffers of 0.073 um2
     - 1,567
   * - SRAMs (12 + 16 + 16)
     - 17,951
   * - Sum
     - 23,991
   * - Core at 62%
     - 38,695

The height is fixed by the macro halves (two bank groups, 99.3 um with the
grid steps) and a mid channel of 22 um, which gives 220.59 um. The width then
comes to 174.5 um: seven columns of 16.72 um (117.04 um) and 57.5 um shared
among the channels, 27% to each bank channel, 29% to the lookup channel and
17% to the east strip. The core area is 38,499 um2. At placement, before
scan and hold buffers, the utilization is 58.6%.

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
   * - p1
     - stock macro halo of 10 um, no timing repair at placement
     - -586.5
     - -585.5
     - -184,455
     - 21,925
   * - p2
     - no halo, a placement region for each unit
     - -541.8
     - -732.9
     - -548,783
     - 215,628
   * - p3
     - no halo, no regions
     - +38.3
     - -176.8
     - -3,779
     - 1,958
   * - p4
     - derates restored in every stage
     - +31.2
     - -65.8
     - -294
     - 4,956
   * - p5
     - mid channel from 16.4 to 22 um, narrower east strip
     - +28.6
     - -40.6
     - -54
     - 921
   * - p6
     - driving cell on ``clk``, SRAM check derates
     - +16.4
     - -6.9
     - -10
     - 1,060
   * - p7
     - no asynchronous flops inferred (new netlist)
     - +28.1
     - -84.7
     - -208
     - 1,390

Overflow is the global router's total over all gcell edges. p1 to p4 ran on
an outline of 183.168 x 217.08 um with a mid channel of 16.4 um.

In p1 the flow's macro placer, finding every macro fixed, still drew soft
blockages of 9.1 um round each one (MPL-0106: "cells keep off the fixed
macros by their halos, up to 9.1 um, and fill 84.9 % of the free rows"). That
emptied the channels, pushed the crossbar to the east strip and the bank logic
into the pockets, and the worst path ran 369 um for a distance of 85 um.
``MACRO_PLACE_HALO = 0 0`` fixed it; the taps' row cuts keep cells 1 um off
the pin edges.

p2 tried inclusive regions for each bank's logic, each field lookup and the
mid channel. The placer kept other cells out of them, so glue logic and
repair buffers landed in the gaps above the field tables, and wires crossed
the bank columns where no horizontal track exists: 49% of the die was over
capacity. The regions were dropped. Without them (p3) the placer puts each
bank's logic against its own macros and the crossbar in the mid channel, as
the picture shows.

From p4 on, every stage reads the derates again: the flow's ``write_sdc``
drops ``set_timing_derate`` between stages, so p1 to p3 were repaired without
them (the figures above were all measured with them).

Worst paths
-----------

Placed timing meets the period in p7 (WNS +28.1 ps, TNS 0, hold +2.1 ps
before the clock tree). After global route 12 ends are within 30 ps or late:

::

    slack  end                                      start                             logic buffer wire  distance
    -84.7  gen_bank[3].u_bank.u_attribute...wd_in   u_xbar.broadcast_data[15]          14.0  292.0 343.4  183 um
    -37.7  u_xbar.head_route[56]                    u_xbar.read_pointer[1]            421.3   86.0 151.3   59 um
     -1.7  u_xbar.head_pending[9]                   gen_field[4].u_lookup.reference   353.4  137.7 125.2   73 um
     17.0  u_xbar.buffer_references[2][33]          u_xbar.bubble                     397.4   63.3 135.5   28 um
     26.0  gen_bank[5].u_bank.issue_conjunction[3]  u_xbar.head_pending[0]            389.8  113.7  83.3   42 um
     29.7  gen_bank[8].u_bank.forward               accumulator rdata_out             339.8   30.8  22.5   15 um

The causes lie in the RTL:

- ``u_xbar.broadcast_data``, ``broadcast_epoch`` and ``broadcast_part`` are
  single registers in the mid channel that drive all 16 banks, up to 200 um
  away, and the attribute tables' write-data pins. The wire and its buffers
  take 630 ps. A register copy in each bank, or one for each bank column,
  takes the distance off the path.
- The crossbar's head logic is deep: ``read_pointer`` to ``head_route`` has
  eight gates (421 ps), and ``bubble`` to ``buffer_references`` twelve.
- The crossbar's grant logic (``head_pending``) feeds each bank's issue
  registers through eight to eleven gates and then 40 to 140 um of wire.
  Registering the per-bank request at the crossbar's output makes the long
  wire register to register.
- The lookup results (``reference``) enter the crossbar's pending logic
  through eight gates and 73 um of wire.
- The accumulator loop, from the regfile read through the merge to the
  ``forward`` register, has 28 ps left at placement, with about 240 ps of it
  in the SRAM. The clock tree will move it.

In p1 and p2, where placement was poor, the same structure showed as
fan-out: ``u_control.core_reset`` drives every synchronous reset (6,500
registers), ``u_ingress.stage2_valid`` every field lookup's enables, and ``u_tracker.best_*`` both the tracker's own compare and the
16-way tree of ``u_select``. A local register copy of each helps there too.

Mid channel
-----------

The count below is of nets whose M2 or M4 route guides cross a vertical cut
through the mid channel (100.4 to 122.4 um), against its 1,030 tracks on the
two horizontal layers; the router's layer adjustment leaves 75% of them.

::

    x (um)   41.7  61.7  81.7  91.7  101.7  121.7  141.7  161.7
    nets      294   489   652   767    638    425    478    343
    tracks    29%   48%   63%   75%    62%    41%    46%    33%

The channel is full where the lookup results enter the crossbar, between the
lookup channel and bank channel B (x = 80 to 100 um); at 16.4 um (p4) it
peaked at 78% there. 1.3% of the die is over capacity, most of it at the
macro corners along the top and bottom edges.

Figures
-------

Synthesis gives 29,364 cells (6,502 registers) and 3,635 um2 of cells, with
3.0% SLVT; its estimate misses the clock by 15 ps. After placement and repair
the partition holds 33,423 cells (4,423 um2): 26,326 RVT, 4,474 LVT and 2,623
SLVT (7.8%). The whole chain from synthesis to the abstract takes about a
minute on 8 threads: synthesis 15 s, floorplan 6 s, placement 15 s, timing
repair 7 s, global route 8 s.

The abstract and the timing views at the slow, typical and fast corners are
written from the placed database (``make port-abstract``). They have ideal
clocks, so the ``clk`` pin carries the load of every sink (4.4 pF).

Not run
-------

No clock tree, hold repair against a real tree, scan swap, detailed route or
extraction was run. The timing above uses ideal clocks and estimated wires.
The SRAM figures rest on typical-only views and are estimates.
