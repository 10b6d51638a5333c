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
     - 24.9 mW, the whole less four partitions and the PLL
     - top sign-off, e8, and partition sign-off, r20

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
     - r20
   * - 32 to 35
     - top
     - ``core_clk``
     - 989, 990, 989, 989
     - t26, kept by e8
   * - 36 to 38
     - top
     - ``dma_clk``
     - 578, 577, 578
     - t26, kept by e8
   * - 39
     - top
     - ``ref_clk``
     - 15
     - t26, kept by e8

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
of the shipped top e8 with r20: setup at SS, hold at SS and FF. The figures
below are those that ``make budget-sdc`` wrote into the budget SDC from the
same flat sessions.

.. list-table:: Functional mode, e8 with r20 (ps)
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
     - 324.7
     - 103.3
     - 0
     - 109.3
     - 109.3
   * - ``desc_valid``
     - 428
     - 292.0
     - 136.0
     - 0
     - 78.7
     - 78.7
   * - ``desc_data``
     - 428
     - 354.9
     - 73.1
     - 0
     - 59.4
     - 59.4
   * - ``scan_in``
     - 428
     - untimed
     -
     - 0
     - 59.3
     - 59.3
   * - ``res_ready``
     - 357
     - 267.5
     - 89.5
     - 0
     - 83.9
     - 83.9
   * - ``desc_ready``
     - 428
     - 374.6
     - 53.4
     - 0
     - 24.7
     - 24.7
   * - ``res_valid``
     - 428
     - 356.1
     - 71.9
     - 0
     - 83.2
     - 83.2
   * - ``res_data``
     - 428
     - 398.9
     - 29.1
     - 0
     - 32.8
     - 32.8
   * - ``scan_out``
     - 428
     - untimed
     -
     - 0
     - untimed
     -

The least margin is 24.7 ps, on the hold side of ``desc_ready``, and the
least on the setup side is 29.1 ps, on ``res_data``. The scan data goes
untimed for setup in this mode, because every scan flop ignores its scan
input while ``scan_en`` is low and each chain ends on a gate with
``scan_en``. In shift mode the budgets are 6 ns in and out and 5 ns on
``res_ready`` against the 10 ns ``test_clk``. The budget check does not
measure shift mode. The flat worst slack through the partition pins there is
5,863.7 ps for setup and 97.1 ps for hold at SS, and 59.3 ps for hold at FF
(e8 with r20).

.. list-table:: Other partition budgets
   :header-rows: 1

   * - Item
     - Budget
     - Measured
     - Run
   * - Clock tree inside the partition
     - at most 400 ps
     - 275.6 ps mean register arrival from ``clk``, SS
     - r20 sign-off
   * - Port register skew
     - within 35.7 ps of the mean
     - 9.8 ps in func mode (14.0 ps in shift mode, whose bar is 500 ps)
     - r20 sign-off
   * - Power
     - at most 230 mW (the project's goal)
     - 143.2 mW (TT, sign-off workload, estimate)
     - r20 sign-off
   * - Static drop, pins to cells
     - 1.0% of each core rail
     - VDD 0.48%, VSS 0.46%
     - r20 sign-off
   * - Static drop, bumps to partition pins
     - 2.0% of each core rail (top share)
     - VDD 0.78%, VSS 0.73%
     - e8 sign-off

``constraints/budgets/acl_port.sdc`` gives all of these as constraints of the
partition written from the top's context, with each group's use and margin
on e8 with r20 as comments. It is generated by ``make budget-sdc`` from the
flat sessions and the partition's sign-off report, so regenerate it whenever
either changes. Its port delays count from one register of the partition,
``gen_bank[10].u_bank.merge_conjunction[3]``, which the flat timing of e8
clocks within 0.1 ps of the partition's mean register arrival in all four
copies at SS, TT and FF. The budgets themselves are those of the plan. The
partition meets every budget, and ``make budget-readback`` passes on r20 in
both modes (below). Read the file in a timing session on the partition's
netlist, and set ``budget_mode`` first for shift mode:

::

   set ::budget_mode shift   ;# leave out for func
   read_sdc constraints/budgets/acl_port.sdc

Note that in shift mode the kit's clock gate view passes no clock while its
test enable is held at 1, so a plain timing session leaves every register
behind a clock gate untimed (7,525 unconstrained endpoints on r15). Time
shift mode with a run-time copy of the kit's sequential views without the
``when`` condition on the gate's clock-to-output fall arc, as sign-off does,
or in the layout tool, as the read-back below does.

Budgets read back on the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make budget-readback`` times the partition alone with the budget SDC, on
its routed layout, in one session a mode. Each session reads the final
database of r20 and the parasitics that the layout flow extracted from it, at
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

On r20 with the budget SDC from e8 with r20, both modes pass. Each slack
below is what the partition keeps of its budget on that group.

.. list-table:: Partition r20 timed with the budget SDC of e8 with r20 (ps)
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
     - 17.5
     - 71.2, 19.0
     - 6000, 0
     - 3,452.9
     - 71.2, 19.0
   * - ``desc_valid``
     - 428, 0
     - 15.0
     - 81.2, 23.9
     - 6000, 0
     - 3,450.4
     - 81.2, 23.9
   * - ``desc_data``
     - 428, 0
     - 6.6
     - 81.7, 24.1
     - 6000, 0
     - 3,442.0
     - 81.7, 24.1
   * - ``scan_in``
     - 428, 0
     - 11.5
     - 39.9, 13.8
     - 6000, 0
     - 3,446.9
     - 39.9, 13.8
   * - ``res_ready``
     - 357, 0
     - 15.8
     - 99.9, 32.7
     - 5000, 0
     - 4,380.2
     - 99.9, 32.7
   * - ``desc_ready``
     - 428, 0
     - 49.5
     - 113.0, 59.9
     - 6000, 0
     - 3,484.9
     - 113.0, 59.9
   * - ``res_valid``
     - 428, 0
     - 70.5
     - 96.1, 45.9
     - 6000, 0
     - 3,505.9
     - 96.1, 45.9
   * - ``res_data``
     - 428, 0
     - 60.3
     - 75.9, 35.1
     - 6000, 0
     - 3,495.7
     - 75.9, 35.1
   * - ``scan_out``
     - 428, 0
     - untimed
     - untimed
     - 6000, 0
     - 3,456.2
     - 85.2, 40.4

The least margin is 6.6 ps, on the setup side of ``desc_data`` at SS, and it
is also the worst setup path of the whole partition in these sessions. The
least on the hold side is 13.8 ps, on ``scan_in`` at FF. The partition has
less room than the top on ``desc_data``: the top keeps 73.1 ps of the same
budget.

Timed the same way with the partition's own constraints (``make
budget-readback BUDGET_READBACK_SDC=constraints/acl_port.MODE.sdc
BUDGET_READBACK_OUT=build/budget_check/own``, functional mode), every
group's slack is within 0.9 ps of the table. The two files count from
different registers near the mean clock arrival, because the partition's
constraints choose theirs on the partition alone.

``make budget-readback-bad`` runs the read-back in functional mode on two
bad copies of the file, made by the sed scripts in
``tests/cases/budget_readback_tight`` and
``tests/cases/budget_readback_unmatched``, and passes only if both fail for
the expected reason. On r20 they did:

.. list-table:: Bad copies of the budget SDC, on r20
   :header-rows: 1

   * - Copy
     - Result
   * - Registered link inputs given 440 ps in place of 428 ps
     - fails on setup at SS: ``desc_data`` -5.4 ps, ``scan_in`` -0.5 ps
   * - ``res_ready`` misspelt as ``res_rdy``
     - fails as the file is read: port ``res_rdy`` not found

The sessions read the parasitics of the layout flow's own extraction of r20,
not those of sign-off, which extracts afresh and was not run for this check.
The worst setup path of the partition reads +6.6 ps here, where sign-off
read +7.0 ps on r20, and hold reads +12.2 ps at FF here against +10.8 ps.
The read-back was not run at TT, nor for setup at FF. It times the partition's
side of each budget alone, and ``make check-budgets`` measures the top's
side. The sessions run in
the layout tool, whose timer passes the clock through the clock gates in
shift mode with the kit's own views, and found no unconstrained endpoint in
either mode.

Flat timing
-----------

``make check-flat`` times the whole macro flat, with the top's netlist and
parasitics and the four partitions' netlists and parasitics, in both modes.
On the shipped top e8 with r20 it passes with setup slack of at least
19.1 ps (func, SS) and hold slack of at least 0.2 ps (shift, SS). Each
session reads 175,134 leaf cells with every driver annotated and reports
one unconstrained endpoint. The full report is written to
``build/checks/flat/flat_timing.rpt``.

.. list-table:: Flat timing of e8 with r20 (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - 19.1
     - 24.0
   * - func, TT
     - 127.7
     - 20.1
   * - func, FF
     - 189.9
     - 12.0
   * - shift, SS
     - 5,813.7
     - 0.2
   * - shift, FF
     - 6,241.5
     - 2.2

The worst setup path, 19.1 ps, is the top's own: ``dma_s_data[426]`` into
``u_dma_stage0.out_data[426]`` on ``dma_clk``. The worst hold path, 0.2 ps
in shift mode at SS, is the top's path from the port ``pll_div[9]`` to
``u_pll_if.divider[9]``: in shift mode ``test_clk`` reaches the reference
domain's registers through a chain of delay buffers at 757.5 ps, and the
port's input delay counts from the mean arrival at the core registers,
670.0 ps. Across the partition edge the least slacks are 5,863.7 ps for
setup (shift, SS, a scan input of ``u_port1``) and 45.4 ps for hold (func,
FF, ``u_link0.u_result_spine.entry[0][8]``).

Known weaknesses and open items
-------------------------------

These are the open items of the shipped layouts, the partition r20 and the
top e8.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - The shipped top is not signed off: its ECO stage adds more cells than the ECO's own ``cells_added`` goal allows. The stage's setup repair added 53 buffers where the goal's derivation leaves 24, since the 16-entry response queues give the patch more loads on the decoders' nets. The item stands open in ``tb/pending``
     - 1,030 cells added against 1,018 (954 patch gates and at most 64 buffers; 76 buffers added)
     - whole sign-off of e8: SIGNOFF OPEN, 31 checks passed
   * - Thin timing margins: at the top the window between functional setup and shift-mode hold at the link and PLL inputs is narrow, and moved by 15 ps or more between layouts
     - flat hold +0.2 ps (shift, SS, ``pll_div[9]``); top hold +6.5 ps (shift, FF), top setup +19.1 ps (e8); partition setup +7.0 ps and hold +10.8 ps (r20)
     - ``make check-flat`` and sign-off, e8 with r20
   * - The partition's SRAM clock pins lead its registers by less than they could, because the clock tree hooks take no feed whose driver stands more than 40 um away (a farther feed, routed round the SRAMs, came out hundreds of ps late), so the SRAM inputs need more hold buffers
     - 813 hold buffers at SRAM inputs (r20; 307 on r19)
     - partition layout, r20 (run record of the partition's routing, section "Release 1.4: the barred cells kept out of every repair")
   * - The drop along a partition supply pin between two of the top's crossings, which neither level's analysis counts
     - at most 0.044% on VDD and 0.049% on VSS over every phase of the 1.35 um crossing pitch, on top of the partition's 0.48% and 0.46%
     - ``scripts/analysis/pin_drop.py`` on r20's segment currents from its whole sign-off
   * - The bench closes the links in the same time step as a loss of lock or a fall of ``core_rst_n``, as the RTL does without delays; the 0.7 ns within which silicon may see the change only at the next edge is not exercised
     - none
     - bench, runs ``resets``
   * - Mutant survivors with no test that reaches them, each argued in the Verification notes
     - at the top (e8: 29 of 30 and 19 of 20 caught in the default draw, 28 of 30 and 20 of 20 in the second) the first stage of a port gate, a field lookup's ``match_valid`` stuck at 1, and an attribute macro's chip enable stuck at 1, which was argued and not simulated; in the partition (r20: 29 of 30 and 18 of 20, and 30 of 30 and 18 of 20) a way register's enable, a scrub issue's sweep term, an attribute enable and a read enable of one bank. None changes a pin in functional mode
     - whole sign-offs of e8 and r20, their second draws, and the Verification notes
   * - Yosys, which sign-off uses to read the RTL, crashes, hangs or drops one port's result path now and then when its ``opt_clean`` pass runs on several threads; the sign-off steps of the Makefile run it on one thread
     - 7 of 100 reads on several threads, 100 of 100 on one
     - the whole runs of t18 and t19
   * - DRC runs on samples of windows
     - 83 of 414 windows at the partition and 442 of 2,209 at the top in the default draw; the second draw ran on e8 (442 windows) and on r20 (83 windows) and passed; the overlap of the draws was not compared
     - sign-off of r20 and e8
   * - SRAM and PLL views are typical only or estimated
     - every timing, power and drop figure through them is an estimate
     - all runs
   * - The macro's timing views have no arcs for the core-clock links, because ``core_clk`` starts inside the PLL, and the view writer leaves out exceptions with ``-through`` or ``-to``: time the links with the netlist, the parasitics and the func SDC
     - only ``dma_clk`` and ``ref_clk`` arcs in the views
     - ``make handoff``, e8 with r20

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make signoff`` on a fresh clone of release 1.4, r20 and e8 (run record Release 1.4)
     - the partition SIGNOFF PASS (28 checks); the shipped top 30 checks passed and one failed, the ECO's ``cells_added`` goal; scan shift through every chain at both levels, the four-state run, the eight own checks and the abstract comparison with release 1.2 passed
   * - Whole sign-off of e8 with the ECO goal's row in ``tb/pending`` (``make signoff-groningen_acl_eco``, with r20's whole sign-off in place)
     - SIGNOFF OPEN: 31 checks passed, among them DRC on the default draw of 442 windows, LVS, slack, electrical, power (600.5 mW), drop, bench, coverage and mutants (29 of 30, 19 of 20); the goal is open
   * - The eight own checks on e8 with r20 after that run (``check-flat``, ``check-clocks``, ``check-budgets``, ``check-slvt``, ``check-dont-use``, ``check-ir``, ``check-top-ir``, ``check-utilization``)
     - all pass: flat setup 19.1 ps and hold 0.2 ps, insertion 488.4 ps, skew across partitions 50.3 ps, least budget margin 24.7 ps, SLVT 7.9%, no barred cell, 1.259% drop over both levels, 60.2% placed
   * - Release run of the top, e8 (``--release --seed 2``)
     - SIGNOFF FAIL. 30 checks passed, DRC on a second draw of 442 windows among them. The goal fails, as an open item must under ``--release``, and the mutant check did not run: Yosys crashed reading the RTL, as the run was started without the one-thread setting. Run again alone with the second draw and that setting (``--seed 2 --only mutants``), the mutant check passed: 28 of 30 and 20 of 20 caught
   * - Release run of the partition, r20 (``--release --seed 2``)
     - SIGNOFF PASS, 29 checks. DRC on a second draw of 83 windows; mutants 30 of 30 and 18 of 20 caught
   * - ``make budget-sdc`` on e8 with r20, ``make budget-readback`` and ``make budget-readback-bad`` on r20
     - the budget SDC renewed; both modes pass, least margin 6.6 ps (``desc_data``, setup at SS); both bad copies fail as they must
   * - ``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` on e8 and r20, on the release clone
     - 31 views read back, every check passes; the three bad copies fail

These were not run on e8 and r20: DRC of the windows beyond the draws, flat
timing of shift mode at TT, and the budget read-back on sign-off's
parasitics or at TT. Equivalence passed in both levels' whole sign-offs.
LVS traced the metal to the pins with the SRAMs and the PLL as black boxes,
since the kit has no LVS deck. The run records of earlier releases give
their own runs.
