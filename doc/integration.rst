Integration notes
=================

groningen-acl is a hard macro of 466.56 x 464.67 um on ASAP7 that classifies
the packet descriptors of four 400GbE ports at 1.4 GHz. It holds four copies
of the hardened partition ``acl_port`` (177.984 x 222.75 um each), a PLL
black box in the middle of a vertical spine, and a 576-bit DMA pipeline that
passes through the die from south to north. These notes tell you what you
need to place it in the chip: its outline and pins, supplies, clocks, resets,
scan, the budgets of the partition, and what is still open.

Every figure names the run it comes from. The shipped design of release
1.4 is the partition r20 and the top e8, release 1.2's ECO on t26, the top
laid out again from release 1.4's RTL with r20's views (run record Release
1.4). The outline, pins, bumps, macro places and power grid are those of
release 1.1's top t19, which a figure naming t19 or t18 describes. Clock,
timing and power figures come from the release 1.4 layouts. Timing, power
and drop figures that pass through an SRAM or the PLL rest on typical-only
or estimated views and are estimates.

Changes in release 1.4
----------------------

Nothing changes at the pins, the outline, the supplies or the ``ID``
register (``0x0ac10002``). What you see change:

* A loss of PLL lock closes every link at once, as a fall of ``core_rst_n``
  does (Resets, below). Before, a link could take one word at the first
  ``core_clk`` edge after the loss, and lose it.
* A run of top-register commands keeps the link's pace of one word every
  two cycles. Before, the third top command in a row closed the link for
  about ten cycles.
* ``REG_READ`` takes bit 98 alone for every part, so parts 2 and 3 return
  the halves of parts 0 and 1. Before, they returned zero.
* The PLL views rate ``lock`` for at most 10 fF, as the PLL requirements
  give for its outputs.
* The partition's and the top's cells and wires changed throughout (r20,
  t26, e8). The clock figures below are measured on them.

Outline and placement
---------------------

The die is 466.56 x 464.67 um (t18 DEF). Two partitions stand on each side
of a spine of 110.592 um. The pairs are 10.53 um apart, and a 4.32 um strip
runs along the north and south edges. Coordinates below are in um from the
die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin
     - Orientation
     - Pins face
   * - ``u_port0``
     - ``acl_port``
     - (0, 237.6)
     - R0
     - east, at x = 177.984
   * - ``u_port1``
     - ``acl_port``
     - (288.576, 237.6)
     - MY
     - west, at x = 288.576
   * - ``u_port2``
     - ``acl_port``
     - (0, 4.32)
     - R0
     - east, at x = 177.984
   * - ``u_port3``
     - ``acl_port``
     - (288.576, 4.32)
     - MY
     - west, at x = 288.576
   * - ``u_pll``
     - ``acl_pll``
     - (213.312, 207.36)
     - R0
     - north (M5) and east (M6)

The top's own cells stand only in the spine, the channel between the pairs
and the edge strips. The top routes signals on M1 to M7, the partitions on M1
to M5, and M8 and M9 carry only power. Top wires cross the partitions on M6
and M7. ``make handoff`` writes the macro's LEF abstract and its timing views at SS,
TT and FF, with the GDS, netlist, parasitics and resolved SDC, into
``build/handoff/groningen_acl/`` (see Known weaknesses for what the timing
views leave out).

Pins
----

Every signal pin of the macro is an M5 shape of 0.024 x 0.48 um at the north
or south edge of the die, on the M5 track grid. The positions below are the
pins' x coordinates in the t18 DEF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
     - Pitch (um)
   * - ``desc0_data``, ``res0_data``
     - north
     - 137.916 to 168.444
     - 0.192
   * - ``desc2_data``, ``res2_data``
     - north
     - 103.212 to 133.740
     - 0.192
   * - handshakes of links 0 and 2 (``desc<n>_valid``, ``desc<n>_ready``, ``res<n>_valid``, ``res<n>_ready``)
     - north
     - 172.620 to 173.964
     - 0.192
   * - handshakes of links 1 and 3
     - north
     - 292.572 to 293.916
     - 0.192
   * - ``desc1_data``, ``res1_data``
     - north
     - 298.092 to 328.620
     - 0.192
   * - ``desc3_data``, ``res3_data``
     - north
     - 332.844 to 363.372
     - 0.192
   * - ``core_clk_out``, ``ref_clk``, ``pll_div[11:0]``, ``pll_lock``, ``ref_rst_n``, ``core_rst_n``
     - north
     - 231.660 to 234.732
     - 0.192
   * - ``dma_n_data[575:0]``, ``dma_n_valid``
     - north
     - 186.300 to 280.380
     - 0.144
   * - ``dma_s_data[575:0]``, ``dma_s_valid``
     - south
     - 186.300 to 280.380, each bit at the x of its north bit
     - 0.144
   * - ``dma_rst_n``, ``dma_clk``, ``test_clk``, ``test_mode``, ``scan_en``
     - south
     - 232.812 to 233.580
     - 0.192
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - 180.300 to 184.044
     - 0.096
   * - ``scan_in[39:20]``, ``scan_out[39:20]``
     - south
     - 282.540 to 286.284
     - 0.096

The handshake pins of each pair of links sit next to the spine, and
``dma_n_valid`` and ``dma_s_valid`` sit at x = 238.908, next to the die
centre. That gives the pins with the least time the shortest wires inside.

Inside the block, each partition has its pins on M4 on its spine-side edge,
between 103.1 and 138.0 um above its origin (``clk`` at 111.36 um), and its
supply pins are 195 full-height M5 straps for each of VDD and VSS (r16
abstract). You need none of them, since the top joins them, but they explain
the drop figures below.

Supplies and bumps
------------------

The macro has three supplies: VDD and VSS for the core at 0.7 V, and
``VDD_PLL``, the PLL's own 0.7 V analog rail, which shares VSS. The bumps are
16 um pads on M9, each drawn as five 2 um strips 3.5 um apart, because the
kit allows no M8 or M9 shape wider than 2 um. They are pins of their nets in
the DEF.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps (t18)
     - Bump centres (um)
   * - VDD
     - 130
     - columns at x = 43.312 + 40k (k = 0 to 10), rows at y = 12.36 + 40j (j = 0 to 11)
   * - VSS
     - 130
     - columns at x = 23.312 + 40k (k = 0 to 10), the same rows
   * - ``VDD_PLL``
     - 2
     - (233.312, 217.36) and (233.312, 247.36), over the PLL

Each core rail thus has its own 40 um pitch, and the two rails alternate
every 20 um along each row. Of the 132 sites of each rail, the two that fall
on the PLL's bump column are left out. Each M9 strip of a bump column runs
the height of the core. Below M9 the top grid has 2 um M8 straps 1 um apart,
M6 and M7 straps of 0.544 um on a 5.4 um pitch (from t18, two M7 straps a
rail over each partition, 1.35 um apart; from t19, M6 over each partition
in 0.288 um straps every 1.35 um a rail), M5 straps in the spine, the
channel and the edge strips, and M1 and M2 rails. The two rows of cells along
the north and south edges are kept empty, because the link pins stand on M5
there and the grid leaves out its M2 to M5 vias beside them.

.. list-table:: Power in the sign-off workload, TT
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - Whole macro
     - 600.5 mW (e8; 594.1 mW in e6, release 1.3)
     - top sign-off, e8
   * - Each partition
     - 143.2 mW (r20, of which 124.6 mW in its SRAMs with the limits' SRAM figures; 142.1 mW in r19)
     - partition sign-off, r20
   * - PLL
     - 2.8 mW (4 mA at 0.7 V), as stated for its rail
     - top limits
   * - Top cells
     - 22.9 mW, the whole less four partitions and the PLL (22.5 mW in e4)
     - top sign-off, e6 (power record of release 1.3)

The SRAM power is that of their typical-only views, so the partition and
macro figures are estimates.

PLL
---

The PLL is a 40 x 50 um black box at the die centre, centred at
(233.312, 232.36). It blocks M1 to M7 over its box. A ring of 10 um around it,
from (203.312, 197.36) to (263.312, 267.36), holds no cells and no signal
wires but the PLL's own. Placement is blocked over the ring, and M1 to M7 are
obstructed there except a corridor, 1 um wider than the pins on each side, in
front of the north pins on M5 (``ref_clk``, ``div``, ``lock``) and in front
of ``clk_out`` on M6 at the east edge. The root clock multiplexer stands just
east of the ring, level with ``clk_out``.

The PLL's supply pins are twelve M8 stripes across the box, ``VDDA`` and
``VSS`` alternating on a 4 um pitch. ``VDD_PLL`` reaches the ``VDDA``
stripes from its two bumps through five M9 strips that join them, and the
core's M8 straps stop 1 um short of the box. Sign-off reads a drop of
0.013% (0.09 mV) on ``VDD_PLL`` against 2.0% (t19).

At its pins the PLL asks for at most 30 ps of transition on ``ref_clk``, at
most 10 fF on ``clk_out`` and on ``lock``, and 150 ps of setup and 100 ps of hold of
``div[11:0]`` to ``ref_clk`` (see PLL and memory views). The top meets them:
sign-off's electrical and slack checks pass on t18, in the top's whole run
and in its release run. ``pll_div`` = 14 gives 1.4 GHz from a 100 MHz
reference.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup, hold uncertainty
     - Domain
   * - ``core_clk``
     - PLL output ``u_pll/clk_out``
     - 714 ps
     - 21.4 ps, 8 ps
     - partitions, link stations, decoders
   * - ``dma_clk``
     - port ``dma_clk``
     - 833 ps
     - 25 ps, 8 ps
     - DMA stations
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - 300 ps, 8 ps
     - PLL reference, divider register, ``pll_lock``
   * - ``test_clk``
     - port ``test_clk``
     - 10 ns
     - 300 ps, 8 ps
     - every register, in shift mode only
   * - ``core_clk_out``
     - port, ``core_clk`` forwarded
     - 714 ps
     -
     - output, to time the links against

The three functional clocks are mutually asynchronous. Every crossing is a
two-flop synchronizer.

Timing the links
~~~~~~~~~~~~~~~~

The link budgets count from the mean clock arrival of ``core_clk`` at the
top's registers, 452.7 ps after the PLL pin at SS and 284.9 ps at FF (e8,
clock report of the top flow's final stage, on extracted wires).
``core_clk_out`` is tapped from the tree so that its edge at the pin matches
the link registers, 7.9 ps after their mean at SS and 2.7 ps after it at FF
(same report). Time the links against the rising edge of ``core_clk_out``
at the pin, as follows.

* Drive ``desc<n>_valid``, ``desc<n>_data`` and ``res<n>_ready`` so that
  they arrive within 320 ps after that edge and do not change before it.
* ``desc<n>_ready``, ``res<n>_valid`` and ``res<n>_data`` change no earlier
  than that edge and are stable 714 - 320 = 394 ps after it, for you to take
  at the next edge.

The DMA bus is timed the same way on ``dma_clk`` with 420 ps each way, and
``pll_div`` and ``pll_lock`` on ``ref_clk`` with 4 ns each way. Each of these
clocks enters at its own port, so your side counts from the clock at that
port plus the macro's insertion delay of that clock, the mean arrival at its
registers: 414.9 ps for ``dma_clk`` and 143.5 ps for ``ref_clk`` at SS, and
266.1 ps and 91.0 ps at FF (e8, same report). The hand-off views of
``make handoff`` carry the same layout, and flat timing with its netlist,
parasitics and SDCs gives every arc.

Insertion and skew
~~~~~~~~~~~~~~~~~~

.. list-table:: Core clock from the PLL pin, flat on e8 with r20 (``make check-clocks`` in ``make signoff`` on the release clone)
   :header-rows: 1

   * - Corner
     - Latest register
     - Skew across partitions
     - Partition register means, late
   * - SS
     - 488.4 ps
     - 50.3 ps
     - 438.0 to 442.8 ps
   * - TT
     - 372.2 ps
     - 42.6 ps
     - 341.9 to 346.1 ps
   * - FF
     - 311.3 ps
     - 41.7 ps
     - 290.5 to 294.1 ps

The limits are 650 ps of insertion and 120 ps of skew across partitions. The
plan shares the insertion as about 150 ps in the top's tree and at most 400 ps
in each partition's. On e8 the top's tree reaches the partitions' ``clk``
pins at 139.0 to 144.0 ps at SS, and the partition's tree adds 318.3 to
318.7 ps to its mean register arrival (clock report of the top flow's final
stage). The SRAM clock pins lead their partition's register mean on
purpose, by 41.9 ps at SS.

Resets
------

Each clock domain has its own active-low reset port. Each is asserted at once
and released through a synchronizer, and you can assert any of them alone.
The Interface specification, section Resets, gives the exact edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Every ``desc<n>_ready`` and ``res<n>_valid`` falls at once. Words in flight and their results are lost, the top and partition registers return to their reset values, and each partition clears its tables in a 256-cycle sweep after the reset ends. The links stay closed until the sweep is over. The DMA bus and ``pll_lock`` go on.
   * - loss of PLL lock
     - As ``core_rst_n``: the links close at once. A fall of the PLL's lock output less than 0.7 ns before a ``core_clk`` edge may be seen from the next edge instead. Words in flight are lost, so hold every ``desc<n>_valid`` low from before you change ``pll_div`` until the links reopen.
   * - ``dma_rst_n``
     - The bus takes no word from the first ``dma_clk`` edge after the fall. Words already taken still leave, each on ``dma_n`` after the second edge after it was taken, and ``dma_n_valid`` is seen low from the fourth edge, with ``dma_n_data`` at zero. The bus takes words again from the third edge after the rise. The core and reference domains go on.
   * - ``ref_rst_n``
     - ``pll_lock`` falls at the first ``ref_clk`` edge and rises again once the lock has passed its synchronizer after the reset. The divider register keeps sampling ``pll_div``, so the core clock runs on.

No port takes a word while the logic behind it is in reset. The four links
reopen together at the 265th ``core_clk`` edge after a core reset ends or the
PLL locks again, and a word offered at that edge is taken normally.

Scan
----

The macro has full scan on 40 chains, ``scan_in[k]`` to ``scan_out[k]``, all
on the south edge. For shift, hold ``test_mode`` and ``scan_en`` at 1, hold
``core_rst_n``, ``dma_rst_n`` and ``ref_rst_n`` at 1, and clock ``test_clk``
at up to 100 MHz. Every clock root then takes ``test_clk``, and the reset
synchronizers are bypassed. In functional mode hold ``test_mode`` and
``scan_en`` at 0, and ``scan_out`` then stays 0. Each chain stays in one
clock domain and needs no lockup latch.

.. list-table::
   :header-rows: 1

   * - Bits
     - Built in
     - Domain
     - Flops per chain
     - Run
   * - 0 to 7, 8 to 15, 16 to 23, 24 to 31
     - ``u_port0`` to ``u_port3``, 8 chains each
     - ``core_clk``
     - 935, except bit 3 of each partition with 936
     - r16
   * - 32 to 35
     - top
     - ``core_clk``
     - 724, 725, 724, 724
     - t18
   * - 36 to 38
     - top
     - ``dma_clk``
     - 578, 577, 578
     - t18
   * - 39
     - top
     - ``ref_clk``
     - 15
     - t18

Every scan flop has only an inverted output, so a bit comes back inverted
after a chain of odd length. The Scan document gives the chains' build and
their check.

Port drivers and loads
----------------------

Every port of the macro was timed with a ``BUFx2_ASAP7_75t_R`` driving each
input and a 10 fF load on each output, and every partition port the same way
at the partition's own sign-off. If your drivers are weaker or your loads
larger, the port budgets above shrink by the difference. The port budgets
are, from the mean register clock arrival of the port's clock:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - links (``desc<n>_*``, ``res<n>_*``)
     - ``core_clk``
     - 320 ps, 0
     - 320 ps, 0
   * - DMA bus
     - ``dma_clk``
     - 420 ps, 0
     - 420 ps, 0
   * - ``pll_div``, ``pll_lock``
     - ``ref_clk``
     - 4 ns, 0
     - 4 ns, 0
   * - ``scan_in``, ``scan_out`` in shift mode
     - ``test_clk``
     - 3 ns, 0
     - 3 ns, 0
   * - every other data port in shift mode
     - ``test_clk``
     - 3 ns, 0
     - 3 ns, 0
   * - ``core_rst_n``, ``dma_rst_n``, ``ref_rst_n``
     - asynchronous
     - bounded to 700 ps, not timed
     -

In functional mode the scan ports are timed for hold alone, on the clock of
their chain.

Partition budgets
-----------------

Each partition was built and signed off to port budgets of 60% of the period
(428 ps) on its registered inputs and outputs and 50% (357 ps) on
``res_ready``, which drives its result advance directly. The budgets count
from the mean clock arrival at the partition's registers. ``make
check-budgets`` measures what the top takes of each budget in the flat timing
of the shipped top e3 with r16 (release 1.2): setup at SS, hold at SS and
FF. The ECO moved the hold margin of ``res_data`` from 34.3 to 26.4 ps and
every other figure by 1.9 ps at most from t19's, and changed no constraint
of the budget SDC.

.. list-table:: Functional mode (ps)
   :header-rows: 1

   * - Ports
     - Max budget
     - Top takes
     - Margin
     - Min budget
     - Top takes
     - Margin
   * - ``rst``
     - 428
     - 365.8
     - 62.2
     - 0
     - 97.1
     - 97.1
   * - ``desc_valid``
     - 428
     - 339.8
     - 88.2
     - 0
     - 77.9
     - 77.9
   * - ``desc_data``
     - 428
     - 373.8
     - 54.2
     - 0
     - 60.3
     - 60.3
   * - ``scan_in``
     - 428
     - untimed
     -
     - 0
     - 59.4
     - 59.4
   * - ``res_ready``
     - 357
     - 286.9
     - 70.1
     - 0
     - 95.4
     - 95.4
   * - ``desc_ready``
     - 428
     - 407.0
     - 21.0
     - 0
     - 17.7
     - 17.7
   * - ``res_valid``
     - 428
     - 334.6
     - 93.4
     - 0
     - 71.9
     - 71.9
   * - ``res_data``
     - 428
     - 422.8
     - 5.2
     - 0
     - 26.4
     - 26.4
   * - ``scan_out``
     - 428
     - untimed
     -
     - 0
     - untimed
     -

The least margin is 5.2 ps, on the setup side of ``res_data`` at SS
(``u_port2``, bit 30), and the least on the hold side is 17.7 ps, on
``desc_ready`` at SS (``u_port0``). On t19 they were 4.9 ps and 18.1 ps, and
on t18 with r16 9.7 ps
(``res_data``) and 24.6 ps (``desc_ready``), and on t17 with r15 the least
margin was 18.9 ps, on the hold side of ``desc_ready``. The scan data goes untimed for
setup in this mode, because every scan flop ignores its scan input while
``scan_en`` is low and each chain ends on a gate with ``scan_en``. In shift
mode the budgets are 6 ns in and out and 5 ns on ``res_ready`` against the
10 ns ``test_clk``. The budget check does not measure shift mode. The flat
worst slack through the partition pins there is 5,888.4 ps for setup and
117.1 ps for hold at SS (t18 with r16).

.. list-table:: Other partition budgets
   :header-rows: 1

   * - Item
     - Budget
     - Measured
     - Run
   * - Clock tree inside the partition
     - at most 400 ps
     - 288.5 ps mean register arrival from ``clk``, SS
     - r18 sign-off
   * - Port register skew
     - within 35.7 ps of the mean
     - 30.0 ps
     - r18 sign-off
   * - Power
     - at most 230 mW (the project's goal from release 1.3)
     - 142.1 mW (TT, sign-off workload, estimate)
     - r19 sign-off
   * - Static drop, pins to cells
     - 1.0% of each core rail
     - VDD 0.48%, VSS 0.46%
     - r19 sign-off
   * - Static drop, bumps to partition pins
     - 2.0% of each core rail (top share)
     - VDD 0.77%, VSS 0.73%
     - e6 sign-off

``constraints/budgets/acl_port.sdc`` gives all of these as constraints of the
partition written from the top's context, with each group's use and margin
on e6 with r19 as comments. It is generated by ``make budget-sdc`` from the
flat sessions and the partition's sign-off report, so regenerate it whenever
either changes. Its port delays count from one register of the partition,
``u_xbar.gen_group[2].epoch_copy[27]``, which the flat timing of e6 clocks
within 0.8 ps of the partition's mean register arrival in all four copies
at SS, TT and FF. The budgets themselves are those of the plan. On e4 with r18 the top took
445.6 ps of the 428 ps on ``res_data``, a margin of -17.6 ps; on e6 with
r19, which the file now records, it takes 392.7 ps (+35.3 ps), and the least
margin of any group is 27.4 ps (``res_data`` hold at FF). The partition
meets every budget, and ``make budget-readback`` passes on r19 in both
modes (least setup slack 13.3 ps in func, least hold slack 16.3 ps). Read it in a timing session on the partition's netlist, and set
``budget_mode`` first for shift mode:

::

   set ::budget_mode shift   ;# leave out for func
   read_sdc constraints/budgets/acl_port.sdc

The file's version written from t17 with r15 was first read so by hand on
the r15 netlist and parasitics, where it gave the partition's sign-off slack
back within 0.3 ps, with no unconstrained endpoint. The versions written from
t18, from t19 and from the shipped top e3 with r16 set the same
constraints and differ from it only in their comments. The version from t19
with r16 is read back on r16 by ``make budget-readback`` (see Budgets read
back on the partition below); the version from e3, now in the file, gives
the same figures.

.. list-table:: Partition r15 timed with the budget SDC of t17 with r15 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Sign-off r15
   * - func, SS
     - +5.1
     - +33.2
     - +5.4, +33.2
   * - func, FF
     - +127.7
     - +13.2
     - +127.9, +13.2
   * - shift, SS
     - +3,440.5
     - +33.2
     - +3,440.8, +33.2
   * - shift, FF
     - +3,544.6
     - +13.2
     - +3,544.4, +13.2

Note that in shift mode the kit's clock gate view passes no clock while its
test enable is held at 1, so a plain timing session leaves every register
behind a clock gate untimed (7,525 unconstrained endpoints on r15). The
sessions above used a run-time copy of the kit's sequential views without the
``when`` condition on the gate's clock-to-output fall arc, as sign-off does.

Budgets read back on the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make budget-readback`` times the partition alone with the budget SDC, on
its routed layout, in one session a mode. Each session reads the final
database of r16 and the parasitics that the layout flow extracted from it, at
SS and FF, with propagated clocks. The derates are those of the file, and
the session checks that they equal the partition's own: 5% on cells and
nets, and 10% on the SRAMs, whose views are typical only. For each port
group it gives the worst slack of the paths from the group's inputs or to
its outputs, setup at SS and hold at SS and FF, and it writes the worst path
of each group and check to ``build/budget_check/readback/<mode>/paths.txt``.

The read-back fails when any of the following holds:

* a port path has negative slack;
* the file gives a warning or an error as it is read, since the timer only
  warns about a name that matches nothing;
* its derates differ from the partition's;
* a port or an endpoint is left unconstrained;
* a port group has no path for one of the three checks and is not listed as
  untimed. Only the scan outputs in functional mode are listed, because
  ``scan_en`` holds them low.

On r16 with the budget SDC from t19, both modes pass. Each slack below is
what the partition keeps of its budget on that group.

.. list-table:: Partition r16 timed with the budget SDC of t19 with r16 (ps)
   :header-rows: 1

   * - Ports
     - Budget, func
     - func setup SS
     - func hold SS, FF
     - Budget, shift
     - shift setup SS
     - shift hold SS, FF
   * - ``rst``
     - 428, 0
     - 9.3
     - 82.0, 22.6
     - 6000, 0
     - 3,444.7
     - 82.0, 22.6
   * - ``desc_valid``
     - 428, 0
     - 24.0
     - 75.0, 22.4
     - 6000, 0
     - 3,459.4
     - 75.0, 22.4
   * - ``desc_data``
     - 428, 0
     - 3.4
     - 78.7, 26.4
     - 6000, 0
     - 3,438.8
     - 78.7, 26.4
   * - ``scan_in``
     - 428, 0
     - 11.4
     - 53.5, 25.4
     - 6000, 0
     - 3,446.8
     - 53.5, 25.4
   * - ``res_ready``
     - 357, 0
     - 7.4
     - 109.7, 40.1
     - 5000, 0
     - 4,371.8
     - 109.7, 40.1
   * - ``desc_ready``
     - 428, 0
     - 27.9
     - 134.8, 76.6
     - 6000, 0
     - 3,463.3
     - 134.8, 76.6
   * - ``res_valid``
     - 428, 0
     - 20.1
     - 139.8, 78.5
     - 6000, 0
     - 3,455.5
     - 139.8, 78.5
   * - ``res_data``
     - 428, 0
     - 11.2
     - 95.2, 45.9
     - 6000, 0
     - 3,446.6
     - 95.2, 45.9
   * - ``scan_out``
     - 428, 0
     - untimed
     - untimed
     - 6000, 0
     - 3,451.0
     - 106.2, 50.2

The least margin is 3.4 ps, on the setup side of ``desc_data`` at SS
(``desc_data[98]`` into ``u_ingress.input_data[98]``), and it is also the
worst setup path of the whole partition. The least on the hold side is
22.4 ps, on ``desc_valid`` at FF. Note that the partition has less room than
the top on ``desc_data``: the top keeps 54.6 ps of the same budget.

Timed the same way with the partition's own constraints (``make
budget-readback BUDGET_READBACK_SDC=constraints/acl_port.MODE.sdc
BUDGET_READBACK_OUT=build/budget_check/own``), every group's slack is within
0.5 ps of the table. The two files count from different registers near the
mean clock arrival, because the partition's constraints choose theirs on r16
alone.

``make budget-readback-bad`` runs the read-back in functional mode on two
bad copies of the file, made by the sed scripts in
``tests/cases/budget_readback_tight`` and
``tests/cases/budget_readback_unmatched``, and passes only if both fail for
the expected reason. They did:

.. list-table:: Bad copies of the budget SDC, on r16
   :header-rows: 1

   * - Copy
     - Result
   * - Registered link inputs given 440 ps in place of 428 ps
     - fails on setup at SS: ``desc_data`` -8.6 ps, ``rst`` -2.7 ps, ``scan_in`` -0.6 ps
   * - ``res_ready`` misspelt as ``res_rdy``
     - fails as the file is read: port ``res_rdy`` not found

The sessions read the parasitics of the layout flow's own extraction of r16,
not those of sign-off, which extracts afresh and was not run for this check.
The worst setup path of the partition reads +3.4 ps here, where sign-off
read +5.4 ps on r16, and hold reads +13.4 ps here against +13.2 ps. The
read-back was not run at TT, nor for setup at FF. It times the partition's
side of each budget alone, and ``make check-budgets`` measures the top's
side. The sessions run in
the layout tool, whose timer passes the clock through the clock gates in
shift mode with the kit's own views, and found no unconstrained endpoint in
either mode.

Flat timing
-----------

``make check-flat`` times the whole macro flat, with the top's netlist and
parasitics and the four partitions' netlists and parasitics, in both modes.
On the shipped top e3 with r16 it passes with setup slack of at least
8.8 ps (func, SS) and hold slack of at least 13.2 ps (10.0 ps and 13.2 ps
on t19). The worst paths across the partition edge are given in the run
record Flat timing of e3 with r16, and the full report is written to
``build/checks/flat/flat_timing.rpt``.

Known weaknesses and open items
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - The drop along a partition supply pin between two of the top's crossings, which neither level's analysis counts
     - at most 0.066% on VDD and 0.083% on VSS, on top of the partition's 0.65% and 0.62%
     - ``scripts/analysis/pin_drop.py`` on r16's segment currents, t19's crossings
   * - Yosys, which sign-off uses to read the RTL, dropped one port's result path, crashed or hung in 7 of 100 reads when its ``opt_clean`` pass ran on several threads; the sign-off steps run it on one thread, where 100 of 100 reads agreed
     - 29 of 30 and 19 of 20 mutants caught at the top in the default draw of t19 (28 of 30 and 19 of 20 on t18)
     - the whole runs of t18 and t19
   * - A loss of lock under traffic closes the links one core edge late
     - one word lost on each port that offers one at that edge
     - Interface specification, section Resets
   * - The bench run ``excess_hold`` found that the frozen RTL's link lost one cycle after every hold of the partition's ingress of two cycles or more; the pacer was fixed after freeze
     - 1.150 held cycles per excess update before, 1.000 after
     - bench, t18
   * - Mutant survivors with no test that reaches them
     - at the top, the port gate's first stage (equivalent at the pins) and a lookup's valid that loads unused registers; three in the partition's default draw (r16), and six more in its second draw, not analysed. The other three survivors of the top's two draws of release 1.0 are caught by the bench since commit 3fb2bbb
     - run records Release 1.0 and Release 1.1, and Verification, section Coverage and mutants
   * - The partition budget on ``res_data`` was missed in release 1.3's first build (r18, e4), where the placement repair had sized 28 result port buffers into ``HB1xp67`` delay cells; closed in r19, whose routing repair sets every output buffer to a ``BUFx4`` and keeps it
     - the top takes 392.7 ps of 428 ps (445.6 ps on e4 with r18)
     - ``make check-budgets`` on e6 with r19
   * - Thin timing margins
     - top setup +14.2 ps and shift-mode hold +12.5 ps (e6), partition setup +12.7 ps (r19), flat setup +14.2 ps and hold +12.3 ps
     - e6 with r19
   * - SRAM and PLL views are typical only or estimated
     - every timing, power and drop figure through them is an estimate
     - all runs
   * - The macro's timing views have no arcs for the core-clock links, because ``core_clk`` starts inside the PLL, and the view writer leaves out exceptions with ``-through`` or ``-to``: time the links with the netlist, the parasitics and the func SDC
     - only ``dma_clk`` and ``ref_clk`` arcs in the views
     - ``make handoff``, t19

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make signoff`` on a fresh clone of release 1.1, r16 and t19 (run record Release 1.1)
     - every level passed sign-off and every check passed: the partition and the top SIGNOFF PASS, scan shift through every chain and the four-state run at both levels, and all seven own checks, ``check-ir`` on sign-off's drop figures among them
   * - Release run of the partition, r16 (``--release --seed 2``), release 1.1
     - SIGNOFF PASS. DRC on a second draw of 83 of 414 windows; mutants 26 of 30 and 18 of 20 caught
   * - Release run of the top, t19 (``--release --seed 2``), release 1.1
     - SIGNOFF PASS, 30 checks. DRC on a second draw of 442 windows; one mutant survivor, equivalent at the pins
   * - ``make handoff`` and ``make handoff-check`` on t19 and r16
     - 31 views read back, every check passes
   * - ``make budget-readback`` and ``make budget-readback-bad``, the budget SDC from t19 with r16 on r16
     - both modes pass, least margin 3.4 ps (``desc_data``, setup at SS); both bad copies fail as they must
   * - Whole sign-off of the partition, r16, in ``make signoff`` on a clean clone of release 1.0
     - SIGNOFF PASS with 28 checks, as on r15, and SIGNOFF PASS again with ``--release``. DRC ran on 83 of the die's 414 windows, with no marker outside the rules that stock blocks break too
   * - Whole sign-off of the top, t18, in ``make signoff`` on a clean clone of release 1.0
     - SIGNOFF OPEN. 29 checks pass, among them DRC on 442 of the die's 2,209 windows with no marker outside the rules that stock blocks break too, LVS, slack, mutants and levels. The drop on VDD and VSS was open, then listed as pending
   * - Release run of the top, t18 (``--release --seed 2``)
     - SIGNOFF FAIL, because the open drop rows fail under ``--release``. Every other check passes, DRC on a second draw of 442 windows among them. The mutant check passed with three survivors of its own draw, two of which the bench catches since commit 3fb2bbb
   * - Whole sign-off of the top, t17
     - SIGNOFF FAIL. 28 checks pass, among them slack, clocks, electrical, LVS, routing, equivalence and levels. The mutant check stopped on its baseline and the drop is open. DRC passed on 442 of the die's 2,209 windows
   * - ``make check-flat``, ``check-clocks``, ``check-budgets``, ``check-slvt``, ``check-utilization``, ``check-top-ir`` on t18 with r16, in ``make signoff``
     - all pass (run record Release 1.0). ``check-ir``, which adds sign-off's drop figures, fails on the sum: 4.276% on VDD and 4.272% on VSS against 3%
   * - ``make budget-sdc`` on t18 with r16
     - wrote the budget SDC with the figures given in Partition budgets. A timing session of the partition with that file was run on r15 only, with its version from t17
   * - ``make signoff`` on a clean clone, r16 and t18 (run record Release 1.0)
     - not signed off. The partition passes, the top is open on the drop, scan shift through every chain and the four-state run pass at both levels, and the own checks pass but ``check-ir``
   * - ``make handoff`` and ``make handoff-check`` on t18 and r16
     - 31 views read back, every check passes

These were not run on t19 and r16: DRC of the windows beyond the two draws
at each level, flat timing of shift mode at TT, and the budget read-back on
sign-off's parasitics or at TT. The scan shift simulation through every chain is part of the
integration run in CI, and passed in ``make signoff`` on t19 and r16.
Equivalence passed in the partition's sign-off of r16 and in the top's
whole run on t19. LVS traced the metal to the pins with the SRAMs and the PLL as
black boxes, since the kit has no LVS deck.
