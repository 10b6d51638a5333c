acl_port sign-off
=================

This run (r15) mends the port skew that failed sign-off's ``clocks`` check
on r14, rebuilds the partition from the clock tree onwards with ``make
port-final port-abstract``, and runs the whole sign-off on the result with
``signoff run signoff/acl_port.toml``. The netlist, floorplan and placement
are r14's. The stages from the clock tree to the views take 4 minutes.
Built a second time from the same scripts, the partition gave the same DEF,
netlist and views byte for byte (the GDS differs only in the time in its
header). Its views leave ``scan_en`` free, as the abstract rule now asks.

Port skew on r14
----------------

On r14 every other timing check passed, and ``clocks`` failed on one
register:

::

    fail port_skew/func/SS/core_clk: 0.039491 ns (at most 0.0357), u_ingress.input_data[97]$_DFF_P_/CLK at 0.3067, mean 0.2672; 1 of 179 port registers over

The port budgets count from the mean clock arrival at the registers, so
every register on a link port must be clocked within 5% of the period
(35.7 ps) of that mean. The 128 ``input_data`` registers were 27 to 40 ps
late. Their clock path, late at the slow corner on the extracted tree:

::

    clkbuf_4_7__f_clk/Y (BUFx16f)          182.0
    clkbuf_leaf_10_clk/Y (BUFx16f)         217.9
    u_ingress.u_input_gate.u_icg/GCLK      245.2   ICGx1, 1.0 fF load
    clkbuf_0_u_ingress__0101_/Y (BUFx8)    278.1
    clkbuf_leaf_0_u_ingress__0101_/Y       319.6
    u_ingress.input_data[97]/CLK           328.7

The gate is not the slow part. It drives only the first buffer of its own
tree (1.0 fF, 27 ps), and a larger gate gains little: ICGx2 and ICGx3 in
RVT gave 2.6 and 1.1 ps on the same layout, so the flow's list of cells it
never uses still holds the clock gates. The tree builder hangs the
gate at the level of a leaf and builds the gated tree below it, so the
gated registers come after a leaf, the gate and two more buffers, while a
free register comes right after a leaf.

The post-CTS hook now finds the registers on the link ports by query
(the fan-out of the link inputs and the fan-in of the link outputs, scan
ports aside), groups them by the clock gate above them, and moves each
gate's clock input up the register tree while that brings the mean arrival
of its port registers nearer the mean of all registers. This is the step
that already clocks the SRAMs ahead of their registers, now written once
for both. The hook reports each gate it looked at:

::

    Clock gate, port registers, their mean offset from all registers before and after (ps), net feeding the gate
    u_ingress.u_input_gate.u_icg              128   22.7    6.5  clknet_4_7__f_clk
    u_egress.u_pin_gate.u_icg                  32    9.8    9.8  unchanged

The input gate now hangs one level higher, on ``clknet_4_7__f_clk``. The
result gate stays where it was, since a step up would have put its
registers further from the mean, on the early side. The gain on the routed tree is 20 ps, not the 36 ps
of the skipped buffer, because the gate stands near its old driver and the
new net reaches it over a longer wire (49 ps from ``clkbuf_4_7__f_clk`` to
the gate's output, against 27 ps in the gate before).

Before and after
----------------

Register offsets are midway between early and late at the slow corner,
from the mean of all registers. Timing and skew are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - ``input_data`` offset (ps)
     - +26.8 to +39.9
     - +11.4 to +20.5
   * - ``res_data`` offset (ps)
     - +15.7 to +20.8
     - +14.3 to +19.6
   * - ``desc_ready``, latest ungated port register (ps)
     - +28.3
     - +26.5
   * - Port skew (ps, limit 35.7)
     - 39.5
     - 28.0
   * - Clock skew (ps)
     - 59
     - 51
   * - Mean clock arrival, slow corner (ps)
     - 267.2
     - 267.4
   * - Setup slack, slow corner (ps)
     - +4.2
     - +5.4
   * - Hold slack, fast corner (ps)
     - +12.7
     - +13.2
   * - Hold buffers (SRAM inputs, input ports, other)
     - 3,668 (53, 606, 3,009)
     - 3,478 (46, 478, 2,954)
   * - Cells, area
     - 34,358, 5,266 um2
     - 34,109, 5,245 um2
   * - Router violations
     - 0
     - 0

The worst setup path is now the input port path into ``input_data``,
whose register is clocked earlier than before. On ``input_data[98]`` it
runs through two hold buffers and a port buffer that repair turned into a
delay cell, and keeps 103 ps of hold slack at the slow corner and 44 ps at
the fast corner, so removing that surplus is the next source of setup
margin.

Whole sign-off
--------------

The whole run took 11.5 minutes with ``-j 8``. Its lines, condensed to
one a group or a few groups, with figures from its report:

::

    PASS  placement    4 of 4 items passed      utilisation 60.9%, 35,293 placed cells
    PASS  size, structure, design, equiv, rtl, coverage, crossings, bench, gatesim
    PASS  slack        36 of 36 items passed    setup +5.4 ps (SS), hold +13.2 ps (FF)
    PASS  clocks       10 of 10 items passed    port skew 28.0 ps, clock skew 51 ps, clock slew 32.6 ps
    PASS  electrical, corners, parasitics, exceptions, constrained, sdc
    PASS  routing      5 of 5 items passed      0 router violations, 397,649 um of wire
    PASS  grid, macros, lock
    PASS  power        3 of 3 items passed      330 mW, 311 mW of it in the SRAMs
    PASS  ir           2 of 2 items passed      VDD 0.65% (4.55 mV), VSS 0.62% (at most 1%)
    PASS  drc          3 of 3 items passed      0 violations, 39,858 stock markers in 10 rules
    PASS  lvs          7 of 7 items passed      0 opens of 38,307 nets, 0 shorts, 0 of 185 ports unlabelled
    PASS  mutants      2 of 2 items passed      29 of 30 caught (96.7%), control 18 of 20 (90%)
    N/A   frozen, antenna, rebuilt, levels, goals, faults
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for acl_port: run once with --record, and commit it
    SIGNOFF FAIL acl_port (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check of the design passed. The one failure is ``record``, which
holds a run's main figures to within 2% of the project's table of recorded
sign-off figures. That table does not exist yet, so nothing could be
compared. It is written by a whole run with ``--record`` and then
committed, and it should be recorded from the committed flow, so this run
did not write it. That run is the next step, and with it the partition
should give SIGNOFF PASS.

``drc`` judged no marker. The deck ran on 83 of the die's 414 windows
(a fifth, as for every die of over 36 windows), and its 39,858 markers all
lie in rules that stock ASAP7 blocks break too (V4.M5.AUX.2 19,151,
V2.M3.AUX.2 8,030, M1.S.2 4,345, LIG.S.4-5 4,250, M4.S.5 2,510,
LIG.LISD.S.7 1,160, V0.S.1 320, M4.S.3 37, GATE.S.1 33, M4.S.4 22), so
there is no class of error beyond a stock block's. ``lvs`` traced the GDS's metal and vias to every pin, with
the SRAMs as black boxes at their LEF pins, since the kit has no LVS deck.

The mutation run left three survivors, noted and not failing: a stuck
epoch bit in one bank's merge (17), and two bank issue conditions (98,
103). They point at tests that the bench could add.

Not run
-------

The top was not rebuilt on the new abstract, so flat timing across both
levels rests on r14's partition until it is. The SRAM figures rest on
typical-only views and are estimates, as are the power and IR figures that
use the plan's SRAM powers.
