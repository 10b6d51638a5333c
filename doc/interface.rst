Interface specification
=======================

groningen-acl classifies the packet descriptors of four 400GbE ports against
conjunctive security-group rules. Each port has a descriptor link in and a
result link out. Every word accepted on a descriptor link gives exactly one
result word on the result link of the same port, in the order of acceptance.
A word is either a packet descriptor or a configuration command.

This document gives what is seen at the ports and in the registers, fully
enough to verify the design from. The reference model (``model/``) follows it
and is the arbiter wherever a test and the RTL disagree.

Top-level ports
---------------

``n`` runs from 0 to 3. Link ports are synchronous to ``core_clk``, which the
PLL makes from ``ref_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``desc<n>_valid``, ``desc<n>_data``
     - in
     - 1, 128
     - ``core_clk``
     - Descriptor link word
   * - ``desc<n>_ready``
     - out
     - 1
     - ``core_clk``
     - The link accepts a word at an edge where valid and ready are high
   * - ``res<n>_valid``, ``res<n>_data``
     - out
     - 1, 32
     - ``core_clk``
     - Result link word; valid and data hold until the result is taken
   * - ``res<n>_ready``
     - in
     - 1
     - ``core_clk``
     - The receiver takes a result at an edge where valid and ready are high
   * - ``core_clk_out``
     - out
     - 1
     - ``core_clk``
     - Forwarded core clock, tapped at the latency of the link registers, to time the links against
   * - ``ref_clk``
     - in
     - 1
     -
     - 100 MHz PLL reference
   * - ``pll_div``
     - in
     - 12
     - ``ref_clk``
     - PLL feedback divider; 14 gives 1.4 GHz
   * - ``pll_lock``
     - out
     - 1
     - ``ref_clk``
     - PLL locked, synchronized to ``ref_clk``
   * - ``core_rst_n``, ``ref_rst_n``, ``dma_rst_n``
     - in
     - 1
     - asynchronous
     - Active-low reset of each clock domain
   * - ``dma_clk``
     - in
     - 1
     -
     - 1.2 GHz host DMA clock
   * - ``dma_s_valid``, ``dma_s_data``
     - in
     - 1, 576
     - ``dma_clk``
     - DMA bus from the south edge
   * - ``dma_n_valid``, ``dma_n_data``
     - out
     - 1, 576
     - ``dma_clk``
     - DMA bus to the north edge: a word taken at a ``dma_clk`` edge is on ``dma_n`` after the second edge that follows, and the receiver takes it at the third; while valid is low the data is zero, from the end of the first DMA reset on
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - Scan clock and controls; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - ``test_clk``
     - Scan chains; ``scan_out`` is 0 while ``scan_en`` is low

Descriptor word
---------------

Bits 127 to 124 give the kind: 0 is a packet, 1 a command. Any other kind is
not executed and gives an error result. Bits 123 to 120 are a tag, returned
in the result.

.. list-table:: Packet descriptor (kind 0)
   :header-rows: 1

   * - Bits
     - Field
     - Field number
   * - 119:104
     - vNIC
     - 0
   * - 103:72
     - source address group
     - 1
   * - 71:40
     - destination address group
     - 2
   * - 39:32
     - protocol
     - 3
   * - 31:16
     - source port
     - 4
   * - 15:0
     - destination port
     - 5

The key of a field is its value zero-extended to 32 bits.

.. list-table:: Command (kind 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 119:116
     - opcode
   * - 115
     - way (field-table commands)
   * - 114:112
     - field number (field-table commands)
   * - 111:100
     - address: a conjunction ID, a table index in bits 107:100, or a register number in bits 103:100
   * - 99:98
     - part: which 16-bit quarter of a 64-bit word a read returns (0 is the lowest); a register read takes bit 98 alone, 0 for the low half
   * - 97:64
     - ignored
   * - 63:0
     - write data

Bits that a command does not use are ignored: the way and field outside
field-table commands, address bits above the index or register number, the
part of a write, the data of a read and bits 63:32 of a register write.

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 0
     - ``NOP``
     - None; returns command done (type 1)
   * - 1
     - ``FIELD_WRITE``
     - Writes the 64-bit entry at index, field and way
   * - 2
     - ``FIELD_READ``
     - Returns one part of that entry
   * - 3
     - ``ATTR_WRITE``
     - Writes the attribute word of conjunctions ``address & ~1`` (data bits 31:0) and ``address | 1`` (data bits 63:32)
   * - 4
     - ``ATTR_READ``
     - Returns one part of the attribute word that holds the conjunction
   * - 5
     - ``ACC_READ``
     - Returns one part of the accumulator word that holds the conjunction
   * - 6
     - ``REG_WRITE``
     - Writes partition register ``address[3:0]`` with data bits 31:0
   * - 7
     - ``REG_READ``
     - Returns one half of a partition register
   * - 8
     - ``TOP_WRITE``
     - Writes top register ``address[3:0]`` with data bits 31:0
   * - 9
     - ``TOP_READ``
     - Returns one half of a top register

Any other opcode gives an error result. So does a field number above 5, a
register number that does not exist, a write to a read-only register, and any
command that names a bank at or above ``NUM_BANKS``: an ``ATTR_WRITE``,
``ATTR_READ`` or ``ACC_READ`` whose conjunction ID has ``address[11:8]`` of
``NUM_BANKS`` or more, and a ``FIELD_WRITE`` whose data holds a valid
reference with such a conjunction ID. A command that gives an error changes
nothing.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - tag of the descriptor word
   * - 27:26
     - type: 0 packet result, 1 command done, 2 error, 3 unused
   * - 25
     - hit (packet results); 0 in command and error results
   * - 24
     - 0
   * - 23:16
     - priority of the matching rule (packet hit), else 0
   * - 15:0
     - rule ID (packet hit), the part that was read (read commands), else 0

A packet that matches no rule gives type 0, hit 0 and zero in bits 23:0.

Tables
------

Each partition holds, per field and way, a 256-entry field table; 16 banks
(``NUM_BANKS``) of 64 accumulator words; and per bank 128 attribute words.

.. list-table:: Field-table entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - key
   * - 31:16
     - reference 1
   * - 15:0
     - reference 0

.. list-table:: Reference (16 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - valid
   * - 14:12
     - clause index
   * - 11:0
     - conjunction ID; bits 11:8 are the bank

.. list-table:: Attribute entry (32 bits, two to a word)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - clause mask
   * - 23:16
     - priority
   * - 15:0
     - rule ID

Conjunction ``c`` has its attribute entry in word ``c[7:1]`` of bank
``c[11:8]``, in bits 31:0 for even ``c`` and 63:32 for odd ``c``.

.. list-table:: Accumulator word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - epoch tag
   * - 31:0
     - four 8-bit clause bitmaps; conjunction ``c`` uses bits ``8*c[1:0]+7`` to ``8*c[1:0]``

Conjunction ``c`` has its bitmap in word ``c[7:2]`` of bank ``c[11:8]``.

Hash functions
--------------

Way 0 and way 1 of a field are indexed by two functions of the 32-bit key
``k``, with ``rotl(x, r)`` an 8-bit left rotation::

   h0(k) = k[7:0] ^ k[15:8] ^ k[23:16] ^ k[31:24]
   h1(k) = k[7:0] ^ rotl(k[15:8], 1) ^ rotl(k[23:16], 2) ^ rotl(k[31:24], 3) ^ 8'h5a

Classification
--------------

A packet is classified as follows.

1. For each field ``f`` and way ``w``, the entry at index ``hw(key)`` of table
   (``f``, ``w``) is read. The way matches when the entry's key equals the
   field's key and at least one of its references is valid. If both ways of a
   field match, only way 0 counts. Each valid reference of a matching way is
   an update (conjunction ID, clause index), so a packet gives at most twelve.
2. Each update sets bit ``clause`` of the conjunction's bitmap for this
   packet. Bitmaps start empty for every packet.
3. A conjunction is a candidate of the packet when its clause mask is not zero
   and, after one of the packet's updates, its bitmap covers the mask
   (``bitmap & mask == mask``). The mask is the one in force when that update
   is processed (see the rules on writes below).
4. The result is a hit with the rule ID and priority of the best candidate:
   the highest priority, and among equal priorities the lowest conjunction ID.
   With no candidate the result is a miss.

The host installs references before it grows a clause mask, and removes them
after it shrinks one. A packet in flight while a rule changes then matches if
both the old and the new rule match it. The host never installs one key in
both ways of a field.

Ordering of writes against packets
----------------------------------

Every command is ordered with the packets of its own port. A write affects
every packet accepted after it and no packet accepted before it, and a read
returns the value left by all earlier words of the port and none of the later
ones. Words on different ports act on different partitions, except the top
register ``SCRATCH``. Where two ports write it in the same cycle, the port
with the higher number wins, and a read in the same cycle as another port's
write, or in the cycle after it, returns the old value. The cycles here are
the cycles in which the ports accept the words.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates of one packet to one conjunction, or to one accumulator word
     - Each sees the other; the order between them is free and the result is the same
   * - Updates of consecutive packets to one accumulator word
     - The later packet never sees the earlier packet's bits (the epoch differs)
   * - ``FIELD_WRITE`` against packets in flight
     - Earlier packets read the old entry, later ones the new entry
   * - ``ATTR_WRITE`` against packets in flight
     - Earlier packets use the old mask, later ones the new mask
   * - A scrub visit and an update of the same word
     - Ordered in the bank like two updates; no update is lost
   * - ``REG_WRITE`` of ``EPOCH``
     - The next packet accepted gets the written epoch
   * - A command naming a bank at or above ``NUM_BANKS``
     - Error result, nothing changed, later words unaffected

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``EPOCH``
     - read, write
     - 0
     - Epoch of the next packet; each packet takes it and adds 1
   * - 1
     - ``SCRUB_INTERVAL``
     - read, write
     - ``0x00800000``
     - Packets between scrub visits in each bank; 0 acts as 1

Top registers
-------------

Each port sees the same registers; ``DESC_COUNT`` is its own.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - ``ID``
     - read
     - ``0x0ac10002``
     - Block identifier
   * - 1
     - ``SCRATCH``
     - read, write
     - 0
     - Free for software
   * - 2
     - ``DESC_COUNT``
     - read
     - 0
     - Words accepted on this port, modulo 2^32, this one included

Epochs and scrubbing
--------------------

An accumulator word whose tag is not the packet's epoch reads as all zero, so
nothing is cleared between packets. A tag repeats after 2^32 packets. To keep
an old word from aliasing a later packet, each bank visits one word (in
address order) every ``SCRUB_INTERVAL`` packets. The age of a word is
judged against the epoch of the newest packet that has reached the banks,
which trails ``EPOCH`` by the few packets between the ingress and the banks.
A visit rewrites a word whose tag is 2^31 or more packets older than that
epoch with that epoch XOR ``0x80000000`` as its tag and empty bitmaps. A
visit waits for an idle bank
cycle. If a further ``SCRUB_INTERVAL`` packets pass while it waits, it is
overdue and takes the next bank cycle, and the ingress holds one cycle for it.
With the reset interval every word is visited within 2^30 packets. A write
of ``SCRUB_INTERVAL`` keeps the count of packets since the last visit, so the
first visit after it can come sooner than the new interval.

Results are exact as long as no accumulator word written under an earlier
epoch value is visited by a packet with the same epoch. After a write to
``EPOCH`` that is guaranteed once each bank has completed a round of 64
visits before the epoch reaches any tag written before the write.

Flow control and latency
------------------------

``desc<n>_ready`` is high at most every other cycle, only while the top's
descriptor stations can take the word (at most one earlier word waits in
them), and never while the logic behind the port is in reset or
initializing. A word with no bank conflict, accepted while the result link is
ready, gives its result within 20 core cycles while ``SCRUB_INTERVAL`` is 2 or
more; at 0 and 1 forced visits can add one cycle. The bound holds for packets
and for commands of every kind, errors included. The latency is the number of
``core_clk`` edges from the edge at which the descriptor is accepted to the
edge at which its result is taken. The result link is ready when
``res<n>_ready`` has been high for the 16 cycles before the acceptance and
stays high until the result is taken. Results that queue behind a longer
stall delay later words.

A word has a bank conflict when it is a packet that gives one bank more
than two updates, or when it is accepted on the same port before the port's
conflict window closes. A packet that gives a bank more than two updates
moves the close to eight edges after its own acceptance, or keeps a later
close, and then two edges further for each of its updates beyond two, in
all banks. While ``SCRUB_INTERVAL`` is 3 or less, the window closes four
edges later. The edges are ``core_clk`` edges at which ``res<n>_ready`` is
high, counted between acceptances. A later word finds the
crossbar still busy with the earlier packet's excess, or the partition's
ingress held for it, because that excess is known only after the lookup,
when the next link slots have already been taken. The fourth word after the
conflicting one is still taken in before the hold reaches the pins, and
waits in the stations while the ingress is held.

Each further update to one bank, beyond two, holds the partition's ingress
one more cycle. The link's descriptor stations may take up that cycle: at
the pins the port can go on taking a word every two cycles for a while, and
the held cycles then show as ``desc<n>_ready`` low for longer at a later
slot, once the stations are full. With no bank conflict the port takes one packet every two cycles, 700 million
packets a second at 1.4 GHz. Commands take one slot each like packets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` low, or PLL lock lost
     - Every ``desc<n>_ready`` and ``res<n>_valid`` falls at once when ``core_rst_n`` falls or the PLL loses lock. In silicon, a fall of ``core_rst_n`` or of the PLL's lock output less than 0.7 ns before an edge may be seen from the next edge instead. Words in flight and their results are lost, so hold every ``desc<n>_valid`` low from before you change ``pll_div`` until the links reopen. The top and partition registers return to their reset values, and each partition clears its field tables, attribute words and accumulator words in a 256-cycle sweep after the reset ends; ``desc<n>_ready`` stays low until the sweep is over. The DMA path and ``pll_lock`` are not affected.
   * - ``dma_rst_n`` low
     - The bus takes no word from the first ``dma_clk`` edge after ``dma_rst_n`` falls. The words that it took before that edge are not lost, and each is on ``dma_n`` after the second edge after it was taken and is taken by the receiver at the third, as in normal operation, so the receiver takes the last of them at the third edge after the fall. The receiver sees ``dma_n_valid`` low from the fourth edge after the fall until it takes the first word taken after the reset, and ``dma_n_data`` is zero in every cycle in which it is low. The bus takes words again from the third edge after ``dma_rst_n`` rises, and words offered at the first two edges are lost. From then on every word taken reaches the receiver three edges later, as in normal operation. Edges are counted from the first ``dma_clk`` edge after ``dma_rst_n`` changes. In silicon, a change less than 0.7 ns before an edge may be counted from the next edge instead. The core and reference domains are not affected.
   * - ``ref_rst_n`` low
     - ``pll_lock`` falls at the first ``ref_clk`` edge after ``ref_rst_n`` falls and stays low while ``ref_rst_n`` is low. It rises at the third ``ref_clk`` edge after ``ref_rst_n`` rises, counting the first edge after the rise as the first: two edges for the reference reset's synchronizer and one for the flag's register. A pulse that ends before the next edge counts that edge as the first after both changes, so ``pll_lock`` falls there and rises two edges later. This holds while the PLL stays locked, since ``ref_rst_n`` does not reach the PLL. Edges are counted from the first ``ref_clk`` edge after ``ref_rst_n`` changes; in silicon, a change less than 0.7 ns before an edge may be counted from the next edge instead. The divider register has no reset and keeps sampling ``pll_div``, so the core clock is not disturbed.

No port accepts a word while the logic behind it is in reset, and the core
link ports stay closed until every stage of the core reset distribution has
released and the partitions have finished their sweeps. All four links then
reopen together, at the 265th ``core_clk`` edge after the reset ends (after
``core_rst_n`` rises, or after the PLL locks again), and a word offered at
that edge is accepted normally.

PLL
---

The PLL multiplies ``ref_clk`` by ``pll_div``. It raises its lock flag a
fixed number of reference cycles after the divider is stable, and drops it at
once when the divider changes. The simulation model gives a 714 ps core clock
for ``pll_div`` = 14 and locks 16 reference cycles after the divider is
stable. ``pll_lock`` follows the PLL's lock flag three ``ref_clk`` edges
later, so with the simulation model it falls at the fourth ``ref_clk`` edge
after ``pll_div`` changes and rises at the 21st edge after its last change,
counting the first edge after a change as the first.

Test mode
---------

With ``test_mode`` high every clock root takes ``test_clk``, the reset
synchronizers are bypassed so that each reset comes straight from its reset
port, and ``scan_en`` selects shifting. The registered reset stages are
scanned like other registers. Functional mode holds ``test_mode`` and
``scan_en`` low. Hold ``core_rst_n``, ``dma_rst_n`` and ``ref_rst_n`` high
while you shift, because the shift timing assumes them inactive.
