Design plan
===========

groningen-acl is the conjunctive-match security-group classifier of a 1.6T
SmartNIC. One block serves four 400GbE ports in one direction. It takes a
128-bit packet descriptor per packet on each port and returns a 32-bit result
with the rule ID of the best matching rule. It is built on ASAP7 with a
1.4 GHz core clock (714 ps) from an integrated PLL.

The ports, word formats, registers and ordering rules are given in the
Interface specification. This document describes how
the block is built: its units, pipeline, memories, clocks, floorplan, power
and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Top
     - ``groningen_acl``
     - 1
     - ``signoff/groningen_acl.toml``
   * - Partition
     - ``acl_port``
     - ``u_port0`` to ``u_port3``
     - ``signoff/acl_port.toml``
   * - PLL (black box)
     - ``acl_pll``
     - ``u_pll``
     - a macro of the top, with the project's LEF, Liberty and model

Port ``n`` of the NIC is served by ``u_port<n>`` and the links
``desc<n>_*`` and ``res<n>_*``. The partition is hardened once and placed
four times, in mirrored pairs about a vertical spine.

Rules
-----

A rule is a conjunction of set memberships over six descriptor fields: vNIC,
source address group, destination address group, protocol, source port and
destination port. Each clause of a conjunction is one field's membership. The
host installs a field value with up to two references (conjunction ID, clause
index) in one of the two ways of that field's table, and writes each
conjunction's clause mask, priority and rule ID into its attribute entry. A
packet hits a conjunction when, for every clause in the mask, one of its
field values carries a reference to that clause.

With 16 banks of 256 conjunctions a partition holds 4,096 conjunctions, each
with up to eight clauses.

Partition pipeline
------------------

The partition registers every pin except ``res_ready``. A word passes these
units in order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``port_ingress``
     - Takes the word, gives a packet its epoch, executes register commands, and holds the link for bank conflicts, overdue scrubs and full buffers
   * - ``port_control``
     - The partition registers, the registered reset and the 256-cycle initialization sweep
   * - ``field_hash``
     - Two 8-bit indices for each of the six fields
   * - ``field_lookup``
     - Reads the twelve 256x64 field tables, compares keys and gives up to twelve references
   * - ``update_xbar``
     - A four-slot reference buffer and a head slot, from which each bank is granted its next reference every cycle
   * - ``accum_bank`` (16)
     - One operation a cycle: reads the accumulator and attribute words, merges the clause bit, writes back with one-cycle forwarding, reports candidates, runs the scrubber
   * - ``packet_tracker``
     - The best candidate of each bank for the slot in the banks
   * - ``prio_select``
     - The best candidate of the slot, in two stages
   * - ``port_egress``
     - An eight-entry result queue and the result register at the pins, which ``res_ready`` advances directly

The banks work on one slot at a time, in lock step. Each cycle every bank
takes its next reference of the head slot, so a slot lasts as many cycles as
its busiest bank has references, and every bank finishes it in the same
cycle. The bank queues of the plan are therefore the per-bank reference lists
of the head slot and the buffer behind it. This keeps the results in order
without per-bank bookkeeping in the tracker, and it charges each packet's
excess to that packet, as finding R5 asks. The ingress admits a word only
while the buffer and the result queue have room for every word in flight, so
neither can overflow.

.. list-table:: Pipeline of a packet accepted at edge E0
   :header-rows: 1

   * - Edge
     - Unit
     - Stage
   * - E0
     - ``port_ingress``
     - Input register at the pins
   * - E1
     - ``field_lookup``, ``port_ingress``
     - Hash and table request registers beside the tables, epoch taken, register commands executed
   * - E2
     - field tables
     - Address sampled
   * - E3
     - ``field_lookup``
     - Key compare (way 0 first), twelve references and the slot header
   * - E4
     - ``update_xbar``
     - Slot into the head register or the buffer, bank decode, excess to the ingress
   * - E5
     - ``accum_bank``
     - Each bank granted its next reference of the head slot
   * - E6
     - ``accum_bank``
     - Accumulator and attribute read, merge and forwarding; write back at E7
   * - E7
     - ``accum_bank``
     - Candidate (mask covered, priority, rule ID) or read data
   * - E8
     - ``packet_tracker``
     - Best candidate of each bank for the slot
   * - E9, E10
     - ``prio_select``
     - 16 candidates to 4, then 4 to 1, into the result queue
   * - E11
     - ``port_egress``
     - ``res_valid`` and ``res_data`` at the pins

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per partition
     - Total
     - Ports
   * - Field table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 12
     - 48
     - 1RW
   * - Accumulator bank
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 16
     - 64
     - 1R1W with bit write mask
   * - Attribute table
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 16
     - 64
     - 1RW
   * - PLL
     - ``acl_pll``
     - 40 x 50
     -
     - 1
     - black box

That is 177 macros. Each macro stands behind a wrapper module in
``rtl/lib``. The kit's own simulation models are not usable (the 256x64
model ORs a write into the old word and drives X while idle, the register
file model has other ports, and the 128x64 has none), so the project's models
in ``views/sim`` are used. The macros have typical-only timing views, so
their timing carries a 10% derate and every figure that rests on them is an
estimate.

Every macro has its signal pins on its west edge, which is its long edge, on
M4, and blocks M1 to M4. Macros are therefore placed only in R0 or MY, with
their pins facing a vertical channel, and only M5 crosses a macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - ``u_pll/clk_out``
     - 714 ps
     - partitions, stations, decoders
   * - ``dma_clk``
     - port ``dma_clk``
     - 833 ps
     - DMA stations
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - PLL divider register, lock output
   * - ``test_clk``
     - port ``test_clk``
     - 10 ns
     - every register, in ``shift`` mode only

The three functional clocks are mutually asynchronous. Each crossing is a
two-flop synchronizer, bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. Setup uncertainty is 3%
of each period and hold uncertainty 8 ps. Each clock root has a clock mux that
takes ``test_clk`` when ``test_mode`` is high.

The core clock tree starts at ``u_pll/clk_out``, passes the root clock mux
just outside the PLL's ring and runs as a balanced tree to the four
partitions' ``clk`` pins and to the top's stations. ``core_clk_out`` is
tapped where the link registers are clocked, so that the NIC times the links
against it. The top's registers are balanced to the partitions' registers,
whose tree delay the partition's views give behind each ``clk`` pin. The
tree builder balances only within its skew limit, so after the tree the top
delays its own branch by whole buffers until its link registers come
nearest the partitions' registers at the slow corner; from release 1.3,
whose gated partition clocks its registers 21 ps later than release 1.2's,
one buffer does that.

SRAM clocks (from release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM views charge their clock-pin energy on every edge, enabled or not,
so each of a partition's 60 SRAM clock pins has a clock gate of its own
(``clock_gate``, the kit's latch-based gate), which passes the clock only in
the cycles in which that pin's port is accessed:

.. list-table::
   :header-rows: 1

   * - Pin
     - Gate
     - Enable
     - Accesses it passes
   * - field table way ``w``, ``clk``
     - ``gen_way[w].u_table_gate``
     - ``way_enable[w]``, the way's request register
     - lookups, configuration writes and reads of that way, initialization
   * - attribute table, ``clk``
     - ``u_attribute_gate``
     - ``attr_enable``, decoded from the issue register
     - updates, attribute writes and reads, initialization
   * - accumulator, ``rclk``
     - ``u_read_gate``
     - ``acc_read_enable``, decoded from the issue register
     - updates, accumulator reads, scrub visits
   * - accumulator, ``wclk``
     - ``u_write_gate``
     - update, scrub or initialization in the merge register
     - write-backs of updates, scrub visits (stale or not), initialization

Each enable is the same register, or decode of one, that drives the macro's
own enable for that edge: the pipeline knows the access a cycle ahead, so the
gate's enable path starts at a flop and the update crossbar's grant path,
the partition's critical path, carries no gate setup. A scrub visit clocks
the write port whether or not its word is stale, because staleness comes
from the read data. The macro's own enables still decide each access, so a
gated edge only drops an edge in which the macro would have done nothing.
In ``shift`` mode ``scan_en`` holds every gate open, as for the partition's
other gates; in capture the gates work as in ``func``.

In layout each gate stands beside its SRAM clock pin, the only load of its
output, as ``ICGx5_ASAP7_75t_SL``, the strongest of the kit's gates, in place
of the ``BUFx12`` (``BUFx16f`` for both pins of a register file) that clocked
the SRAM through release 1.2. It is hung on the register tree after the tree
is built, fed from as high up the tree as makes the SRAM clock pin lead the
nearest leaf buffer by about 80 ps at the slow corner, but never from a net
whose driver stands more than 40 um away, since a far feed routed round the
SRAMs comes out slow. Measured against the registers that drive each SRAM
instead, the lead is smaller and uneven, and the hold buffers at the SRAM
inputs make up the rest.

Resets and modes
----------------

Each domain has its own active-low reset port, asserted asynchronously and
released through a reset synchronizer. The core domain is also held in reset
while the PLL is not locked. The core reset is synchronized once, beside the
PLL, and distributed through registered stages to every partition's
synchronous ``rst`` pin and to the stations, so that all leave reset in the
same cycle. Each link also has a port gate of its own, a reset synchronizer
beside its ports that ``core_rst_n`` and the PLL's lock clear directly, so
the link ports close at once when ``core_rst_n`` falls or the PLL loses lock.
The lock's path to the port gates, over 200 um from the PLL to the north
edge, is bounded at 0.7 ns from the reference edge with the lock arc of at
least 304 ps at SS inside it, so a fall of lock reaches the gates within
0.4 ns. The ports stay closed until the
last distribution stage has released and the partitions have finished their
256-cycle sweeps.

The DMA reset is synchronized beside the south station and travels north
with the bus, one register stage a station, so no asynchronous path crosses
the die: ``dma_rst_n`` enters at the south edge, 445 um from the north
station, and the bound leaves only 280 ps after the 420 ps output delay.
Words already in the stations leave, and ``dma_n_valid`` is low from the
fourth edge after the fall. From release 1.2 the third station loads zero
whenever it has no word and in its reset, so ``dma_n_data`` is zero while
``dma_n_valid`` is low; the clear sits in front of its registers, so the
outputs stay registered and the 420 ps output budget is not touched. ``pll_lock`` is a register of the reference
domain. Only the reset synchronizers use asynchronous-reset flops, because no
ASAP7 scan flop has one.

The modes are ``func`` and ``shift``. ``func`` holds ``test_mode`` and
``scan_en`` low. ``shift`` holds both high, and only ``test_clk`` toggles.
Scan is full scan with ASAP7 scan flops: 8 chains in each partition and 8 at
the top, one clock domain to a chain, 40 at the top's ports. Clock gates are
ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on the test
enable.

Latency and throughput
----------------------

A packet without a bank conflict must give its result within 20 core cycles,
edge to edge at the top's ports. The top takes 5 of them: two for the
descriptor stations and three from the edge at which the first result
station takes the result to the edge at which the NIC takes it. The
partition keeps at most 15, counted from the edge that loads the word into
its input register to the edge at which the first result station takes the
result. A packet with at most one update a bank takes 12 there, and one with
two updates in some bank 13. The bench run ``workload`` measured 17 and 18
cycles at the ports (sign-off bench, ``bench_latency_cycles`` = 18).

Each port takes one packet every two cycles, 700 million packets a second,
while no bank takes more than two of a packet's twelve updates, because a
bank serves one update a cycle. Each further update to one bank holds the
ingress one more cycle. Minimum-size 400GbE needs 595 million packets a
second, so the two-cycle slot leaves 15% headroom.

Floorplan
---------

Partition
~~~~~~~~~

In its master orientation a partition has its pins on the east edge, which
faces the spine. A horizontal channel at mid-height carries the crossbar,
the tracker and the priority select across the partition. Above and below it
stand short macro columns. A bank group is an accumulator register file
stacked on its attribute table (49.6 um), two groups to a column, and the
columns face each other in pairs across vertical channels that hold the bank
logic. Field tables stand two to a column (84 um) and face the hashing and
lookup logic. Each half holds eight bank groups and six field tables.

The partition is 177.984 x 222.75 um. Its core was sized for 62% from the
synthesized area: 3,635 um2 of cells plus 10% for repair, 474 um2 for the
scan flops, room for five hold buffers on each of about 4,300 SRAM inputs
(1,567 um2) and 17,951 um2 of SRAM give 38,695 um2 at 62%. After routing
it reads 60.9% (runs r15 and r16). The macro columns stand 1.1 um short of the core's
top and bottom edges, stacked macros 0.096 um apart, and the mid-height
channel is 19.4 um. ``NUM_BANKS`` is 16, the top of its accepted range: the
partition comes to 35,293 placed cells against the plan's estimate of
65,000, and fewer banks would move it further away.

Top
~~~

::

   north edge: link ports over the spine and the partitions' east halves, DMA outputs over the spine
   +------------------+------------+------------------+
   | u_port0  (R0)    |   spine    | u_port1  (MY)    |
   |          pins -> | stations   | <- pins          |
   +------------------+  +------+  +------------------+   12 um channel
   | u_port2  (R0)    |  | PLL  |  | u_port3  (MY)    |
   |          pins -> |  +------+  | <- pins          |
   +------------------+------------+------------------+
   south edge: DMA inputs, scan, test clock

The die is 466.56 x 464.67 um: two partitions in each direction, a spine
of 110.592 um (64 x 1.728 um, so the mirrored copies keep the partition's
vertical tracks), a 10.53 um channel between the pairs and 4.32 um strips at
the north and south edges. The PLL (40 x 50 um) sits at the die centre inside a 10 um ring that holds
no cells and no signal wires but its own. Top cells stand only in the spine,
the channel and 4 um strips along the north and south edges. The DMA stations
stand at about 20, 200 and 460 um from the south edge, and the bus passes the
PLL ring in the 25 um lanes beside it.

Partitions route M1 to M5 and the top M1 to M7. M8 and M9 carry only power.

Power
-----

The partition grid ends in M5 straps, which are its power pins. The top
crosses them with M6 straps of 0.288 um on a 1.35 um pitch a net over each
partition (0.544 um on a 5.4 um pitch elsewhere, from t19), so that a
crossing stands within 0.675 um of every point of every pin, and with M7
straps of 0.544 um on a 5.4 um pitch (two a net over the partitions), covers M8
with 2 um straps 1 um apart, and runs 2 um M9 strips under a bump array in
which VDD and VSS each have their own 40 um pitch, interleaved. The deck
allows no M8 or M9 shape wider than 2 um, so each 16 um bump lands on five M9
strips 3.5 um apart, which run the height of the die as the M9 grid of its
column. The PLL's own 0.7 V rail comes from two bumps over the PLL, 30 um
apart and off the core array, joined by their five strips, and shares VSS.
The two rails' bumps share their rows and alternate along them every 20 um,
so that each rail has twelve rows, the outer ones 12 um from the core's
edges. The two rows of cells along each link edge stay empty: the link pins
stand on M5 there and keep the grid's M2 to M5 vias off those rails.

Through release 1.2 the partitions drew about 330 mW each in the sign-off
workload (partition sign-off r16: 329.8 mW), four times the macro figures
below, because the SRAM views charge their clock-pin energy on every edge,
enabled or not. From release 1.3 each SRAM clock pin is gated by its
accesses (section "SRAM clocks"), and a partition draws 142.1 mW (partition
sign-off r18, and r19 as released), of which 37.5 mW on the SRAM clock pins and 81.2 mW in the
macro figures below (power record of release 1.3). The grid was sized for
the 330 mW of release 1.2, about 6 W/mm2 over a partition, so every M7
strap takes its current from an M8 strap every 3 um; it is kept.

The 3% static drop of each core rail is split between the levels, because
their drops add: 2.0% for the top (bumps to partition pins) and 1.0% for the
partition (pins to cells). The PLL rail may drop 2.0%. The analysis uses
2.5 mW for each 256x64, 2.0 mW for each 64x64 and 1.2 mW for each 128x64
macro, and 2.8 mW (4 mA at 0.7 V) for the PLL. The macros alone give
12 x 2.5 + 16 x 2.0 + 16 x 1.2 = 81.2 mW a partition, about 1.9 W/mm2 over
its 0.043 mm2 of macro-bearing core.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Descriptor to result, no bank conflict
     - 20 core cycles: top 5, partition at most 15
   * - Throughput
     - one packet every two cycles a port (700 Mpps)
   * - Core insertion delay from ``u_pll/clk_out``
     - at most 650 ps: top tree about 150 ps, partition tree at most 400 ps
   * - Core skew across partitions
     - at most 120 ps
   * - Static IR drop, core rails
     - 3% in all: top 2.0%, partition 1.0%
   * - Static IR drop, PLL rail
     - 2.0%
   * - SLVT cells
     - at most 32% of the cells at each level and in total
   * - Partition port delays
     - 60% of the period (428 ps) in and out, so each level keeps about 265 ps of a boundary path and the rest covers OCV and clock offset; the top's link registers are clocked within 50 ps of the partitions' port registers

The partition port delay follows from the boundary path. A path from a top
link register to a partition input register crosses both levels. With 428 ps
assumed outside at each level, each side keeps 714 - 428 = 286 ps, less the
21 ps of setup uncertainty, about 265 ps, and the two sides together use
530 ps, which leaves about 180 ps for OCV and the clock offset between the
levels.
