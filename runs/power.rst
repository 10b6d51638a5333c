Power record, release 1.3
=========================

Through release 1.2 every SRAM clock pin of a partition ran at the full
core clock. The SRAM views charge 1.345 pJ on each edge of a clock pin,
enabled or not, so the 60 clock pins of the 44 macros took two thirds of the
partition's power. Release 1.3 gives each of these pins a clock gate that
passes only the edges whose access the macro uses (Design plan, section
"SRAM clocks"). This record breaks down release 1.2's signed-off power,
counts the accesses of the workload, and derives the power that you should
expect from release 1.3 before its layout is measured.

Every figure names its run: r16 is release 1.2's partition sign-off run,
e3 the shipped top's, and the count run is ``make power-counts`` on the
release 1.3 RTL. r18 is the partition of release 1.3's first build,
measured in its whole sign-off run, and e4 its shipped top: release 1.2's
ECO on t20, the top rebuilt with r18's views. The release ships r19 and e6,
measured in the last section.

Breakdown of release 1.2
------------------------

``scripts/power/breakdown.py FOLDER`` reads a sign-off output folder
(``report.json``, ``power/instances.tsv``, ``power/macro*.lib``,
``activity/activity.tcl``) and the level's ``[power] macro_mw`` through its
configuration's includes. It exits non-zero on a missing file, a line it
cannot parse, or groups that do not sum to ``power_mw`` within 0.05 mW.

The clock-pin energy of an SRAM is read from its Liberty view. The views give
no energy unit, so internal energy is in ``capacitive_load_unit`` times
``voltage_unit`` squared (1 pF times 1 V squared, so pJ), and the energy is
charged per transition, with rise and fall averaged and multiplied by the
pin's transitions a second from ``activity.tcl``. The cross-check confirms
this convention: in r16 the clock pins give 119.308 mW of the accumulators'
119.333 mW of internal power in ``instances.tsv``, 59.654 of 59.668 mW for
the attribute tables and 44.740 of 44.905 mW for the field tables. The rest
is the data and address pins. Every SRAM clock pin of r16 toggles 9339
times in the 3369.023 ns window (2.772e9 a second).

``instances.tsv`` sums to 248.558 mW in r16, which equals sign-off's internal,
switching and leakage figures together. The 81.2 mW of ``macro_mw`` is not
in the table. Sign-off adds it on top to give ``power_mw``. The clock tree
is found by name (``clkbuf_``, ``clkload``, ``sram_clock``, ``test_clock``,
ICG cells, the ``clock_mux`` wrappers) and by activity (a buffer or inverter
whose input toggles more than once a cycle of the fastest clock). In e3 one
output buffer on ``core_clk_out`` is found by activity alone.

.. list-table:: Partition, r16
   :header-rows: 1

   * - Group
     - Instances
     - mW
   * - SRAM clock pins, ``fakeram_256x64`` ``clk``
     - 12
     - 44.740
   * - SRAM clock pins, ``fakeram7_128x64`` ``clk``
     - 16
     - 59.654
   * - SRAM clock pins, ``fakeregfile_64x64`` ``rclk``
     - 16
     - 59.654
   * - SRAM clock pins, ``fakeregfile_64x64`` ``wclk``
     - 16
     - 59.654
   * - SRAM instances, other pins
     - 44
     - 0.270
   * - ``macro_mw`` of the limits (2.5, 1.2 and 2.0 mW a macro)
     - 44
     - 81.200
   * - Clock buffers and inverters (44 of them ``sram_clock``, 1.596 mW)
     - 591
     - 6.613
   * - Clock gates
     - 38
     - 0.054
   * - Other sequential cells
     - 7481
     - 9.108
   * - Combinational cells
     - 103,884
     - 3.085
   * - Leakage, every instance (SRAMs 5.672 mW)
     - 112,038
     - 5.726
   * - Sum, equal to ``power_mw``
     -
     - 329.758

At the top, each of the four partitions counts with r16's own
``power_mw``, which sign-off's note on e3 confirms (329.8 mW). The top's own
power is 24.760 mW, of which 2.8 mW is the PLL's ``macro_mw``.

.. list-table:: Shipped top, e3
   :header-rows: 1

   * - Group
     - Instances
     - mW
   * - Partitions, 4 x 329.758 mW
     - 4
     - 1319.030
   * - PLL instance
     - 1
     - 0.001
   * - ``macro_mw`` of the limits, PLL
     - 1
     - 2.800
   * - Clock buffers and inverters
     - 200
     - 3.195
   * - Clock gates
     - 3
     - 0.005
   * - Clock muxes
     - 6
     - 0.007
   * - Other sequential cells
     - 4659
     - 8.009
   * - Combinational cells
     - 205,447
     - 10.718
   * - Leakage
     - 210,320
     - 0.025
   * - Sum, equal to ``power_mw``
     -
     - 1343.790

Access counts
-------------

``make power-counts`` binds a counter into every field lookup and every
accumulator bank of the release 1.3 RTL and runs the bench workload
(``+test=workload +seed=1``), the run from which sign-off's power check takes
its activity. No ``from_ns`` or ``to_ns`` is set in the partition's
``[power]``, so the window is the whole run, which ends at
``workload_ns``. The count run gives port 0 the same traffic as r16's
activity run (1925 words, 1754 packets, 1183 hits) and ends at 3369.023 ns,
with 4670 rising clock edges. Each edge is counted by the access that the
macro performs at it, from the enable registers that drive the macro and
its clock gate. The table gives the sum over the macros of each kind in
port 0, with the range over the macros in the last column. ``make
power-counts`` prints each macro.

.. list-table:: SRAM clock cycles of port 0, count run
   :header-rows: 1

   * - Pin
     - Pins
     - Initialization (write)
     - Configuration writes
     - Read-backs
     - Lookups (read)
     - Updates
     - Scrub visits
     - Idle
     - Enabled, a pin
   * - Field table ``clk``
     - 12
     - 3072
     - 119
     - 0
     - 21,048
     - 0
     - 0
     - 31,801
     - 2010 to 2038
   * - Attribute table ``clk``
     - 16
     - 4096
     - 52
     - 0
     - 0
     - 4810 (read)
     - 0
     - 65,762
     - 283 to 3363
   * - Accumulator ``rclk``
     - 16
     - 0
     - 0
     - 0
     - 0
     - 4810 (read)
     - 0
     - 69,910
     - 23 to 3101
   * - Accumulator ``wclk``
     - 16
     - 4096
     - 0
     - 0
     - 0
     - 4810 (write)
     - 0
     - 65,814
     - 279 to 3357

The workload has no read-backs and no scrub visits, since its scrub
interval is the reset value. Bank 4 holds the workload's conflict set and
takes 3101 of the 4810 updates. Every packet looks up all twelve field
tables (1754 lookups each). No enabled cycle was left without a known kind.

Expected power with gated SRAM clocks
-------------------------------------

A gated pin toggles twice in each enabled cycle and never otherwise. Per
kind, the kept power is 2 x enabled cycles x 1.345 pJ over 3369.023 ns, and
the rest of r16's clock-pin power is saved.

.. list-table:: Partition SRAM clock pins, r16 and the count run
   :header-rows: 1

   * - Pin
     - r16 (mW)
     - Edges kept
     - Kept (mW)
     - Saved (mW)
   * - Field table ``clk``
     - 44.740
     - 48,478
     - 19.354
     - 25.386
   * - Attribute table ``clk``
     - 59.654
     - 17,916
     - 7.153
     - 52.501
   * - Accumulator ``rclk``
     - 59.654
     - 9620
     - 3.841
     - 55.813
   * - Accumulator ``wclk``
     - 59.654
     - 17,812
     - 7.111
     - 52.543
   * - All 60 pins
     - 223.702
     - 93,826
     - 37.458
     - 186.244

The 60 gates (``ICGx5_ASAP7_75t_SL``, typical corner of the kit's SLVT
sequential Liberty, at 20 ps clock slew and about 28 fF of load) replace the
44 ``sram_clock`` buffers of r16 (1.596 mW). Their clock toggles every cycle
and their output only in the 46,913 enabled pin-cycles. Their internal
energy is about 2.9 fJ an enabled cycle and 0.6 fJ an idle one (0.083 mW),
or 0.253 mW if the output's arcs for a closed gate are also charged at every
idle clock edge. Their output nets take about 0.191 mW (half of 28 fF times
0.7 V squared on each transition) and their leakage 0.003 mW, so the gates
take at most 0.447 mW.

.. list-table:: Expected power, before layout
   :header-rows: 1

   * - Level
     - Release 1.2 (mW)
     - Expected (mW)
     - Goal (mW)
   * - Partition
     - 329.758 (r16)
     - 329.758 - 186.244 - 1.596 + 0.447 = 142.4
     - at most 230
   * - Shipped top
     - 1343.790 (e3)
     - 4 x 142.4 + 24.760 = 594.2
     - at most 945

Both goals are met with margin. The figure still carries the 81.2 mW of
``macro_mw`` that the limits add to each partition, which the gating does
not touch. The SRAM views are typical-only, so these figures are estimates.
The layout may move the figure in other ways: the clock tree is rebuilt
around the gates, the hold buffers on the SRAM inputs change with the new
SRAM clock arrival, and the gates' slew and load differ from the values
assumed here. The enables come from existing registers, so little logic is
added. Glitches are not counted by sign-off's power check. The top's own
power is taken unchanged from e3.

Measured, partition r18
-----------------------

``scripts/power/breakdown.py build/signoff/acl_port`` on r18's whole
sign-off run (SIGNOFF PASS, ``power_mw`` 142.113 mW against the goal of at
most 230 mW):

.. list-table:: Partition, r16 and r18 (mW)
   :header-rows: 1

   * - Group
     - r16
     - r18
     - Change
   * - SRAM clock pins, ``fakeram_256x64`` ``clk`` (field tables)
     - 44.740
     - 19.354
     - -25.386
   * - SRAM clock pins, ``fakeram7_128x64`` ``clk`` (attribute tables)
     - 59.654
     - 7.153
     - -52.501
   * - SRAM clock pins, ``fakeregfile_64x64`` ``rclk``
     - 59.654
     - 3.841
     - -55.813
   * - SRAM clock pins, ``fakeregfile_64x64`` ``wclk``
     - 59.654
     - 7.111
     - -52.543
   * - SRAM instances, other pins
     - 0.270
     - 0.263
     - -0.007
   * - ``macro_mw`` of the limits
     - 81.200
     - 81.200
     - 0
   * - Clock buffers and inverters (r16 591 with 44 ``sram_clock``, r18 416)
     - 6.613
     - 4.822
     - -1.791
   * - Clock gates (r16 38, r18 98)
     - 0.054
     - 0.364
     - +0.310
   * - Other sequential cells
     - 9.108
     - 9.121
     - +0.013
   * - Combinational cells
     - 3.085
     - 3.161
     - +0.076
   * - Leakage
     - 5.726
     - 5.725
     - -0.001
   * - Sum, equal to ``power_mw``
     - 329.758
     - 142.113
     - -187.645

The gated pins toggle exactly as the count run derived: in r18's activity
each field table clock pin has 4040 edges, each attribute table pin 1120,
each accumulator ``rclk`` 601 and each ``wclk`` 1113 on average (twice the
enabled cycles of the count run over the pins), so the kept clock-pin power
is 37.458 mW, as derived, and the saving on the pins is 186.244 mW. The
clock tree lost 175 buffers and 1.791 mW, more than the 1.596 mW of the 44
``sram_clock`` buffers that the gates replaced, and the 60 gates take
0.310 mW more than r16's 38 gates took, below the derivation's bound of
0.447 mW. The measured partition is 142.113 mW against the 142.4 mW
derived, a saving of 187.645 mW (56.9%) against 187.4 mW derived.

Measured, shipped top e4
------------------------

``scripts/power/breakdown.py build/signoff/groningen_acl_eco`` on e4's
sign-off run with ``--record`` (every check but DRC and mutants;
``power_mw`` 593.730 mW against the goal of at most 945 mW):

.. list-table:: Shipped top, e3 and e4 (mW)
   :header-rows: 1

   * - Group
     - e3
     - e4
   * - Partitions, 4 x r16 and 4 x r18
     - 1319.030
     - 568.453
   * - PLL instance and its ``macro_mw``
     - 2.801
     - 2.801
   * - Clock buffers and inverters (e3 200, e4 284)
     - 3.195
     - 3.314
   * - Clock gates and clock muxes
     - 0.012
     - 0.013
   * - Other sequential cells
     - 8.009
     - 7.958
   * - Combinational cells
     - 10.718
     - 11.168
   * - Leakage
     - 0.025
     - 0.023
   * - Sum, equal to ``power_mw``
     - 1343.790
     - 593.730

The top's own power is 25.277 mW (24.760 mW in e3), the difference in its
combinational cells (+0.450 mW) and clock buffers (+0.119 mW); which cells
add it was not traced. The shipped top draws 593.7 mW against the
594.2 mW derived, a saving of 750.1 mW (55.8%).

.. list-table:: Derived and measured
   :header-rows: 1

   * - Level
     - Release 1.2
     - Derived
     - Measured
     - Goal
   * - Partition
     - 329.758 (r16)
     - 142.4
     - 142.113 (r18)
     - at most 230
   * - Shipped top
     - 1343.790 (e3)
     - 594.2
     - 593.730 (e4)
     - at most 945

Release 1.3 as released: r19 and e6
-----------------------------------

Release 1.3 ships r19 and e6 (release record): r18 with every output port
buffer set to a ``BUFx4`` in the routing repair, and release 1.2's ECO on
t22, the top rebuilt with r19's views. ``scripts/power/breakdown.py`` on
their whole sign-off runs, on the release clone of commit ced34d7:

.. list-table:: Derived and measured, r19 and e6 (mW)
   :header-rows: 1

   * - Level
     - Derived
     - Measured
     - Goal
   * - Partition
     - 142.4
     - 142.118 (r19; 142.113 on r18)
     - at most 230
   * - Shipped top
     - 594.2
     - 594.148 (e6; 593.730 on e4)
     - at most 945

The top's own power is 25.674 mW (25.277 mW in e4): clock buffers and
inverters 3.571 mW (262), other sequential cells 7.921 mW, combinational
cells 11.332 mW, leakage 0.038 mW and the PLL's 2.8 mW. The saving against
release 1.2 is 187.6 mW a partition (56.9%) and 749.6 mW for the macro
(55.8%).

Release 1.4: r20 and e8
-----------------------

Release 1.4 ships r20 and e8 (release record of release 1.4). The SRAM
clock gates and their enables are release 1.3's; the partition's cells
changed with the barred cells kept out of every repair and the shorter
clock feeds, and the top gained a 16-entry response queue at each link.
Sign-off's ``power`` check, with ``--only`` on r20 after its whole sign-off
and on e8 (``runs/signoff.csv``):

.. list-table:: r19 and r20, e6 and e8, sign-off workload (mW)
   :header-rows: 1

   * - Level
     - Release 1.3
     - Release 1.4
     - Goal
   * - Partition
     - 142.118 (r19)
     - 143.205 (r20)
     - at most 230
   * - Shipped top
     - 594.148 (e6)
     - 600.501 (e8)
     - at most 945

In r20, 124.6 mW are in the macros (SRAM clock pins and the limits' SRAM
figures), 9.2 mW in sequential cells, 6.0 mW in the clock tree, 3.4 mW in
combinational cells and 5.7 mW leakage. The top's own power is 27.68 mW
(600.501 less four partitions at 143.205), 2.0 mW above e6's 25.674 mW,
most of it in the four response queues' registers.
