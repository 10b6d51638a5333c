PLL and memory views
====================

The PLL (``acl_pll``) comes from the analog team as a black box, so the
project writes its abstract, its timing views and its simulation model. The
three SRAM macros come with the kit, but the kit's simulation models are wrong
or missing, so the project writes those models too. This page tells you what
each view states and why.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``views/acl_pll.lef``
     - PLL abstract: outline, pins, obstructions
   * - ``views/acl_pll_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - PLL timing views at the kit's three corners
   * - ``views/sim/acl_pll.v``
     - PLL simulation model
   * - ``views/sim/fakeram_256x64.v``, ``fakeram7_128x64.v``, ``fakeregfile_64x64.v``
     - SRAM simulation models, with the kit's module and pin names

PLL abstract
------------

The PLL is a 40 x 50 um block (``CLASS BLOCK``, origin at its lower-left
corner). It blocks M1 to M7 over the whole box, so every signal pin sits on an
edge and is reached from outside the box along its own layer. The block has no
``SITE``, since it is not placed in rows, and no ``SYMMETRY``, so the tools
keep it in R0. Its pins face their routes only in that orientation.

Positions below are in um from the PLL's lower-left corner. Pin widths are the
layers' minimum widths (M5 0.024 um, M6 0.032 um), and each pin is 0.288 um
long.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Layer
     - Edge
     - Centre
   * - ``ref_clk``
     - in
     - M5
     - north
     - x = 14.988
   * - ``div[0]`` to ``div[11]``
     - in
     - M5
     - north
     - x = 18.396 to 21.564, 0.288 apart
   * - ``lock``
     - out
     - M5
     - north
     - x = 24.972
   * - ``clk_out``
     - out
     - M6
     - east
     - y = 24.976
   * - ``VDDA``
     - supply
     - M8
     - stripes
     - y = 7, 15, 23, 31, 39, 47
   * - ``VSS``
     - ground
     - M8
     - stripes
     - y = 3, 11, 19, 27, 35, 43

``ref_clk``, ``div`` and ``lock`` face north, because the reference and
divider ports are on the north edge and the divider register and lock
synchronizers of ``pll_if`` stand just north of the ring. M5 is reached from
those cells with few vias and leaves M6 and M7 to the buses that pass the
ring. ``ref_clk`` is placed
3.4 um from the nearest divider bit to keep the reference away from the
divider's switching.

``clk_out`` is at mid-height on the east edge, on M6. The root clock mux
stands in the east lane just outside the ring, level with the pin, so the
trunk runs the same length north and south to the two partition pairs. The
output is on a different edge from ``ref_clk``.

Every pin lies on a routing track of the kit's track plan (M5 at
0.012 + n x 0.048 um, M6 at 0.016 + n x 0.064 um). The pins stay on track when
the PLL's origin is placed on a multiple of 0.192 um in x and y.

The obstructions leave 0.096 um clear on each side of every north pin, over the
top 0.384 um of the box, and 0.128 um around ``clk_out`` on M6. With only one
track (0.048 um) clear, the router found no access point for the pins.

PLL rail
--------

``VDDA`` and ``VSS`` are twelve horizontal M8 stripes, 1.6 um wide on a 4 um
pitch, that alternate and run from x = 0.5 to 39.5. M8 leaves M9 to the top,
which then reaches the stripes through V8 wherever its net matches. Pins on M9
would bar every top strap from the box.

The rail ``VDD_PLL`` comes from two bumps over the PLL. Place their centres
at (20, 10) and (20, 40) in PLL coordinates, 30 um apart. Each 16 um pad on
M9 then covers two ``VDDA`` stripes over their middle 16 um. ``VSS`` joins the
core ground through M9 straps that cross the PLL outside the pads' column
(x below 12 or above 28). The core's M8 straps must stop at the ring, because
the PLL's own stripes occupy M8 over the box. The PLL draws 4 mA, and the rail
may drop 2.0%.

PLL timing views
----------------

The views use ps and fF, the units of the kit's standard cells. The first
library read by synthesis sets the time unit, and with equal units the order
no longer matters. Slew thresholds are 10% and 90%, as in the standard cells,
so that the 30 ps limit on ``ref_clk`` means the same as their slews.

.. list-table::
   :header-rows: 1

   * - View
     - Library
     - Condition
     - Voltage
     - Temperature
   * - ``acl_pll_ss.lib``
     - ``acl_pll_ss``
     - ``PVT_0P63V_100C``
     - 0.63 V
     - 100 C
   * - ``acl_pll_tt.lib``
     - ``acl_pll_tt``
     - ``PVT_0P7V_25C``
     - 0.70 V
     - 25 C
   * - ``acl_pll_ff.lib``
     - ``acl_pll_ff``
     - ``PVT_0P77V_0C``
     - 0.77 V
     - 0 C

``VDDA`` is taken at the corner's core voltage. The area is 2000 um2.

.. list-table::
   :header-rows: 1

   * - Pin
     - Capacitance
     - Limit
     - Timing
   * - ``ref_clk``
     - 1.0 fF
     - 30 ps maximum transition
     - clock
   * - ``div[11:0]``
     - 0.5 fF
     -
     - setup 150 ps, hold 100 ps to ``ref_clk`` rising, at every corner
   * - ``clk_out``
     -
     - 10 fF maximum load
     - none
   * - ``lock``
     -
     - 10 fF maximum load
     - ``ref_clk`` rising to ``lock``: 304 to 348 ps (SS), 203 to 234 ps (TT), 152 to 178 ps (FF), tabled from 1 to 10 fF

``clk_out`` has no arc. The constraints create ``core_clk`` on
``u_pll/clk_out``, so the pin is the clock's source. Note that the timer then
starts the clock at this pin with a zero slew.

The lock detector counts reference cycles, so ``lock`` changes a short time
after a ``ref_clk`` edge, and the views give it a clock-to-output arc. Its net
then has a launching clock and no receiver is left unconstrained. The flag is
still treated as asynchronous, because no window is guaranteed at its
receivers, and it passes a synchronizer into each domain that uses it.

The 100 ps hold on ``div`` is longer than a flip-flop's clock-to-output
(about 72 ps at SS for ``DFFHQNx1``), so each divider bit needs added delay.
With the divider register driving the pins directly, hold missed by 28 ps at
SS, 51 ps at TT and 65 ps at FF.

The views state no leakage or internal power. The PLL's 2.8 mW is given to the
IR analysis as a macro figure, and power in the views as well would count it
twice.

PLL simulation model
--------------------

The model has the ports ``ref_clk``, ``div[11:0]``, ``clk_out`` and ``lock``.
The supplies are not modelled. It reads nothing from the testbench and needs
only the simulator's time, so it runs in Verilator with ``--timing`` and from a
random initial state.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Model
   * - Reference period
     - Time between rising edges of ``ref_clk``
   * - ``clk_out``
     - Half period = reference period / (2 x ``div``), rounded to 1 ps, so a 10 ns reference and ``div`` = 14 give 357 ps halves and a 714 ps period
   * - ``clk_out`` stopped
     - Low while ``div`` is 0, until two successive reference periods agree within 1/64, and while the reference period is 65.5 ns or more
   * - ``lock`` rises
     - At the 16th rising edge of ``ref_clk`` after the first edge that samples the new ``div``, while the period stays within 1/64 of the last one
   * - ``lock`` falls
     - At once when ``div`` differs from the value sampled at the last edge, or is 0, and at an edge where the period has moved by more than 1/64

The output runs before lock, as a VCO does. After power-up the first two
reference edges set the period, so ``lock`` first rises at the 18th rising
edge of ``ref_clk``. A random start can show a false lock until the first
edge, whose period then disagrees with the stored one, and the output's first
wait is at most 33 ns.

SRAM models
-----------

Each model has the kit's module name and the pins and directions of the kit's
LEF and Liberty. All three are synchronous and generate no X.

.. list-table::
   :header-rows: 1

   * - Macro
     - Ports
     - Behaviour
   * - ``fakeram_256x64``, ``fakeram7_128x64``
     - ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``
     - A write (``ce_in`` and ``we_in`` high) replaces the word. A read (``ce_in`` high, ``we_in`` low) gives the word on ``rd_out`` after the edge. ``rd_out`` holds while ``ce_in`` is low and through a write cycle.
   * - ``fakeregfile_64x64``
     - ``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``, ``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``
     - A write on ``wclk`` with ``wen_in`` high writes each bit whose ``wmask_in`` bit is 1. A read on ``rclk`` with ``ren_in`` high gives the word after the edge, and ``rdata_out`` holds while ``ren_in`` is low. A read of the address written at the same edge returns the old word.

The contents start random in simulation, as in the gate-level runs.

Checks
------

These checks were run by hand on the views as committed. None of them is part
of the regression.

- The four models pass Verilator's lint with all warnings. The PLL model
  gives one warning, because the simulator cannot prove before run time that
  the oscillator's delay is never 0.
- A short testbench wrote, rewrote, idled and read each SRAM model, and checked
  the regfile's mask and read during write. It passed in Verilator from zero,
  all-ones and random starts, and in the four-state simulator. With the kit's
  256x64 model in place it failed on the rewrite and the idle hold.
- A PLL testbench measured 714 ps with 357 ps halves for ``div`` = 14, 500 ps
  for ``div`` = 20, lock at 175 ns from start, a drop at the instant ``div``
  changed, relock 160 ns after the first edge that sampled the new value, and a
  stopped output at ``div`` = 0. It passed under the same starts.
- OpenSTA and Yosys read the three Liberty views. Synthesis read each of them
  with the standard cells, and gave the same netlist with the PLL view read
  first or last.
- OpenROAD read the abstract with the technology LEF. In a small test design,
  the router reached every signal pin with no violation, and the power grid
  generator dropped V8 vias from M9 straps onto both supply stripes.
