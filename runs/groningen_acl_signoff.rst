groningen_acl sign-off
======================

These runs took the top through its whole sign-off on the routed partition
of r15. Run t13 rebuilt the top on the partition's new views, which leave
``scan_en`` free, and with the scan data untimed for setup in functional
mode; t14 added buffers on the data inputs that port buffering had left
bare. Each rebuild from synthesis to GDS takes about 5 minutes on 8
threads. The commands were ``make top-layout`` and ``signoff run
signoff/groningen_acl.toml``.

t13
---

The two levels' setup budgets on a partition scan chain add to more than a
period (320 ps at the top, 428 ps at the partition), so t12 had failed
setup in functional mode by 528 ps on ``scan_in`` paths. With scan_en at 0
the scan inputs reach only ignored SI pins and the outputs are held low, so
functional mode now times hold alone on them. Slack then passed in both
modes at every corner. The run was stopped after these results:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 28 ports meet logic with no buffer or pad between: desc2_data[0], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 48 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=workload,seed=1 ... does not pass on the RTL as Yosys reads it
    FAIL  ir           1 of 3 items passed
            fail drop/VDD: 14.733 % (at most 2), 103 mV at u_port2 (88.62, 115.695)
            fail drop/VSS: 12.835 % (at most 2), 89.8 mV at u_port1 (378.132, 348.975)

Port buffering had skipped 28 link inputs whose net meets two pins of one
cell; a hook after global placement now buffers every data input that is
still bare. The crossings are the three reset ports and the PLL's lock
(each into a two-flop reset synchronizer) and the scan data into the
partitions, now listed with their reasons. The mutant baseline failed on
port 0 alone, with all its results zero, while the same check passed in two
CI runs: read without its delays, the kit's latch-based clock gate races the
flops that it clocks, so the ``clock_gate`` wrapper is now simulated as
written.

t14
---

.. list-table:: Whole sign-off of t14
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, both modes, SS, TT and FF
   * - electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - placement, grid, macros, routing
     - pass, no router violation
   * - power
     - pass
   * - lvs
     - pass
   * - equiv, rtl, structure, size, gatesim
     - pass
   * - design, bench, coverage, mutants
     - pass
   * - crossings, levels, goals, rebuilt
     - pass
   * - ir
     - open: VDD 14.7%, VSS 12.8% against 2.0%; VDD_PLL passes
   * - drc
     - fail: rule M9.W.5, 153 markers

::

    OPEN  ir           1 of 3 items passed, 715 s
            fail drop/VDD: 14.733 % (at most 2), 103 mV at u_port2 (88.62, 115.695)
            fail drop/VSS: 12.835 % (at most 2), 89.8 mV at u_port1 (378.132, 348.975)
    FAIL  drc          3 of 4 items passed, 2305 s
            fail rule/M9.W.5: 153 of 'Max. width of M9 : 2000nm' at (283.31, 452.36) ... stock blocks have none
            note: 226245 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: synth_cells=13523 die_area_um2=2.168e+05 power_mw=1341.6 setup_slack_ns=0.036012 hold_slack_ns=0.007331
    SIGNOFF FAIL groningen_acl (not signed off): 28 passed; failed: drc; open: ir

The whole run took 38 minutes, most of it DRC on 442 of the die's 2,209
windows. Setup holds by 36 ps and hold by 7.3 ps at the top. The DRC
markers of rule M9.W.5 sit on the bump pads: each is a 16 um square on M9,
and the deck allows M9 no wider than 2 um. The pads must be drawn as 2 um
strips with gaps; that rebuild and its DRC run are the next step, and the
rule stands in ``signoff/pending`` until then.

The static drop is the same as on t13. The whole design draws 1.34 W, of
which each partition takes 330 mW, and the voltage report shows each
partition's current entering the top grid at a single node, 103 mV below
the supply. The partition's own run, fed over its 195 M5 straps, reads
0.65%. Whether the top's grid or the way the analysis feeds a hardened block
causes the drop has not been settled; no fix has been tried yet.

Not run: a DRC of the other 1,767 windows.

t15 and t16
-----------

Run t15 rebuilt the top's upper grid. The deck allows no M8 or M9 shape
wider than 2 um, so each 16 um bump now lands on five 2 um M9 strips 3.5 um
apart that run the height of the die; M8 is covered with 2 um straps 1 um
apart, and the M6 and M7 straps stand on a 5.4 um pitch in place of 10.8.
The power sources are three points on each strip under a bump. Whole
sign-off of t15 (``make signoff-groningen_acl``, 97 minutes with the CI run
beside it):

::

    FAIL  slack        38 of 39 items passed
            fail hold/shift/FF: -0.00146 ns (at least 0), res3_ready to u_link3.u_result_edge.read_slot$_DFF_P_/D
    OPEN  ir           1 of 3 items passed
            fail drop/VDD: 3.9404 % (at most 2), 27.6 mV at u_port0 (88.62, 348.975)
            fail drop/VSS: 4.2279 % (at most 2), 29.6 mV at u_port1 (378.132, 348.975)
    FAIL  drc          3 of 4 items passed, 4531 s
            fail pending/rule/M9.W.5: nothing fails under the pending row groningen_acl:drc:rule/M9.W.5: remove the row
            note: the deck ran on 442 of the die's 2209 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    figures: power_mw=1341.9 setup_slack_ns=0.050852 hold_slack_ns=-0.00146

The M9 width markers are gone and DRC has no judged class left. The drop
fell from 14.7% to 3.9% on VDD and from 12.8% to 4.2% on VSS. Its worst
nodes lie on the partitions' middle row: the analysis draws each
partition's current at the middle and the ends of its full-height M5
supply pins, where the partition hands it to the top at every M6 crossing.
That part stands in ``signoff/pending`` as a row of the analysis, with
``make check-top-ir`` standing in for the top's share.

The shift-mode hold miss was on a link input that the flow's repair had
left 5.0 ps over its margin, read with one extraction for both corners;
sign-off extracts each corner in a session of its own and read it 6.5 ps
worse. Run t16 raises the shift-mode hold margin of the repair on routed
wires from 5 to 12 ps and changes nothing else.

The whole run's mutants check stopped with an error: the synthesizer's
reader crashed (signal 11) under the shell's own HOME, and passed with an
empty HOME. Run again alone with an empty HOME
(``signoff run --only mutants``), the check's own baseline then failed on
port 0, all results zero, the clock gate race described under t13. The
CI's bench step, which runs the same check at this level with lock,
design, bench and coverage, passed it on the same RTL (27 of 30 and 19 of
20 caught). This flakiness of the mutants baseline is listed and not
solved.

t16 was checked with ``signoff run --only
placement,routing,parasitics,slack,electrical,lvs,grid,macros --record``
and ``--only power,ir``:

::

    PASS  slack        39 of 39 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    figures: cell_area_um2=3647.3 wire_length_um=5.6334e+05 setup_slack_ns=0.028882 hold_slack_ns=0.004312
    OPEN  ir           1 of 3 items passed
            fail drop/VDD: 3.9404 % (at most 2), 27.6 mV at u_port0 (88.62, 348.975)
            fail drop/VSS: 4.228 % (at most 2), 29.6 mV at u_port1 (378.132, 348.975)
    figures: power_mw=1342.1

The project's own checks on t16 with the partition's run r15 (rebuilt from
the same scripts and signed off again: SIGNOFF PASS, with r15's slack,
power and area figures):

::

    check-flat: PASS, setup WNS 21.2 ps, hold WNS 3.6 ps over 4 sessions
    check-clocks: PASS, insertion at most 485.9 ps (limit 650), skew across partitions at most 57.8 ps (limit 120) at 3 corners
    check-budgets: PASS, every timed port group within its budget, least margin 34.3 ps at func:FF u_port0/res_data[24]
    check-slvt: PASS, SLVT 9.2% of all 164693 cells (limit 32%)
    check-top-ir: VDD: 1.629% (top) + 0.650% (u_port?) = 2.279% (limit 3%)
    check-top-ir: VSS: 3.301% (23.1 mV) at hold13491 (211.3290, 464.1300), over 211565 pins (top share 2%)
    check-top-ir: VSS: 3.301% (top) + 0.617% (u_port?) = 3.918% (limit 3%)

The skew check now judges registers only; the SRAM clock pins, early on
purpose for their hold, are reported apart. Flat skew between registers of
different partitions is at most 57.8 ps, within 120.

VDD passes in the own check; VSS does not: its worst node is a hold buffer
at the die's north edge in the spine, so the VSS feed of the spine's top
rows is open as well as the analysis' feed of the partitions. The own
check's figures on the floorplan, with the partitions alone drawing
current, were 1.24% and 1.33%.

Not run on t16: DRC (t15's passed; t16 adds hold buffers only on M1 to
M7), and the bench, equivalence, gate-level and scan checks, which the CI
runs on every commit.

t17
---

The drop map of ``make check-top-ir`` on t16 (rebuilt unchanged at the
start of this run, 3.15% on VSS with the bump rows aligned alone) put the
worst node of both rails in the top row of cells, under the north link
pins: 22.1 mV on VSS and 11.4 mV on VDD along x = 100 to 365 um, against
2 mV one row lower. The link pins stand on M5, 0.48 um into the core, and
the grid builder leaves out the M2 to M5 vias of the two outer rails beside
them (47 via stacks on the rail at y = 464.13 um, against 87 on the rails
below; the south edge lost them the same way). Run t17 keeps the two rows
at each link edge free of cells (placement blockages, rows cut), and lets
the VSS bumps share the VDD rows, so that each rail has twelve rows of
bumps, 12 um from the core's edges (VSS had eleven, 32 um from them).
``make top-layout`` took 7 minutes on 8 threads.

Whole sign-off of t17 (``signoff run signoff/groningen_acl.toml -j 8
--record``, 86 minutes, most of it DRC), with the partition of r15 (rebuilt
from the same files at the start of this run and signed off again: SIGNOFF
PASS, with r15's figures):

::

    PASS  slack        39 of 39 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    ERROR mutants      1 of 2 items passed, 993 s
            error run: with no mutant on, run test=workload,seed=1 of groningen_acl_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (20 errors), after: ... ERROR: port 2 word 0 ...: result 00000000
    OPEN  ir           1 of 3 items passed, 1940 s
            fail drop/VDD: 3.9404 % (at most 2), 27.6 mV at u_port0 (88.62, 348.975)
            fail drop/VSS: 4.0564 % (at most 2), 28.4 mV at u_port1 (378.132, 348.975)
    PASS  drc          3 of 3 items passed, 5132 s
            note: the deck ran on 442 of the die's 2209 windows; --seed draws others
    figures: ... cell_area_um2=3657.3 wire_length_um=5.783e+05 power_mw=1342 setup_slack_ns=0.036797 hold_slack_ns=0.008036
    SIGNOFF FAIL groningen_acl (not signed off): 28 passed; failed: mutants; open: ir

The PLL rail reads 0.013%. Sign-off's drop is unchanged on VDD and fell
from 4.23% to 4.06% on VSS: its worst nodes stay on the partitions' middle
row, where the analysis draws each partition's current. Both rows are now
listed as rows of the tool in ``signoff/pending``, with the own check
standing in.

The mutant check's baseline failed because the synthesizer's reader,
inside the check, had read the top into 21,476 cells and 10 memories
instead of 24,664 and 12 (``mutants/rtl.json`` of the run): port 2's
result path was missing. The same script, run 20 times by hand on the same
files, gave the short netlist once. ``signoff run --only mutants`` on the
same files then passed:

::

    PASS  mutants      3 of 3 items passed, 466 s
            all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
            control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The project's own checks on t17 with r15 (flat timing on sign-off's
netlists and per-corner parasitics):

::

    check-flat: PASS, setup WNS 21.2 ps, hold WNS 1.3 ps over 4 sessions
    check-clocks: PASS, insertion at most 460.5 ps (limit 650), skew across partitions at most 57.9 ps (limit 120) at 3 corners
    check-budgets: PASS, every timed port group within its budget, least margin 18.9 ps at func:SS u_port1/desc_ready
    check-slvt: PASS, SLVT 8.7% of all 164778 cells (limit 32%)
    check-utilization: PASS, reported 60.0% placed against the 62% start target
    check-top-ir: VDD: 1.236% (8.6 mV) at u_port0 (88.6200, 348.9750), over 209882 pins (top share 2%)
    check-top-ir: VDD: 1.236% (top) + 0.650% (u_port?) = 1.885% (limit 3%)
    check-top-ir: VSS: 1.273% (8.9 mV) at u_port1 (378.1320, 348.9750), over 209883 pins (top share 2%)
    check-top-ir: VSS: 1.273% (top) + 0.617% (u_port?) = 1.890% (limit 3%)

The own drop check now passes both rails; its next worst nodes are the
partitions' middle rows and the columns at the die's east (VSS) and west
(VDD) edges, 43 um from the nearest bump of their rail (6.4 mV). Flat hold
is at least 1.3 ps (shift mode, SS), less than on t16 (3.6 ps) and still
met; the shift hold repair's 12 ps margin is on the top's own paths.

To see whether the two analyses read different layouts, the own check's
analysis was also run by hand on a database read from the final DEF and the
LEFs, as sign-off reads them (VDD only): 1.106% (7.7 mV) at u_port0 (88.62,
348.975), the same node that sign-off reports at 27.6 mV. Both give the
partitions the same 329.7 mW and the same 1,950 feed points, and their
layer resistances are equal; the difference lies in how the analysis that
sign-off runs, an older build, joins a hardened block's current to the
grid. This run is not part of the repository's checks.

Not run on t17: ``make check-ir`` (it adds sign-off's two figures, which
fail as listed), a DRC of the other 1,767 windows.

t17: where sign-off's top drop lies, and a second M7 strap
-----------------------------------------------------------

Sign-off's static drop at the top stayed at 3.94% (VDD) and 4.06% (VSS) on
t17 when run again with signoff 1.6d (``--only ir``). Its own node and
segment files of that run (``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``
and the same for VSS) show where the partitions' current enters the top
grid. The analysis gives each of a partition's 65 supply pins three nodes,
at its ends and at its middle (y = 348.975 for the north partitions), and
joins each node to the nearest M6 crossings through the pin's own 0.12 um
M5:

::

    M5,88.5910,347.9030,M5,88.6200,348.9750,3.585e-03     (pin middle to the crossing 1.07 um south)
    M5,88.5910,353.3030,M5,88.6200,348.9750,1.122e-03     (pin middle to the crossing 4.33 um north)
    M5,88.6200,237.6120,M5,88.6200,348.9750,5.765e-09     (along the pin itself)
    u_port0,VDD,M1,88.6200,348.9750,0.672417              (the worst node, 27.6 mV)

.. list-table:: Current of u_port0 entering the top grid (VDD, t17)
   :header-rows: 1

   * - Pin nodes
     - Segments
     - Current
   * - south ends, y = 237.612
     - 65
     - 127.9 mA (27.2%)
   * - middles, y = 348.975
     - 130
     - 257.3 mA (54.6%)
   * - north ends, y = 460.338
     - 65
     - 85.8 mA (18.2%)

``scripts/analysis/ir_path.py`` takes these files, the layer and cut
resistances of the analysis script (``ir/VDD.tcl``), the strap widths and
the via arrays of the DEF, and finds the path of least drop from the worst
node to the supply points, which is the path the current takes. Wire
segments are exact; the analysis splits each via array into several
segments, and the script gives each an even share of the array's cuts, so
the via figures are estimates. The path's sum comes to 27.1 mV of the 27.6
reported (VDD) and 26.7 of 28.4 (VSS).

.. list-table:: Drop along the worst node's path, t17 and t17 with the second M7 strap
   :header-rows: 1

   * - Stage
     - VDD t17 (mV)
     - VDD after (mV)
     - VSS t17 (mV)
     - VSS after (mV)
   * - pin middle to the nearest crossing, on the partition's M5 pin
     - 18.9
     - 18.5
     - 15.8
     - 16.8
   * - M5 of the top, V5
     - 1.3
     - 1.3
     - 0.8
     - 0.9
   * - M6, V6
     - 0.4
     - 0.2
     - 2.9
     - 1.3
   * - M7
     - 4.9
     - 1.8
     - 6.5
     - 1.0
   * - V7, M8, V8, M9 up to the bump
     - 1.6
     - 3.1
     - 0.6
     - 4.0
   * - path sum
     - 27.1
     - 24.9
     - 26.7
     - 24.0

About 70% of the drop lies in the first segment, which is not metal of the
top grid: it is the partition's own M5 pin between the node where the
analysis draws over half of the pin's current and the nearest M6 crossing.
In the layout, the partition's own grid draws that current along the whole
pin, through its M4 crossings, so no pin carries it alone. Without the
grid's part at all, that segment still reads 18.5 mV (2.6%), above the
top's 2% share, so no top grid that leaves the crossings where they are can
bring this analysis under 2%. Moving an M6 strap onto the partitions'
middle row would do it, but would shape the grid around the analysis' feed
points, and was not done.

The grid's own part was largest in the M7 straps, so the next attempt
doubled them over the partitions (two straps a net, 1.35 um apart, with V6
and V7 cuts to every crossing), which lowers the drop over the whole of each
partition in both analyses. It was laid on the t17 netlist in a scratch
build, and ``signoff run --only ir`` and ``make check-top-ir`` were run on it
with t17's powers:

.. list-table::
   :header-rows: 1

   * - Analysis
     - t17, VDD
     - t17, VSS
     - second M7 strap, VDD
     - second M7 strap, VSS
   * - sign-off (top share, limit 2%)
     - 3.94%
     - 4.06%
     - 3.63%
     - 3.65%
   * - ``make check-top-ir`` (top share)
     - 1.236%
     - 1.273%
     - 1.173%
     - 1.226%
   * - ``make check-top-ir`` (both levels, limit 3%)
     - 1.885%
     - 1.890%
     - 1.823%
     - 1.843%

The grid change is kept (``flow/groningen_acl/pdn.tcl``). The rows of
``signoff/pending`` stay, with these figures, the split and the own check
standing in. A first run of this check on the scratch build read 0.57%,
because the scratch build had no partition sign-off report: the analysis
then gave the partitions no power, with no note. That run is void.

The mutant check's short read
-----------------------------

The mutant check's baseline failed on t17 because Yosys, inside the check,
now and then read the top into a smaller netlist. The check's own script
(``mutants/read_slang.ys`` of a sign-off run) was run by hand on the same
files, with a ``stat`` added:

.. list-table::
   :header-rows: 1

   * - Reads
     - Full (24,664 cells, 12 memories)
     - Short (21,476 cells, 10 memories)
     - Crashed or hung
   * - 100, default threads
     - 93
     - 1
     - 6 (three aborts, two segmentation faults, one hang)
   * - 100, ``YOSYS_MAX_THREADS=1``
     - 100, all with the same ``stat`` and the same netlist
     - 0
     - 0

The short netlist lacks one ``$memwr_v2`` cell, the write port of ``entry``
in the die-edge result station of one link (``result_station.sv`` lines
51 to 55, instance ``u_link<n>.u_result_edge``), and then every cell whose
only load was that port: the link's decoder response queue and spine result
station, and in that port's partition the egress, selection, tracker, all 16
banks and their 32 macros, and 780 cells of the crossbar (3,188 cells in all).
The port that is lost varies from read to read (port 2 on t17, ports 0, 1
and 2 by hand). The reader's output before the first ``opt_clean`` pass was
byte-identical in every read; ``opt_clean`` alone, run on that output, lost
write ports in 17 of 500 runs on several threads and in none of 300 on one,
and every crash and the hang were in that pass. No RTL construct that a
reader could resolve in more than one way was found there: no net has
several drivers, no name is reused across generate blocks, nothing is used
before its declaration, there are no implicit nets, port width mismatches or
functions with static state, and Verilator's lint (``-Wall``) and the
reader's own warnings say nothing about these files.

So the fault lies in the reader's pass on several threads, not in the RTL.
The sign-off rules export ``YOSYS_MAX_THREADS=1``, which sign-off passes on
to its Yosys (seen in the environment of its processes), and CI still runs
a step once more when it fails on a crash or a short read alone. No pending
row is listed, because nothing fails under it with one thread.

t19: the fourth attempt at the top's drop, at the partitions' supply pins
-------------------------------------------------------------------------

The split of t17's worst path (above) put 18.5 mV of sign-off's 25.4 mV on
the partition's own 0.12 um M5 pin, between the node where the analysis
draws over half of the pin's current and the nearest M6 crossing, 1.07 um
south of it (4.33 um north on the other side). The three earlier attempts
changed the top grid above that segment. This one shortens the segment
itself, over the whole of every partition.

Derivation. In sign-off's analysis M5 has 0.463 ohm a square, so a 0.12 um
pin has 3.86 ohm/um. The segment's drop scales with the pin's resistance
per micron and with the equivalent length to the crossings on both sides,
a*b/(a+b): 0.86 um at t17's phase and at most P/4 for a crossing pitch P a
net, 1.35 um at the core's 5.4 um. The top grid's own part was about 7 mV
(6.4 VDD, 7.2 VSS on t17 with the second M7 strap), so within the 14 mV of
the 2% share the pin segment must stay under about 5 mV, a factor of four
below t17. Two levers give that:

* A: wider partition pins. The deck allows M5 widths of 0.024 + 0.096 k um
  up to 0.48 um (M5.W.2 and M5.W.3), so 0.216, 0.312 or 0.408 um. 0.408 um
  (3.4 times less resistance) failed the partition's global route
  (GRT-0116, 5,488 tracks over, M3 taking what M5 lost); 0.312 um (2.6
  times) routed. 2.6 times alone leaves about 7 mV on the segment, so A
  alone was expected near 1.95%.
* B: a finer M6 mesh over the partitions at the top. 0.288 um straps on a
  1.35 um pitch a net put a crossing within 0.675 um of every point of
  every pin, whatever its phase: the equivalent length falls to at most
  0.34 um, four times below the core's worst phase, on the release
  partition as it is. The top's wires used 1.5% of M6 over the die on t18,
  so the 43% that the straps take over the partitions costs no route.

Each candidate was laid on a scratch build from the release layouts (r16,
t18), with the partition's own whole sign-off report in place. Two runs of
``signoff run --only ir`` on the scratch tops of A and of A and B first read
0.55% and 0.58% on VDD: the partition's report there came from a run with
``--only power,ir``, and the analysis then gave each partition no power
(``u_port0`` at 0.0 W in ``ir/VDD.tcl``), with no note. Those runs are void;
both were run again with the partition's whole run of r17, which gave each
partition its 329.8 mW.

.. list-table:: The fourth attempt: both analyses, the partition's cost and the top's timing
   :header-rows: 1

   * - Figure
     - t18 with r16 (release 1.0)
     - A: r17, pins 0.312 um, top grid of t18
     - B: t19, r16, M6 every 1.35 um over the partitions
     - A and B
   * - sign-off, top, VDD / VSS (limit 2%)
     - 3.63% / 3.65%
     - 1.85% / 1.78%
     - 1.79% / 1.68%
     - 1.18% / 1.08%
   * - ``make check-top-ir``, top, VDD / VSS
     - 1.173% / 1.226%
     - not run
     - 0.898% / 0.917%
     - not run
   * - partition's own drop, VDD / VSS (limit 1%)
     - 0.65% / 0.62%
     - 0.49% / 0.47%
     - 0.65% / 0.62%
     - 0.49% / 0.47%
   * - drop along a pin between two crossings, VDD / VSS, worst pin, any phase
     - 0.51% / 0.62%
     - 0.24% / 0.27%
     - 0.066% / 0.083%
     - 0.031% / 0.036%
   * - partition global route: tracks over the adjusted capacity, tightest gcell
     - 2,083, 133%
     - 3,369, 137%
     - unchanged
     - as A
   * - partition, placed timing at global route (stage judge)
     - -29.0 ps
     - -262.8 ps (an SRAM write-data net, 1,572 ps slew before repair)
     - unchanged
     - as A
   * - partition detailed route
     - 3 min 50 s, 0 violations
     - 7 min 0 s, 0 violations
     - unchanged
     - as A
   * - partition sign-off, setup / hold
     - +5.4 / +13.2 ps
     - +7.1 / +12.1 ps (SIGNOFF PASS, 28 checks)
     - unchanged
     - as A
   * - top flow, functional setup / shift-mode hold, first hold round only
     - +23.5 / +11.9 ps
     - +9.4 / +9.7 ps
     - +18.1 / -7.0 ps
     - +1.5 / +2.1 ps (sign-off +3.9 / +0.7 ps)
   * - the same with the second hold round
     - not in that flow
     - not laid
     - +17.6 / +14.6 ps (sign-off +20.1 / +14.3 ps)
     - -0.0 / +14.5 ps

The drop along a pin is ``scripts/analysis/pin_drop.py`` on the partition's
own segment currents (its sign-off run's ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``): the current that each V4 cut draws from each M5
pin, with each pin solved as a resistive line held at the supply at every
crossing, for 54 phases of the crossing pitch. Neither the partition's run,
which holds its pins at the supply along their length, nor
``make check-top-ir``, which feeds them at the crossings, counts it. On
release 1.0 it was up to 4.35 mV (0.62%) on the VSS pin at x = 47.9 um,
where the current of an SRAM column enters a few V4 cuts: added to the
partition's own 0.62% it would have exceeded the partition's 1% share. With
B it is at most 0.58 mV (0.083%) at the layout's own phases, and 0.72% with
the partition's own drop.

A alone came in at 1.85% and 1.78%, as derived, within the share by less
than the 0.2% that t17's second M7 strap moved it. B was chosen: it brings
sign-off's analysis within the top's share on both rails with more margin, sums to 2.44% (VDD, 0.649% + 1.790%) and 2.30% (VSS) with the
partition against 3%, cuts the drop along the pins by a factor of 7.5, and leaves
the partition, its routing and its timing as signed off in release 1.0. A
costs the partition's routing (60% more tracks over capacity, detailed
route nearly twice as long) for an expected margin of a few hundredths of a
percent, and with both levers the top's input ports were left with no setup
margin (below).

The first scratch top of B missed shift-mode hold by 7.0 ps at FF
(``desc0_data[122]`` into ``u_link0``'s edge register) where the route ECO's
hold repair had reached +14.6 ps in its own two-mode timing: routing the
repair's buffers and the nets they split took the margin back. The same
multi-mode session read on the repaired database gives the final report's
-7.0 ps, so the loss lies in the routing, not in the way the modes are
timed. The ECO now repairs shift-mode hold a second time on the extracted
wires (``flow/groningen_acl/route_eco.tcl``): 12 ends, 257 buffers, and
functional setup keeps +17.6 ps in the flow. On the A and B top the same
round brought hold to +14.5 ps but took functional setup to 0.0 ps at the
``desc`` inputs, whose window between functional setup and shift hold was
only about 15 ps on that placement.

Sign-off on the scratch top of B with the second hold round (``--only
placement,routing,power,ir,parasitics,slack,electrical --record``, which
renewed the top's rows of ``runs/signoff.csv``):

::

    PASS  ir           3 of 3 items passed, 1615 s
            drop/VDD: 1.7896 % (at most 2), 12.5 mV at u_port0 (88.62, 348.975)
            drop/VSS: 1.6824 % (at most 2), 11.8 mV at u_port3 (378.132, 115.695)
            drop/VDD_PLL: 0.012857 % (at most 2)
            note: nothing fails under the pending row groningen_acl:ir:drop/VDD ...: remove the row if its fault is mended
    figures: cell_area_um2=3739.6 wire_length_um=5.8159e+05 power_mw=1342.6 setup_slack_ns=0.020112 hold_slack_ns=0.01433

The worst VDD node is the same middle node of ``u_port0`` that t17 and t18
reported, at half the drop. The three pending rows of the drop were removed.
The release run of this layout is ``runs/release_1.1.rst``.
