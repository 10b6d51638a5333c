groningen_acl clock trees, routing and sign-off
===============================================

These runs took the top from its placement through the clock trees, global
and detailed routing, a repair on extracted wires, filler cells, the final
views and the GDS merged with the partition's, at 714 ps with setup at the
slow corner and hold at the slow and fast corners. The targets are ``make
top-cts``, ``make top-grt``, ``make top-route``, ``make top-final`` and
``make top-picture-route``. The partitions are the partition's abstract and
timing views, and each run names the views it read.

.. image:: groningen_acl_route.png
   :width: 320

Core clock tree
---------------

The tree starts at ``u_pll/clk_out`` and passes the root clock mux beside
the PLL ring. The partitions' ``clk`` pins are sinks of the same tree, and
the tree builder counts the tree delay that the partition's views give
behind each pin (``max_clock_tree_path``, 296 to 301 ps at the slow corner
in the views of t10 and t11). It therefore reaches the four pins early and
delays the top's registers until they meet the partitions' registers, as
finding R12 of the design review asks. The tree is built of the partition's
SLVT buffers (BUFx4 to BUFx16f), so the two levels scale alike from the slow
to the fast corner. A skew limit of 25 ps keeps the top's port registers
near their mean, and the root muxes are not copied.

.. list-table:: Core clock arrivals in t12, from ``u_pll/clk_out``, extracted wires (ps)
   :header-rows: 1

   * - Point
     - Slow
     - Fast
   * - ``u_port0/clk`` to ``u_port3/clk``
     - 177.7 to 179.0
     - 112.4 to 118.6
   * - Skew across the partitions' ``clk`` pins
     - 1.3
     - 6.2
   * - Partition registers (pin plus the view's tree delay), mean
     - 479.1
     - 316.3
   * - Top link registers, mean (least, most)
     - 471.5 (467.3, 474.4)
     - 302.7 (298.8, 305.5)
   * - Link registers less partition registers
     - -7.6
     - -13.6
   * - All 2,907 top core registers (least, most)
     - 465.9, 474.4
     - 298.4, 305.6
   * - ``core_clk_out`` driver
     - 474.8
     - 302.8

The insertion delay to the partitions' registers is 480 ps at the slow
corner, against 650 ps, of which 179 ps are the top's. The figures come from
``build/groningen_acl/final/clock_figures.txt``, which
``flow/groningen_acl/clock_figures.tcl`` writes at each stage.

``core_clk_out`` is driven from the tree through the forwarded clock's
buffer. After the tree is built, the buffer's input climbs the tree while
the port comes nearer the link registers' mean arrival. That choice rests on
estimated wires and landed 28 ps early once routed (t8), so the repair on
extracted wires tries the tap's net, its parent and its children again,
each routed and extracted, and keeps the nearest: 0.8 ps in t10, -5.7 ps
in t11 and +3.3 ps in t12 at the slow corner.

In t11 one leaf of 20 registers, the core reset synchronizer and two
links' port gates among them, ran 36 ps ahead of the mean, and sign-off
failed its window at port registers:

::

    fail port_skew/func/SS/core_clk: 0.036143 ns (at most 0.0357), u_link0.u_port_gate.u_second/CLK at 0.4388, mean 0.4749; 3 of 805 port registers over

The repair on extracted wires now puts a buffer ahead of any leaf more than
20 ps early. In t12 the tree came out without such a leaf, and all 2,907
registers lie within 9 ps.

The DMA tree over the three stations (20, 192 and 445 um from the south
edge) spans 332 to 340 ps at the slow corner, and the reference tree 133 to
135 ps, both of the same buffers.

Shift mode
----------

In shift mode ``test_clk`` passes all three root muxes, and the port
budgets count from the mean arrival of every register. The core tree ends
100 to 300 ps after the DMA and reference trees, so in t8 the DMA outputs
and ``pll_lock`` missed hold in shift mode:

::

    dma_n_data[89] (output)  hold -55.0 (shift, slow), launched at 465 ps by the DMA tree, against a core register at 658 ps

A chain of SLVT buffers ahead of the DMA and reference muxes' test inputs
now brings those trees level with the core tree in shift mode. The chains
lie on no functional path. Sized on estimated wires at the clock tree stage
(t9), they overshot by 230 ps, because the long ``test_clk`` wires are
repaired again later; the repair on extracted wires now sizes them, round by
round, until both trees lie within 8 ps (t12: 19 and 17 buffers, then
one less each, ending at +2.3 and -2.3 ps). That repair then times both modes together, the functional
constraints in one mode and the shift constraints in a second with a scene
at each corner, and pads the shift-mode hold misses with 5 ps in hand,
without losing setup in the functional mode.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7; M8 and M9 carry only
the bump grid. With a quarter of every layer held back, global routing
overflowed in the 4.3 um strip above the upper partitions, where the link
wires from the north pins turn towards the spine. M6 and M7 now keep 10%
in reserve, and the other layers 25%. One gcell edge at the mouth of the
PLL's reference clock corridor stayed one track short: the tree's
double-spaced rule on the net into ``u_pll/ref_clk`` needs three tracks
where the ring leaves two, so the global route step takes that rule off the
PLL's clock nets. Since then no gcell edge is short of tracks; the router's
overflow against the reduced capacity is 1 to 4 tracks, and each such edge
has free tracks.

Detailed routing starts from about 1,200 violations and ends with none in every
run from t8 on, in about a minute on 8 threads. The router notes three
markers among cells and blockages (``Lef58EolKeepOut`` on M2) that it does
not count.

Repair on extracted wires
-------------------------

As in the partition flow, the stages before routing repair only hold misses
of more than 10 ps, and ``flow/groningen_acl/route_eco.tcl`` repairs slew,
load, setup and hold on the extracted wires with 5 ps of setup and 10 ps of
hold in hand, then routes the changed nets again. It also taps the
forwarded clock, sizes the shift chains and repairs shift-mode hold as
above. In t8 to t10 that script set no cells aside, so it used the delay
cells that the flow bars; from t11 on it bars the same cells as the flow.

Scan outputs
------------

The scan stitch now ends each of the top's eight chains on an AND gate with
``scan_en`` at the port. Sign-off's ``electrical`` check failed on them
(``port_buffers``, t10), so the clock tree step puts a buffer at each of
these ports (t11).

Runs
----

.. list-table:: Figures after routing and fill, final extraction (ps)
   :header-rows: 1

   * - Run
     - Change
     - Functional setup WNS, all / without scan ports
     - Hold, functional / shift
     - Cells (hold buffers)
   * - t8
     - first complete route, partition views of 02:52
     - -527.7 / +62.1
     - +7.9 / -55.0
     - 24,231 (3,121)
   * - t9
     - forwarded clock tapped again on extracted wires, shift chains sized at the tree
     - -519.0 / +61.6
     - +10.8 / -114.7
     - 24,298
   * - t10
     - shift chains sized on extracted wires, shift hold repaired in both modes, partition views of 03:32
     - -533.2 / +61.7
     - +12.9 / -4.0
     - 26,571 (5,758)
   * - t11
     - SLVT chains in rounds, scan output buffers, shift hold margin of 5 ps, delay cells barred, partition views of 03:49
     - -538.1 / +31.4
     - +13.9 / -0.3
     - 28,128 (6,900)
   * - t12
     - buffers ahead of early leaves, forwarded clock tap found past the port buffer
     - -539.8 / +29.0
     - +13.5 / +2.1
     - 27,063 (5,842)

The WNS without scan ports is the repair's own figure, with the scan ports
left out as ``flow/groningen_acl/scan_scope.tcl`` does. Cell counts leave
out taps, ties and filler cells. In t12 the top holds 27,063 cells
(3,566 um2): 4,662 registers and clock gates, 218 clock buffers, 5,842 hold
buffers (3,285 on input ports), 6,289 repair buffers and 10,052 logic
cells, 5.5% of them SLVT. Most hold buffers pad the 1,150 input ports, whose budgets count
from the mean clock arrival 300 to 470 ps down the tree, where the 5%
derates open a gap of 30 to 50 ps, and more in shift mode, where
``test_clk`` first crosses the die to the muxes.

Sign-off
--------

On t12, with the partition's views of 03:49 (``--only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics``),
``parasitics``, ``corners``, ``electrical``, ``clocks``, ``sdc`` and
``exceptions`` passed; hold passed in both modes at every corner, by
6.2 ps at the least (shift, fast):

::

    figures: setup_slack_ns=-0.52836 hold_slack_ns=0.006227 clock_skew_ns=0.051 port_skew_ns=0.038 clock_slew_ps=27.9
    FAIL  slack        36 of 39 items passed
            fail setup/func/SS: -0.52836 ns (at least 0), scan_in[12] to u_port1/scan_in[4]; 37 of 9875 endpoints miss
    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 32 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 27 more

All 37 setup misses start at scan ports in the functional mode. Thirty-two
end at the partitions' ``scan_in`` pins: the top's budget of 320 ps outside
and the partition's own 428 ps inside add up to more than the period, so no
layout meets them. Five end at the first flop of one of the top's chains,
which the stitch takes far from the south pins (``u_link1`` skid registers
at -310.8 ps, ``u_dma_stage2`` at -80.5 ps). The 32 unconstrained endpoints
are the scan outputs that come from the partitions: since the partitions'
chains end on an AND gate with ``scan_en``, their timing views, written in
the functional mode, have no arc to ``scan_out``, so neither mode times
these ports.

The layout checks on t12 (``--only placement,macros,grid,routing,antenna``)
passed; ``antenna`` has nothing to judge on this kit:

::

    PASS  routing      6 of 6 items passed, 328 s
    figures: die_area_um2=2.168e+05 cell_area_um2=3566.7 wire_length_um=5.6832e+05

Not checked
-----------

``drc`` and ``lvs`` were not run, nor ``power`` and ``ir``, which need the
bump feed points in the sign-off configuration; the flow writes them to
``build/groningen_acl/final/power_sources.toml``. Partition and PLL timing
rests on their views, and the SRAM figures inside the partition on
typical-only views, so these figures are estimates. Flat timing across
both levels was not run.

Release 1.3: the top on the gated partition's views
----------------------------------------------------

Release 1.3 rebuilds the top with the views of the gated partition r18 and
runs release 1.2's ECO stage on it. t20 is that top and e4 the ECO on it,
which ships. The partition's views give a longer tree delay than r16's
(``max_clock_tree_path`` 329 to 360 ps at the slow corner against 291 to
322), so the tree builder reached the partition pins 36 ps earlier and the
whole top tree changed.

With the release's routing script the first top of this kind missed
functional setup by 8.3 ps at ``desc3_data[22]`` at sign-off: the two
shift-mode hold rounds on extracted wires, which had no setup margin, padded
the descriptor inputs to 0 ps of functional setup, and routing their
buffers took 8 to 13 ps more. Each hold round now keeps 20 ps of setup, and
a setup repair by sizing, with a margin of 8 ps, precedes the second round
(``route_eco.tcl``). A margin of 15 ps was tried first: it sped up
``desc0_data[39]``, whose window between functional setup at SS and
shift-mode hold at FF had no room for both margins, and that input ended
15.5 ps short of shift-mode hold in the final report. With 8 ps the repair
resized one cell.

.. list-table:: t20 and e4, the flow's final reports and sign-off (ps)
   :header-rows: 1

   * - Figure
     - t20 flow
     - t20 sign-off
     - e4 flow
     - e4 sign-off
   * - Setup, func, SS
     - +9.7
     - +14.4
     - +0.4
     - +15.0
   * - Hold, func, FF
     - +13.6
     - +13.4
     - +13.6
     - +13.4
   * - Hold, shift, FF
     - +11.6
     - +13.4
     - not reported
     - +13.4

The ECO costs the descriptor edge registers about 10 ps in the flow's
reading, through the loads that the ID's gates add to the decoders' select
nets (ECO record). Sign-off reads these paths 5 to 15 ps better than the
flow, whose extraction serves both corners at once.

A second attempt, t21 with its ECO e5, delayed the top's own branch of the
core tree by one BUFx4 after the tree was built, to bring the top's link
registers to the partitions' registers. The flow reckons the partitions'
registers as their clk pin plus the view's ``max_clock_tree_path``, which is
the latest register, not the mean; flat timing showed that the top's
registers already stood about 28 ps after the partitions' mean in e4 and 48
ps after it in e5. e5 failed flat timing (setup -8.5 ps on the die's result
outputs, shift-mode hold -6.2 ps at ``res3_ready``) and moved the res_data
budget only from -17.6 to -8.0 ps, so the delay was taken out again.

The top's final netlist of t20 could not be proved equal to its RTL by
the equivalence checker alone (exit 2, no answer, after 554 and 707 s), while the databases
before the repair on extracted wires proved in 2 to 108 s; ``make
equiv-groningen_acl`` now proves the final netlist with hints from the
proof of the routed database before that repair (tools notes, section
Equivalence). The shipped top's final netlist proves without hints.

Release 1.3, r19's views: t22 and e6
------------------------------------

t22 is the top rebuilt by its scripts with the views of r19, whose output
port buffers are ``BUFx4`` cells kept from sizing (run record of the
partition's routing, section "Release 1.3: strong output port buffers"),
and e6 is release 1.2's ECO stage on t22, which ships. The top's RTL,
scripts and floorplan are those of t20. The patch has 778 gates (201
reused) and one inverter, and the stage's repair added 29 buffers; 57
start cells were swept, and the frozen table's exceptions were copied from
the stage (ECO notes).

.. list-table:: t20/e4 and t22/e6 (ps)
   :header-rows: 1

   * - Figure
     - e4
     - t22 flow
     - e6 flow
     - e6 sign-off
   * - Setup, func, SS
     - +15.0
     - +16.5
     - +12.6
     - +14.2
   * - Hold, func, FF
     - +13.4
     - +14.9
     - +14.9
     - +14.5
   * - Hold, shift, FF
     - +13.4
     - +9.9
     - +10.0
     - +12.5
   * - Flat setup across both levels, SS
     - +3.2 (with r18)
     -
     -
     - +14.2 (with r19)
   * - Flat hold across both levels
     - +12.1 (with r18)
     -
     -
     - +12.3 (with r19)
   * - Top's share of ``res_data`` (budget 428)
     - 445.6 (with r18)
     -
     -
     - 392.7 (with r19)

On e4 with r18 the die's result outputs set flat setup at +3.2 ps. With
r19's buffers flat setup equals the top's own worst path (+14.2 ps), and
the least setup slack of a path across the boundary is 55.5 ps (into
``u_link3``'s result spine). The flat and budget figures come from ``make
check-flat check-budgets`` on the release clone of commit ced34d7, on e6's
and r19's sign-off parasitics.

The top's proofs now take the stages of the top's synthesis as hints
(tools notes, section Equivalence): the final netlists of t22 and e6 passed
in 5 and 100 s, where the final netlist of t20 had given no answer in CI
without hints and, in two CI runs, with the hints of the routed database
before the repair.

Release 1.4: the top from the repaired RTL (t23 to t26, e7 and e8)
-------------------------------------------------------------------

The repaired RTL gives each link's configuration decoder a 16-entry response
queue (1,408 more registers over the four links) and clears each link's port
gate with the PLL's lock as well as with ``core_rst_n``. The top was laid out
again by its scripts with r20's views, and release 1.2's ECO stage ran on
it. Four tops were needed, each to mend what the one before showed:

* t23 routed at +20.6 ps of setup and +14.5 ps of hold (func, the flow's
  final report), but the ECO on it, e7, read -68.8 ps at the link 3 edge
  registers: the patch's gates loaded the decoders' opcode decode with
  40 um of new wire, and the stage's repair holds every start cell. The stage
  now puts those loads behind a buffer beside each net's driver (five nets),
  and e7 ended at +17.4 ps.
* Sign-off with ``--only`` then failed e7 on three counts: the 1,000 ps bound
  on ref_clk to core_clk broke the locked limit on ``set_max_delay`` (at most
  0.7 ns); ``core_rst_n`` had no port buffer, since its only load was now one
  gate; and scan chain 36, timed on ``dma_clk``, began with a core register,
  because the stitch split the chains by flop count and core_clk had gained
  a fifth. t24 has the 700 ps bound, the reset ports in the top's own input
  buffering, and ``SCAN_DOMAIN_CHAINS`` (4, 3 and 1 chains).
* t24's repair on extracted wires ended at -197.9 ps. Synthesis had merged
  the four port gates' clear with the core reset synchronizer's into one
  ``OA21`` between the PLL and the north pins, so ``core_rst_n`` reached the
  link outputs at 577 ps against 380 ps. t25 joins the reset and the lock in
  a kit ``AND2`` beside each port gate (``reset_join``).
* t25 still read -207.8 ps, now from the lock through each port gate's test
  bypass to the link outputs, a path that the flow times because it leaves
  ``test_mode`` free and that exists in neither mode. t26's flow SDC has a
  false path through the bypass's ``B1`` pin.

::

   t24  route_eco.txt  worst slack max -197.9   (desc1_ready, path delay group)
   t25  desc0_ready: u_pll/lock 341.7 ... u_link0.u_port_gate.u_bypass/Y 526.5 ... 588.2, required 380.0, slack -208.2
   t26  func_slack.txt worst slack max 13.8   worst slack min 14.5
   e8   func_slack.txt worst slack max 11.6   worst slack min 14.5   shift: worst slack min 0.1

.. list-table:: e6 (release 1.3) and e8, sign-off with --only (``runs/signoff.csv``) and the flow's final reports
   :header-rows: 1

   * - Figure
     - e6
     - e8
   * - Setup, SS (ps)
     - +14.2
     - +19.1
   * - Hold, both modes and corners (ps)
     - +12.5 (shift, FF)
     - +6.5 (shift, FF)
   * - Cells (final report, taps, ties and fill aside)
     - 29,772
     - 33,185 (33,197 placed in sign-off)
   * - Registers at the top
     - 4,662
     - 5,722
   * - Hold buffers
     - 7,315
     - 7,631
   * - ECO cells added (goal)
     - 808 (843)
     - 954 patch gates, 0 inverters, and the stage's buffers (1,018)
   * - Port gates' lock paths, SS, arrival from the reference edge (bound 700 ps)
     -
     - 524.0 to 579.7 ps

Shift-mode hold at the link inputs is the thinnest margin, as it was on
t19: the flow's final report gives +0.1 ps on e8, sign-off +6.5 ps.
