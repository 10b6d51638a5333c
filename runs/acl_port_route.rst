acl_port clock tree, routing and sign-off
=========================================

These runs took the partition from placement through the clock tree, global
and detailed routing, a timing repair on extracted wires, filler cells, the
GDS and the abstract, at 714 ps with setup at the slow corner and hold at
the slow and fast corners. The targets are ``make port-cts``, ``make
port-grt``, ``make port-route``, ``make port-final``, ``make port-abstract``
and ``make port-picture-route``. The RTL changed between runs, so the cell
counts below move with it as well as with the flow.

.. image:: acl_port_route.png
   :width: 320

Clock tree
----------

The tree is built of SLVT buffers (BUFx4 to BUFx16f). In r12 its
estimated latency at the clock tree stage was 258 to 274 ps with 16 ps of
skew. At sign-off the mean clock arrival at the registers is 278 ps at the
slow corner and 178 ps at the fast corner, against the partition's budget
of 400 ps, with 37 ps of skew and 18 ps among the port registers.

The SRAM clock pins are taken off the clock net before the tree is built,
so the tree builder gives them no leaves of their own. Afterwards each SRAM
gets a buffer at its clock pin (both clocks of an accumulator bank share
one), fed from the register tree above the nearest leaf of the SRAM's own
clock net. The buffer then steps up the tree until the SRAM is clocked
about ``SRAM_CLOCK_LEAD`` ahead of that leaf, because every SRAM input needs
50 ps of hold at every corner (finding R13 of the design review).

Left on the tree as leaves, the SRAMs were clocked 15 to 40 ps after the
registers that drive them. The lead was chosen on one placement, at the
clock tree stage, with estimated wires and hold repaired with 10 ps in
hand:

.. list-table:: SRAM clock lead at the clock tree stage, one placement
   :header-rows: 1

   * - Lead asked (ps)
     - Earliest SRAM offset (ps)
     - Hold buffers
     - Setup WNS (ps)
   * - 15
     - -25
     - 3,401
     - +4.6
   * - 35
     - -41
     - 1,743
     - +1.3
   * - 45
     - -51
     - 1,725
     - +14.2
   * - 60
     - -74
     - 1,045
     - +10.4
   * - 80
     - -98
     - 653
     - +22.5

An earlier SRAM clock helps setup too, because the SRAM read paths, with
240 ps of clock to output, are longer than the paths into the SRAMs. The
flow uses 80 ps. Because the tree's levels are coarse and the estimates
slower than the routed tree, the SRAM clock pins of r12 arrive 20 to 190 ps
ahead of the registers' mean at the slow corner, and the SRAM inputs take
72 hold buffers.

Routing
-------

The first complete route (r1) left 14 violations, all on M4:

::

    Metal Spacing  gen_bank[8].u_bank.u_accumulator.u_macro  gen_bank[9].u_bank.u_accumulator.u_macro  M4
    Metal Spacing  net gen_field[3].u_lookup._0058_  gen_field[3].u_lookup.gen_way[1].u_table.u_macro  M4

Every macro blocks M4 up to its edges and has pins within 0.05 um of them,
and stacked macros stood on adjacent grid lines, 0.03 um apart. The macro
script now keeps two grid steps (0.096 um) between stacked macros, and
every later route closed with no violation.

Before r1 the placement's global route had 400 tracks of overflow, nearly
all in the 1.08 um strip between the core's top edge and the die edge over
bank columns 2 and 3. Those columns abut, so the 47 nets shared between the
odd banks of bank channels A and B (logic that synthesis shares between
banks) can cross only there or through the mid channel. The macro halves
now stop 1.1 um short of the core's edges, which took the overflow to 57
and narrowed the mid channel from 22.0 to 19.4 um. Its busiest cut now
uses 71% of its tracks.

Global route reports its overflow against the capacity left after its 25%
layer adjustment. In every run each such gcell edge still had free
tracks, and detailed routing closed.

Scan
----

From r6 on, every flop becomes an SDFH after the floorplan, and the eight
chains are stitched by location after global placement (the placement
without pins is skipped, since the pins are placed with the floorplan).
Scan added 780 um2 and raised the hold buffers from 1,345 to 3,680, most on
the shift paths from flop to flop, which the flow times with ``scan_en``
free.

From r13 on the stitch ends each chain in an AND gate with ``scan_en``, so
the scan outputs stay low in functional mode. Port buffers are placed
before the chains exist, when the scan outputs are still tied, so r13 failed
sign-off's ``port_buffers`` on all eight of them; the placement hook now
puts a buffer on every output that a logic cell drives (r14).

Estimates and the repair on extracted wires
-------------------------------------------

With scan, r6 missed the period by 12.7 ps once extracted, on the
descriptor inputs:

::

    u_ingress.input_data[64]  setup -12.7 ps (slow)  desc_data[64] -> input445 (HB1xp67) -> 6 hold buffers, 235 ps
    u_ingress.input_data[64]  hold  +38.2 ps (fast)

The estimates before routing put more wire load on the clock nets than
extraction finds (in r9, 3.6 pF against 3.0 pF in all, and 32.9 fF against
21.6 fF on ``clknet_1_0_0_clk``), so the registers' latencies read 35 to
50 ps longer and their offsets from one another differ. Hold was padded
against offsets that the routed tree doesn't have, and the port paths, on
which hold repair pads one side and the 428 ps budget bounds the other,
lost their setup. The route step now repairs setup and hold on the
extracted wires, with the constraints read again so that port delays count
from the mean clock arrival of the extracted tree, and reroutes the
changed nets (r7). The stages before it repair only hold misses of more
than 10 ps, and the repair on extracted wires keeps 10 ps of hold and 5 ps
of setup in hand (r8).

In r9 sign-off found three pins over the 320 ps slew limit after that
repair (``rebuffer1207/Y 0.3424 ns``), so it now repairs slew and load on
the extracted wires first (r10). In r11 the hold repair resized 521 cells
and left one path 2.6 ps short once the changed nets were rerouted:

::

    gen_field[1].u_lookup.way_address[13]  setup -2.6 ps  u_ingress.input_data[91] -> _0896_ (INVx1, 221 ps slew) -> ...

The repair therefore runs twice, each round on a fresh extraction (r12);
the second round changed 186 cells against 2,944 in the first.

Static IR drop
--------------

Until r13 the sign-off ``ir`` check could not run (see below). An estimate
with the SRAM powers of the plan (2.5, 2.0 and 1.2 mW), the other cells at
the timer's default activity (130 mW in all) and every M5 strap as a source
gave 1.15% on VDD and 1.68% on VSS with straps every 5.4 um, against the
partition's 1.0%. The worst points were the ends of rows cut short beside a
macro, which reach only the straps on their own side. With straps every
2.7 um the same estimate gives 0.56% and 0.50% on r9 and 0.62% and 0.61% on
r12, and sign-off found 0.65% on r13 and r14.

Runs
----

.. list-table:: Figures after routing, slow corner setup, worst of both corners for hold (ps)
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - Hold
     - Hold buffers (SRAM, ports, other)
     - Router violations
     - Cells
   * - r1
     - first route, SRAMs fed from their leaf's input, macros abutting
     - +33.1 (global route)
     - +12.0 (global route)
     - 1,779 (443, 387, 949)
     - 14
     - 35,958
   * - r2
     - macros 0.096 um apart, SRAMs fed two levels up, new netlist with clock gates
     - +22.0
     - +9.3
     - 1,600 (264, 390, 946)
     - 0
     - 31,210
   * - r5
     - SRAM clock lead of 80 ps
     - +18.6
     - +13.0
     - 1,345 (130, 592, 623)
     - 0
     - 31,239
   * - r6
     - scan swap and stitch
     - -12.7
     - +7.3
     - 3,680 (273, 707, 2,700)
     - 0
     - 34,197
   * - r7
     - repair on extracted wires
     - +0.1
     - +13.4
     - 4,340 (286, 707, 3,347)
     - 0
     - 34,857
   * - r8
     - hold margin of -10 ps before routing, setup margin of 5 ps
     - +10.6
     - +13.5
     - 3,519 (280, 466, 2,773)
     - 0
     - 34,041
   * - r9
     - M5 straps every 2.7 um
     - +1.9
     - +12.0
     - 3,288 (8, 431, 2,849)
     - 0
     - 33,895
   * - r10
     - slew and load repaired on extracted wires, new netlist
     - +17.8
     - +5.9
     - 3,631 (524, 375, 2,732)
     - 0
     - 34,309
   * - r11
     - new netlist
     - -2.6
     - +13.3
     - 3,155 (67, 400, 2,688)
     - 0
     - 33,565
   * - r12
     - repair on extracted wires in two rounds
     - +8.9
     - +13.3
     - 3,327 (72, 404, 2,851)
     - 0
     - 33,737
   * - r13
     - new version of the scan stitch
     - +4.6
     - +12.6
     - 3,100 (38, 435, 2,627)
     - 0
     - 33,685
   * - r14
     - a buffer on each scan output
     - +7.3
     - +13.0
     - 3,668 (53, 606, 3,009)
     - 0
     - 34,358
   * - r15
     - the input clock gate fed one level higher
     - +3.3
     - +13.4
     - 3,478 (46, 478, 2,954)
     - 0
     - 34,109

r1's timing after routing was not measured: the extraction in its final
script never reached the timer, which then timed the layout without wires.
From r2 on the final script writes the SPEF and reads it for each corner.
Cell counts leave out taps, ties and filler cells; a hold buffer counts for
the SRAM input or port that its chain pads, else as other.

In r12 the partition holds 33,737 cells (5,228 um2): 7,519 registers and
clock gates, 605 clock buffers, 3,327 hold buffers, 2,296 repair buffers
and 19,990 logic cells, with 7.7% SLVT. Cells, taps and macros cover 61% of
the core. The clock tree stage put in 527 of the hold buffers and the
repair on extracted wires the rest (2,413 and 172 in its two rounds).

Sign-off
--------

On r14, the last run, the timing checks gave:

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  clocks       9 of 10 items passed
          fail port_skew/func/SS/core_clk: 0.039491 ns (at most 0.0357), u_ingress.input_data[97]$_DFF_P_/CLK at 0.3067, mean 0.2672; 1 of 179 port registers over
    figures: setup_slack_ns=0.004202 hold_slack_ns=0.01274 clock_latency_ns=0.267 clock_skew_ns=0.059 clock_slew_ps=36.2

``sdc``, ``constrained``, ``exceptions``, ``corners`` and ``parasitics``
passed. The layout checks ``placement``, ``macros``, ``grid``, ``routing``,
``power`` (330 mW, 311 mW of it in the SRAMs) and ``ir`` (0.65%, 4.5 mV,
fed over the 195 M5 strap pins of each supply) passed, and ``antenna`` has
nothing to judge on this kit. The early run on r14's placement passed
``lock``, ``placement``, ``sdc``, ``constrained`` and ``exceptions``.

r12 had passed every timing check (setup +9.5 ps, hold +13.1 ps, 18 ps
among the port registers). Earlier failures, each mended in the next run:

::

    r7   fail setup/func/SS: -0.000815 ns, scan_in[2] to gen_field[5].u_lookup.key_stored[31]$_DFF_P_/SI
    r9   fail slew/func/SS: 3 pins over; worst rebuffer1207/Y 0.3424 ns (at most 0.32)
    r13  fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    r10, r12  ERROR power: the workload fails on the final netlist: ERROR: scan_out is 00ffffffff in functional mode

The last came from the testbench, which expects the scan outputs to stay
low in functional mode; the stitch of r13 on gates them with ``scan_en``.

Port registers
--------------

Since r13 the port registers come out late on the routed tree. On r14,
measured midway between early and late at the slow corner against the mean
of 267 ps:

::

    u_ingress.input_data  128 registers  +26.8 to +39.9 ps
    u_ingress.desc_ready    1 register   +28.3 ps
    u_egress.res_data      32 registers  +15.7 to +20.8 ps

The input registers sit behind the clock gate ``u_ingress.u_input_gate``
(ICGx1) and two buffer levels, whose last leaf nets are longer once routed
than the estimate that balanced the tree (9 ps of wire at one register).
A trial that fed each late leaf buffer from ahead of the buffer driving it,
on the extracted tree, made them later instead: the ICGx1 then drove five
leaf buffers and took 158.8 ps, and setup fell to -23 ps. It was dropped.
In r15 the clock gate itself is fed from one level higher in the tree,
which mends the miss (see the partition's sign-off record).

Not run
-------

``drc`` and ``lvs`` were not run, and no whole sign-off run was made. The
IR figures of the section above are estimates with the plan's SRAM powers;
sign-off's own is 0.65% on r14. The SRAM figures rest on typical-only
views and are estimates.

Release 1.3: gated SRAM clocks
------------------------------

From release 1.3 each of the 60 SRAM clock pins has a clock gate of its own
(Design plan, section "SRAM clocks"). r18 is release 1.3's partition, built
from that RTL by ``make port-layout``; the layout of commit 354d4c4 was the
first with gates to reach sign-off and got no run name (r17 is release
1.1's trial of wider pins). The
floorplan, the placement scripts and the routing scripts are r16's.

The gates take the place of the SRAM clock buffers in the clock tree
hooks. Before the tree, ``cts_pre.tcl`` takes each gate off the clock net,
sizes it to ``ICGx5_ASAP7_75t_SL`` and places it beside its SRAM's clock
pin; after the tree, ``cts_post.tcl`` feeds it from the input net of the
nearest leaf buffer of its own tree and then from higher up the tree until
its SRAM clock pin leads that leaf by about ``SRAM_CLOCK_LEAD`` (80 ps) at the
slow corner, as the SRAM buffers were fed through release 1.2. The SRAM
clock pins of r18 lead their nearest leaf by 19.6 to 90 ps at the slow
corner at the clock tree stage (``4_sram_clocks.txt``), and each gate stands
1.7 to 6.4 um from its pin (``make port-gate-timing``).

The port registers that a gate clocks are moved towards the mean of all
registers as before. With the gates on the tree's upper nets, the first
layout left chain 6's first flop, which sign-off holds to the port skew,
38.6 ps after the port registers' mean in the flow's estimate; the scan
chains' first flops now count as port registers (commit "Partition clock
tree: the scan chains' first flops count as port registers"). That layout then
failed sign-off's ``clocks`` check with a port skew of 37.5 ps against
35.7 ps: three leaves of ungated port registers (``input_valid``,
``desc_ready`` and the reset flops beside them) came 29 to 35 ps after the
mean. In r18 each leaf whose port registers lie more than 10 ps after the
mean moves up the tree, which took them to 5.7, 5.0 and 0.6 ps in the flow
(design review, finding G1).

.. list-table:: r16 and r18, sign-off runs and the flow's final reports
   :header-rows: 1

   * - Figure
     - r16
     - 354d4c4
     - r18
   * - Setup, slow corner (ps)
     - +5.4
     - +23.9
     - +15.4
   * - Hold, fast corner (ps)
     - +13.2
     - +12.5
     - +12.1
   * - Port skew (ps, limit 35.7)
     - 28.0 (r15)
     - 37.5, failed
     - 30.0
   * - Mean register clock arrival, slow corner (ps)
     - 267.4 (r15)
     -
     - 288.5
   * - Clock tree buffers, clock gates
     - 591, 38
     -
     - 416, 98
   * - Hold buffers (SRAM inputs, input ports, other)
     - 3,478 (46, 478, 2,954)
     -
     - 4,299 (308, 438, 3,553)
   * - Cells, area (flow, taps, ties and fill aside)
     - 34,109, 5,245 um2
     -
     - 34,757, 5,328 um2
   * - Power in the workload (mW)
     - 329.8
     - 142.0
     - 142.1

r16's flow figures come from its rebuild from release 1.2's commit
(``make abstract-compare``), which gave r16's views again. The layout of commit
354d4c4 was not kept beyond its sign-off figures. The mean arrival grew by 21 ps, and
the tree has 175 fewer buffers; the cause of either was not traced. The
SRAM clock pins are still clocked ahead of their
registers, so the hold buffers at SRAM inputs rose from 46 to 308 and the
worst hold slack at any SRAM input is 22.4 ps at the fast corner (design
review, finding G2). The top's tree had to follow the later partition
registers (run record of the top's routing, section "Release 1.3").

Release 1.3: strong output port buffers (r19)
---------------------------------------------

With r18's views the top took 445.6 ps of the partition's 428 ps budget on
``res_data`` (design review, finding G4). The cause lay in the partition:
the repair after placement (``3_6_place_repair_timing``), which sizes every
cell for slack and area together, had turned the port buffers of 28 of the
33 result outputs into ``HB1xp67`` delay cells. The cells were already
delay cells in ``3_6_place_repair_timing.odb``, with ideal clocks, and
stayed so to the end; r16 had ``BUFx2`` there. Their weak drive slows the
top's long wires from the pins, and the top's share is measured from the
pin.

A first attempt, r19a, set every output's buffer to ``BUFx4_ASAP7_75t_R``
and kept it, in a hook ahead of that placement repair. The repair then
placed and sized other cells differently, the tree builder built other
branches, and the hook after the tree hung six SRAM clock gates 46 to 89 um
from the branch buffer that feeds them. Global routing put those feeds on
M2 to M5: the input slew of one leaf buffer reached 585 ps, its delay 248
ps, and the repair at global routing started from -369.8 ps of setup and
-207.5 ps of hold on 1,010 and 498 endpoints. The repair on extracted wires
inserted 2,417 hold buffers and still left -119.4 ps, so the run was stopped
before the final stage, and the hook was taken out. The estimate that
places the gates prices clock wires on M5 (``set_wire_rc -clock -layer
M5``), so the gates' distance from their feeding branch costs nothing in
it; that weakness of the tree hooks is open.

r19 makes the change on the routed layout instead: the first round of the
repair on extracted wires (``route_eco.tcl``) swaps each output's buffer
that is a delay cell, a ``BUFx2`` or a ``BUFx3`` for a ``BUFx4_ASAP7_75t_R``
(37 of 42), marks all 42 so that no later sizing touches them, and the
round's legalization and rerouting take the neighbours along. Placement,
tree and global routing are r18's: on the release clone ``make
port-layout`` rebuilt ``3_place.odb`` and ``5_1_grt.odb`` byte for byte
equal to r18's.

.. list-table:: r18 and r19, sign-off runs (release clone) and the flow
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - Setup, slow corner (ps)
     - +15.4
     - +12.7
   * - Hold, fast corner (ps)
     - +12.1
     - +12.3
   * - Port skew (ps, limit 35.7)
     - 30.0
     - 30.0
   * - Hold buffers (SRAM inputs, input ports, other)
     - 4,299 (308, 438, 3,553)
     - 4,304 (307, 430, 3,567)
   * - Placed cells, cell area (sign-off)
     - 35,941, 5,379 um2
     - 35,946, 5,381 um2
   * - Power in the workload (mW)
     - 142.1
     - 142.1
   * - Static IR drop (sign-off)
     - 0.48% VDD
     - 0.48% VDD
   * - Mutants, control mutants (default draw)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

r19's figures come from its whole sign-off on the release clone of commit
ced34d7 (SIGNOFF PASS, 28 checks). The flow's repair on extracted wires
ended at +12.7 ps of setup and +12.4 ps of hold. What r19 gains shows at
the top: flat timing of e6 with r19 gives the top 392.7 ps on ``res_data``,
a margin of +35.3 ps (run record of the top's routing, section "Release
1.3, r19's views").

Release 1.4: the barred cells kept out of every repair (r20a, r20)
------------------------------------------------------------------

The flow's list of barred cells reached only the stock stages that set it
themselves. The placement repair (``3_6_place_repair_timing``) and the
floorplan's sizing set none, and neither did the partition's routing repair,
so r19's final netlist held 8,690 instances of 58 barred masters, 3,860 of
them ``HB1xp67`` and ``HB2xp67`` delay cells (``make check-dont-use`` on r19
rebuilt from commit ced34d7). Each level's stage setup, which every stock
stage reads, now sets the list, and the routing repair sets it as well. The
scan flops (``SDFH``) and the clock gates (``ICG``), which the scripts and the
RTL place on purpose, came off the list, so the repairs may size them.

r20a, the first run with the list, placed differently, and the hook that
lifts the clock gates up the tree hung nine of them, 70 to 154 um apart, on
one net beside the root::

   Net clknet_leaf_0_clk   Wire capacitance: 101.5   Number of loads: 15
   slew at gen_field[1].u_lookup.gen_way[0].u_table_gate.u_icg/CLK: 1291 ps
   gen_field[1].u_lookup.gen_way[0].u_table.u_macro/clk: 715.6 ps (r19: 387.8 ps at the latest SRAM)
   worst slack max -261.1   worst slack min -328.5   (global routing, 5_slack.txt)

The hook's estimate prices clock wires as straight M5, so the distance cost
nothing there, as on r19a. The repair on extracted wires then left one
router violation, a short, after 40 rounds, and its extraction stopped on it
(``RCX-0577 2 faults of the layout``), so the run ended there. r20
lets a gate or leaf buffer move up the tree only to a net whose driver stands
within 40 um (``CLOCK_FEED_REACH``). Global routing then read -112.8 ps of
setup on one scan output and the latest SRAM clock at 381.7 ps, and the
repair on extracted wires ended at +6.1 ps of setup and +12.2 ps of hold.
The SRAMs now lead their registers by less, so hold buffers at SRAM inputs
rose from 307 to 813.

.. list-table:: r19 (release 1.3) and r20, sign-off with --only (``runs/signoff.csv``) and the final cell report
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - Setup, slow corner (ps)
     - +12.7
     - +7.0
   * - Hold, fast corner (ps)
     - +12.3
     - +10.8
   * - Barred instances in the final netlist
     - 8,690 of 58 masters (3,860 HB delay cells)
     - 0
   * - Hold buffers (SRAM inputs, input ports, registers)
     - 4,304 (307, 430, 3,567)
     - 4,094 (813, 585, 2,696)
   * - Placed cells, cell area (sign-off)
     - 35,946, 5,381 um2
     - 35,440, 5,440 um2
   * - Power in the workload (mW)
     - 142.1
     - 143.2
   * - SLVT share of the partition's cells
     - 7.8%
     - 8.7%

The register read mend (bit 98 alone) changes one multiplexer of the
partition's ingress; the partition's pins and outline are release 1.3's.
The whole sign-off of r20 is in the release record of release 1.4.
