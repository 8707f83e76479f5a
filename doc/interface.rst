Kiln-HJP interface
==================

The engine takes probe tuples on one AXI4-Stream input, reads buckets of a
chained hash table through two AXI4 read ports and returns one result for
every matching slot on one AXI4-Stream output. Configuration and counters are
reached over a register ring on ``clk_ring``. Test access is through the TAP
on ``tck`` and the scan ports.

Everything below is what can be seen at the pins of ``hjp_engine`` and, for
integration of the hardened partition, at the pins of ``hjp_slice``. A number
that verification needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Minimum reset length
   * - ``clk_core``
     - 1.0 ns (10 ns in scan shift)
     - ``rst_core_n``
     - 16 ``clk_core`` cycles
   * - ``clk_ring``
     - 4.0 ns (10 ns in scan shift)
     - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
   * - ``tck``
     - 20 ns
     - ``trst_n``
     - 20 ns, with or without ``tck`` edges

The three clocks are asynchronous to each other. Each reset is active low,
asserted asynchronously and released synchronously inside the engine. The
minimum lengths cover the reset synchronizer, the opening of every clock gate
and the four-phase handshakes between the clocks. Resets may be applied in any
order and any overlap. After power-up, ``clk_ring`` must have run for at
least 8 cycles while ``rst_core_n`` is low before ``rst_core_n`` first
ends, so that every ring node has answered or passed on the packets of its
power-up state, and ``trst_n`` must be applied, because only it clears a
BIST run that the TAP's power-up state starts when ``rst_core_n`` ends.

While ``rst_core_n`` is low, ``s_axis_probe_tready``, ``m_axis_result_tvalid``,
``m_axi_mem*_arvalid`` and ``m_axi_mem*_rready`` are low from the moment the
reset is asserted, and no transfer is accepted. While ``rst_ring_n`` is low,
``ring_out_valid`` is low and ``ring_in_*`` is ignored.

What each reset does alone:

- ``rst_core_n`` clears every probe in flight, the scoreboards, the result
  FIFOs, the counters and the configuration registers (to the reset values
  below). It is also ARESETn of both memory ports and both streams: the memory
  network and the stream partners are reset with it, and no read may be
  outstanding after it. The filter contents are kept, except that a reset
  during a filter clear or a build beat leaves them unknown. A packet for a
  node that the node holds when the reset comes, or takes before the second
  rising edge of ``clk_ring`` after the reset ends, is sent on with ``ack``
  set and its own data, and the core does not carry it out. The reset sets
  the registers to their reset values in any case, so only a clear that the
  core had already started before the reset acts, and it leaves the filter
  unknown. A packet taken at the second or third edge is either carried out
  or answered so, and ``ack`` does not tell which. From the fourth edge on,
  accesses are carried out. A read that is not carried out returns an
  unspecified value.
- ``rst_ring_n`` clears the ring nodes and drops every packet on the ring. It
  never changes a configuration register or a counter. A write that is being
  handed to the core when the reset comes is applied whole or not at all.
- ``trst_n`` puts the TAP into Test-Logic-Reset with IDCODE in the
  instruction register at once, without a ``tck`` edge. A memory BIST run
  stops within 4 ``clk_core`` cycles and frees the memories. From the
  fifth rising edge of ``clk_core`` after ``trst_n`` falls, the run no
  longer holds ``s_axis_probe_tready`` low.

Probe input
-----------

AXI4-Stream slave on ``clk_core``. A beat carries two tuples.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``s_axis_probe_tvalid``
     - 1
     - beat valid
   * - ``s_axis_probe_tready``
     - 1
     - beat accepted when both are high
   * - ``s_axis_probe_tdata``
     - 256
     - lane 0 key [63:0], lane 0 row ID [127:64], lane 1 key [191:128],
       lane 1 row ID [255:192]
   * - ``s_axis_probe_tuser``
     - 3
     - [0] lane 0 valid, [1] lane 1 valid, [2] build beat

A beat with no valid lane is accepted and dropped. In a build beat each valid
lane's key is inserted into the filter, and the row IDs are not used. An insert
is complete before the next beat is looked up, so every probe accepted after a
build beat sees its keys, and no probe accepted before it does. ``tready`` is
low while a build beat or a filter clear is in progress, and during a memory
BIST run.

Result output
-------------

AXI4-Stream master on ``clk_core``. A beat carries one or two results.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``m_axis_result_tvalid``
     - 1
     - beat valid
   * - ``m_axis_result_tready``
     - 1
     - beat taken when both are high
   * - ``m_axis_result_tdata``
     - 256
     - lane 0 row ID [63:0], lane 0 payload [127:64], lane 1 row ID [191:128],
       lane 1 payload [255:192]
   * - ``m_axis_result_tuser``
     - 2
     - [0] lane 0 valid, [1] lane 1 valid

Lane 1 is valid only when lane 0 is. The order of results is free, within a
probe and between probes. Every result is given exactly once.

The merge serves the slices in turn. Each slice has a one-result buffer in
front of the output register. When the output register is free, the next beat
takes the first two slices whose buffer holds a result, counting from the
slice after the last one taken (slice 3 is followed by slice 0), the first
into lane 0 and the second into lane 1. After ``rst_core_n`` the count starts
at slice 0, as if slice 3 had been taken last. It moves only when a beat is
formed, so cycles without a result leave it where it was. The output register is free when it is empty or
its beat is taken in the same cycle, so while ``tready`` is low one beat is
held and the next is formed only in the cycle that the held beat is taken.

Hash and filter
---------------

Each key is hashed with CRC-32C (reflected polynomial 0x82F63B78, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over its eight bytes, key[7:0] first.
For the key 0x0706050403020100 the hash is 0x8A2CBC3B, as the reference model
computes (the check value of CRC-32C over the ASCII string "123456789" is
0xE3069283). The hash bits are used as follows.

.. list-table::
   :header-rows: 1

   * - Use
     - Hash bits
   * - slice (steering value)
     - [1:0]
   * - bucket index, before the slice's mask
     - [25:2]
   * - filter block
     - [31:24]
   * - filter bit positions in the block
     - [7:0], [15:8], [23:16]

The filter holds 256 blocks of 256 bits. A probe passes when all three of its
bits are set in its block, or when ``CTRL.bypass`` is 1. A probe that fails
the filter is dropped without a result. An insert sets the three bits.

A filter clear is started by a write of 1 to ``CMD.clear`` of the top node. It
zeroes every block. From the cycle after the core takes the command until the
last block is written, ``s_axis_probe_tready`` is low. Probes accepted up to
and including the cycle that the core takes the command see the old filter,
and probes accepted after it see the cleared one. A clear takes 256
``clk_core`` cycles after the probes ahead of it have left the filter.
``CMD.clear`` reads 1 while a clear is in progress. A write of 1 to
``CMD.clear`` while a clear is in progress does nothing.

After power-up the filter contents are unknown. ``CTRL.bypass`` resets to 1,
so an engine that is not configured passes every probe. A memory BIST run that
ends with done set and fail clear leaves every filter block at 0, as a clear
does, because March C- ends by reading 0 at every address. Leaving the MBIST
instruction after done keeps the blocks at 0. With
``CTRL.bypass`` at 0 no probe then passes until keys are inserted.

Hash table and buckets
----------------------

Slice k serves the probes whose hash bits [1:0] equal k, with its own table.
A probe's first bucket address is

    ``TABLE_BASE + ((hash[25:2] & BUCKET_MASK) * 64)``

taken to 40 bits. A read is one beat of 64 bytes: ARLEN 0, ARSIZE 6 and ARBURST
INCR, which are the AXI4 defaults and have no pins. A bucket is one R beat.

.. list-table::
   :header-rows: 1

   * - R data bits
     - Field
   * - [128i+63 : 128i]
     - key of slot i (i = 0, 1, 2)
   * - [128i+127 : 128i+64]
     - payload of slot i
   * - [384+i]
     - slot i valid
   * - [447:387]
     - not used
   * - [511:448]
     - next-bucket address; bits [39:6] are used, and a value whose bits
       [39:6] are zero ends the chain

A slot matches when its valid bit is set and its key equals the probe's key.
Each match gives one result (probe row ID, slot payload). Every matching slot
of every bucket of the chain gives a result, also when a key appears in
several slots.

A probe reads at most ``CHAIN_LIMIT`` buckets. If the last bucket it may read
has a non-zero next address, the probe ends after that bucket's results and
``CHAIN_ERRORS`` counts one. A bucket whose RRESP is not OKAY gives no result,
ends its probe and counts in ``RESP_ERRORS`` alone, also on the last bucket
that ``CHAIN_LIMIT`` allows. Results of the probe's earlier buckets stand.

Memory ports
------------

Two AXI4 read masters on ``clk_core``, ``m_axi_mem0_*`` for slices 0 and 1 and
``m_axi_mem1_*`` for slices 2 and 3.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Direction
     - Meaning
   * - ``arvalid``, ``arready``
     - 1, 1
     - out, in
     - address handshake
   * - ``araddr``
     - 40
     - out
     - bucket byte address, 64-byte aligned
   * - ``arid``
     - 7
     - out
     - [6] slice of the pair (0 for slice 0 or 2), [5:0] scoreboard entry
   * - ``rvalid``, ``rready``
     - 1, 1
     - in, out
     - data handshake
   * - ``rid``
     - 7
     - in
     - as ``arid``
   * - ``rdata``
     - 512
     - in
     - bucket
   * - ``rresp``
     - 2
     - in
     - OKAY is 0; any other value is an error

``rready`` rises within four ``clk_core`` cycles after ``rst_core_n`` rises
and stays high until ``rst_core_n`` falls. Reads may return in any
order. The engine has at most 64 reads outstanding for each slice and never
two with the same ID. An R beat whose ID has no read outstanding is outside
the protocol and its outcome is not specified. A port issues at most one read
a cycle, and alternates between its two slices while both have one waiting.
When both have a read waiting, the port issues first the one from the slice
that it did not serve last. Cycles without a read leave this choice as it
was, so after an idle gap of any length the slice served last waits. After
``rst_core_n`` the even slice (0 or 2) counts as served last.

Each port holds up to two reads of each slice in a request buffer and one
read in its AR pin register. In every cycle in which the pin register is
empty or its read is taken, the port loads it with the chosen read, either
from a buffer or as a slice hands it over in that cycle, so a read handed
over to an empty buffer and chosen at once shows on ``arvalid`` in the next
cycle. A slice can hand over a read in every cycle except those that follow
a cycle that left both places of its buffer full.

Throughput
----------

With ``arready`` high and R beats returned 128 cycles after their AR
handshake, the engine sustains close to two probes a cycle when the probes are
spread evenly over the four slices and each has one bucket. Each slice holds an
entry from the cycle that its read is issued until the cycle that its bucket's
key is read, which is 3 cycles longer than the memory latency, so the rate is
4 x 64 / 131 = 1.954 probes a cycle. At a memory latency of 125 cycles the
entry is held 128 cycles and the rate is 2.0.

A bucket that arrives with no other bucket in compare, an empty match queue
and three free FIFO places has all of its results in the result FIFO within
6 cycles of its arrival at the slice. The FIFO takes one result a cycle, so a bucket with three matches
behind another one waits for the write port.

At the engine's pins, a bucket whose R handshake comes while no other result
is in the engine, with ``m_axis_result_tready`` high, has every one of its
results taken on the result output within 11 ``clk_core`` cycles of its R
handshake. This holds whether or not its slice has other probes in flight.

Replay
------

A slice never stalls an R beat. A bucket with an OKAY response is taken only
when three places can be reserved in both the result FIFO and the match
queue, counting places reserved by buckets still in compare. Otherwise the
bucket is dropped, ``REPLAYS`` counts one and the entry reads the same
address again later. A bucket with an error response reserves nothing and
is always taken. A replayed bucket gives its results once, when it is
taken.

While a dropped bucket waits for its replay, its slice issues no read for a
new probe, from the third ``clk_core`` cycle after the bucket was dropped
until a bucket of its entry is taken. Reads of chain buckets and of replays
go on. A dropped bucket is therefore taken before every probe whose first
read its slice issues from then on, and at most 65 other probes of its
slice finish ahead of it: those in the other 63 entries and two that the
slice can take in the two cycles after the drop. A read of the next bucket of a chain, or of a replayed
bucket, is issued before a new probe.

Register ring
-------------

A packet moves one node a ``clk_ring`` cycle, and the top node holds it two
cycles more. The nodes are, in ring order, the top (node 0) and slices 0 to 3
(nodes 1 to 4). ``ring_in_*`` and ``ring_out_*`` have the same fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - packet present in this cycle
   * - ``write``
     - 1
     - 1 write, 0 read
   * - ``ack``
     - 1
     - set by the node that took the packet
   * - ``hops``
     - 3
     - nodes to pass before the target
   * - ``addr``
     - 6
     - register address in the target node
   * - ``data``
     - 32
     - write data, or read data once ``ack`` is set

A node passes a packet with ``ack`` set unchanged, and one with ``hops`` not
zero with ``hops`` decreased by one. A packet with ``ack`` clear and ``hops``
zero is taken: the node hands the access to ``clk_core`` through a four-phase
request and acknowledge, and then sends the packet on with ``ack`` set and,
for a read, the register's value in ``data``. A packet that reaches
``ring_out`` with ``ack`` clear named no node.

The ring master keeps one packet in flight. A node that holds a packet drops
every other packet that reaches it until it has sent its own. A write is
applied in the core before its packet leaves the node. A read takes the
node's value at the rising edge of ``clk_core`` that ends the cycle in which
the access is issued (see ring latency below), so it returns what the
register held in that cycle. A write to a read-only or unused address, and
a read of an unused one, are acknowledged and do nothing; such a read returns
0. Bits of a register that its table does not name are ignored on write and
read as an unspecified value. Counters are 32 bits, count up from 0 after ``rst_core_n`` and wrap.

Ring latency is counted in ``clk_ring`` cycles, from the rising edge at which
a node samples ``ring_in_valid`` high to the rising edge at which its
``ring_out_valid`` is first sampled high for the same packet. It holds with
the clocks at the periods above, where a ``clk_ring`` cycle is four
``clk_core`` cycles, while both resets are high. A read and a write take the
same time in every node.

.. list-table::
   :header-rows: 1

   * - Path
     - Edges apart
     - Edges together
   * - packet passed by a slice node
     - 1
     - 1
   * - packet passed by the top node
     - 3
     - 3
   * - access in a slice node
     - 8
     - 8 or 9
   * - access in the top node
     - 10
     - 10 or 11
   * - engine, ``ring_in`` to ``ring_out``, packet naming no node
     - 7
     - 7
   * - engine, ``ring_in`` to ``ring_out``, access in any node
     - 14
     - 14 or 15

A passed packet crosses no clock, and its latency is exact. In an access the
node hands the packet to the core. The request passes two synchronizer stages
into ``clk_core``, the access is issued in the next cycle, and the acknowledge
rises in the cycle after that and passes two stages back into ``clk_ring``.
The node then lowers the request, waits for the acknowledge to fall in the
same way and sends the packet on. This takes exactly 8 cycles while every
rising edge of ``clk_core`` is clear of the sampling window of the
``clk_ring`` rising edges (edges apart). When a ``clk_core`` edge falls
within that window (edges together), the acknowledge can rise at a
``clk_ring`` edge and be taken one cycle later. The falling acknowledge
reaches the node at least one ``clk_core`` cycle before the ``clk_ring`` edge
that samples it and adds nothing. Because the clocks are asynchronous, 9
cycles in a node (15 at the engine's pins) is the bound for an access and 8
(14) is its minimum. A packet that a node answers during a ``rst_core_n``,
as stated above, is not bound by these figures.

Top node (node 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x484A0001
     - engine identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] bypass: every probe passes the filter
   * - 0x02
     - ``CMD``
     - RW
     - 0
     - [0] clear: write 1 to clear the filter; reads 1 while clearing
   * - 0x08
     - ``PROBES_IN``
     - RO
     - 0
     - probe tuples accepted
   * - 0x09
     - ``BUILD_IN``
     - RO
     - 0
     - build tuples accepted
   * - 0x0A
     - ``FILTER_PASS``
     - RO
     - 0
     - probes that passed the filter, bypassed ones included
   * - 0x0B
     - ``RESULTS_OUT``
     - RO
     - 0
     - results sent on the result output

Slice node (nodes 1 to 4):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x484A0202
     - slice identification: [31:16] 0x484A, [15:8] revision, [7:0] 0x02
   * - 0x01
     - ``TABLE_BASE_LO``
     - RW
     - 0
     - table base bits [31:6]; bits [5:0] read 0
   * - 0x02
     - ``TABLE_BASE_HI``
     - RW
     - 0
     - table base bits [39:32] in [7:0]
   * - 0x03
     - ``BUCKET_MASK``
     - RW
     - 0x00FFFFFF
     - [23:0] mask on hash bits [25:2]
   * - 0x04
     - ``CHAIN_LIMIT``
     - RW
     - 16
     - [7:0] buckets a probe may read; 0 means 256
   * - 0x08
     - ``PROBES``
     - RO
     - 0
     - probes taken from the top
   * - 0x09
     - ``BUCKETS``
     - RO
     - 0
     - buckets taken, including those with an error response; replays not
       counted
   * - 0x0A
     - ``RESULTS``
     - RO
     - 0
     - results written to the result FIFO
   * - 0x0B
     - ``REPLAYS``
     - RO
     - 0
     - buckets dropped for replay
   * - 0x0C
     - ``CHAIN_ERRORS``
     - RO
     - 0
     - probes ended by the chain limit
   * - 0x0D
     - ``RESP_ERRORS``
     - RO
     - 0
     - probes ended by an error response
   * - 0x0E
     - ``BUSY``
     - RO
     - 0
     - [6:0] scoreboard entries busy, two cycles behind; at most 64
   * - 0x0F
     - ``ENTRY_WAITS``
     - RO
     - 0
     - ``clk_core`` cycles in which no entry could be given to a new probe

The slice's revision is 2. Revision 1 reads ``ID`` as 0x484A0102, counts
``ENTRY_WAITS`` by an earlier rule that also looked at the read request
register, and can read 65 in ``BUSY`` for a cycle. Revision 0 reads
0x484A0002 and has no ``ENTRY_WAITS``, so a read of 0x0F returns 0 there.
The top node's ``ID`` is the same in all three.

Counter timing
~~~~~~~~~~~~~~

An event is at the rising edge of ``clk_core`` at which it is sampled, such
as the edge of a handshake. A read includes an event exactly when its value
is taken at the edge given below, counted after the event's edge, or at a
later one. Both lanes of a beat count at the beat's edge.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Included from
   * - ``PROBES_IN``, ``BUILD_IN``
     - the beat's handshake on ``s_axis_probe``
     - the second edge
   * - ``FILTER_PASS``
     - the handshake of the passing probe's beat on ``s_axis_probe``
     - the sixth edge while nothing ahead of the beat is held, later
       otherwise, and at the latest the edge at which the slice takes the
       probe (Slice ports)
   * - ``RESULTS_OUT``
     - the beat's handshake on ``m_axis_result``
     - the second edge
   * - ``PROBES``
     - the slice takes the lane (Slice ports)
     - the first edge
   * - ``BUCKETS``, ``REPLAYS``, ``RESP_ERRORS``
     - the bucket's R handshake on its memory port
     - the third edge
   * - ``CHAIN_ERRORS``
     - the R handshake of the bucket at the chain limit
     - the fourth edge
   * - ``RESULTS``
     - the result is written into the result FIFO
     - the first edge

A bucket that arrives as in Throughput has its results written into the
FIFO one a cycle, so ``RESULTS`` includes the first from the fifth edge
after its R handshake, the second from the sixth and the third from the
seventh. ``BUSY`` and ``ENTRY_WAITS`` are timed under Entry waits.

Entry waits
~~~~~~~~~~~

``BUSY`` and ``ENTRY_WAITS`` show how much of the time a slice's 64
scoreboard entries are all taken. ``ENTRY_WAITS`` counts the cycles in which
the slice has no entry to give to a new probe, whether or not a probe is
waiting. Both follow the entries alone. What else holds a probe back, such as
a read that the port has not taken, a re-issue, a chain update or a dropped
bucket's hold on new probes (Replay), does not enter them.

An entry is busy from the end of the cycle in which the slice takes it for a
new probe to the end of the cycle in which it is released. The slice takes
the entry in the cycle in which it loads the probe's first read into its
read request register. A probe's entry is released in the cycle after the R
handshake of the bucket that ends the probe: the last bucket of its chain, a
bucket with an error response, or the bucket at the chain limit. A replayed
bucket releases nothing. An entry released by the last bucket of its chain
or by an error response can be taken again in the cycle of its release, and
then stays busy. An entry released at the chain limit is free only from the
next cycle.

``BUSY`` reads the number of entries that are busy in the cycle that
starts three rising edges of ``clk_core`` before the edge at which the
slice's value is taken. It never exceeds 64.

``ENTRY_WAITS`` counts the ``clk_core`` cycles in which every entry is busy
at the start of the cycle and none is released in the cycle by the last
bucket of its chain or by an error response. A cycle in which an entry is
released at the chain limit counts, because that entry is free only from the
next cycle. A counted cycle appears in the register from the second rising
edge of ``clk_core`` after it, so a read returns the count of the cycles
that started three or more rising edges before the edge at which the slice's
value is taken.

At full rate with single-bucket probes and a memory latency of L cycles, 125
or more, every entry is busy through the steady state and each is released
once in every L + 3 cycles into a new probe in the same cycle. L + 3 - 64 of
every L + 3 cycles then count: 64 of 128 at 125 cycles, where the rate is
still two probes a cycle, and 67 of 131 at 128 cycles. Below 125 cycles some
entries are free, and few or no cycles count.

Seen at the pins
~~~~~~~~~~~~~~~~

Releases are exact at the pins. Takes are not, because the pins show when a
read leaves the port, not when the slice loaded it. The slice loads at most
one read a cycle into its request register, and only while the register is
empty or its read is handed to the port in the same cycle. A re-issue (the
next bucket of a chain, or a replayed bucket) goes ahead of a new probe, and
a new probe also waits while a chain update holds the bucket-address write
port. A read loaded in cycle a is handed to the port in cycle a + 1 or
later, and the port holds up to two reads of each slice in its request
buffer and one in its AR pin register (Memory ports). The read of an entry
taken in cycle a is therefore first shown on ``arvalid`` in cycle a + 2 or
later.

A probe accepted at the input is at the head of its slice's probe queue 7
cycles later while nothing ahead of it is held, and behind other probes of
its slice it reaches the head in the cycle after the one ahead of it is
taken. Of two probes of one beat for one slice, lane 0's is ahead of lane
1's. Its entry cannot be taken before it is at the head and an entry is
free or released for reuse in that cycle.

So each take lies between its earliest cycle by the last paragraph and two
cycles before its read is first shown on ``arvalid``. ``BUSY`` and
``ENTRY_WAITS`` lie between the values that they have with every take at its
latest and with every take at its earliest cycle. The two ends meet while
``arready`` is high, the port serves one slice at a time, no re-issue
waits and no dropped bucket holds new probes back (Replay), since a read
then waits nowhere. They move apart by the cycles that a
read may wait, which a read of the other slice taken first makes one, and
``arready`` held low makes up to its length. While ``arready`` is held low
the slice takes no entry once its request register and the port's places
for it are full. If every entry is busy by then, every cycle counts up to
the release of an entry by the last bucket of its chain or an error
response, and counting stops from that cycle. A release at the chain limit
still counts in its own cycle and stops the count from the next.

Resets, BIST and scan
~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` clears both registers and every entry. No cycle is counted
from the moment the reset is asserted until it ends, and a read in the first
ring access after the reset returns the cycles counted since its end. The
counter wraps from 0xFFFFFFFF to 0 like the other counters. ``rst_ring_n``
and ``trst_n`` do not act on either register: ``BUSY`` goes on following the
entries and ``ENTRY_WAITS`` goes on counting.

A memory BIST run takes the slice's macros as soon as it starts. It stops
the probe input, and the reads of probes already in the slice go on, but
while the run lasts their next-bucket addresses, keys and results are not
specified. Each entry is released as its returned bucket says (last bucket,
error response or chain limit), and both registers follow the entries as
above. Scan shift loads both registers with chain data.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A write of ``CTRL.bypass`` applies to probes accepted after its packet has
left the ring, and probes accepted before the packet entered the ring use the
old value. A write of ``TABLE_BASE``, ``BUCKET_MASK`` or ``CHAIN_LIMIT``
applies to probes accepted after its packet has left the ring, and a probe
accepted before then may use either value for each of its buckets. A probe
accepted while the packet is in the ring may use either value.

TAP
---

IEEE 1149.1 port on ``tck``: ``tms``, ``tdi``, ``tdo`` and ``trst_n``. The
instruction register is 4 bits, captures 0b0001 in Capture-IR and holds
IDCODE after Test-Logic-Reset. ``tdo`` changes on the falling edge of ``tck``
and is driven at all times, with the last bit shifted out while no register
is shifting. ``trst_n`` sets ``tdo`` to 0 at once, and it stays 0 until the
next Shift-IR or Shift-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x04A50001
   * - 0x8
     - MBIST
     - 10 bits: [4:0] done, [9:5] fail
   * - 0xF and every other code
     - BYPASS
     - 1 bit

While MBIST is the current instruction the five memory BIST controllers run,
one at the top for the filter macros and one in each slice for its five
macros. Bit 0 of ``done`` and ``fail`` is the top's and bit k+1 is slice k's.
Each controller runs March C- over its macros at ``clk_core`` and then sets
done, and fail if any read differed. The status is captured in Capture-DR and
bit 0 is shifted out first. It crosses into ``tck`` through a two-stage
synchronizer and is taken only when two successive samples agree in all ten
bits. A Capture-DR at a rising edge of ``tck`` therefore captures the status
as it stood at the rising edges three and four edges before it, when these
two samples are equal, and otherwise what a Capture-DR one edge earlier would
have captured. Leaving the instruction, or ``trst_n``, stops the controllers
and clears their status. A ``rst_core_n`` while MBIST is the current
instruction also clears every controller's status, at the first rising edge
of ``clk_core`` after ``rst_core_n`` falls, and a new run starts when the
reset ends. A run takes less than 20,000 ``clk_core`` cycles. From the start
of a run until the next ``rst_core_n`` or ``trst_n`` the probe input accepts
nothing. A run that starts while the engine is not idle (Idle cycles)
leaves the probes in flight and the results waiting in the slices
unspecified, so ``rst_core_n`` must then be applied before traffic. A run stopped before done leaves the filter contents
unknown, so the filter must then be cleared.

Scan
----

``scan_en`` and ``test_mode`` are low in functional use. With both high, the
flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``, clocked by
``clk_core`` and ``clk_ring`` at 100 MHz, with every clock gate open. Chains 0
to 3 are in the top and chains 4+3k to 6+3k in slice k. TAP flops and reset
synchronizers are on no chain. ``scan_out`` is 0 in functional use.

With ``test_mode`` high and ``scan_en`` low, every clock gate is open and
every flop takes its functional input. The engine then works at its ports as
in functional use, except for ``scan_out``, which is unspecified, and for
values that this interface leaves open, such as ``araddr`` while ``arvalid``
is low. Only power differs otherwise.

Idle cycles
-----------

Every enable of the 24 SRAM macros is low in every idle ``clk_core`` cycle.
These are ``ren_in`` and ``wen_in`` of the 20 register files in the slices,
and ``ce_in`` and ``we_in`` of the four filter macros. A cycle is idle when it
and the 32 ``clk_core`` cycles before it each meet all of the following at
the pins:

- ``rst_core_n`` is high, and ``scan_en`` and ``test_mode`` are low.
- ``s_axis_probe_tready`` is high and ``s_axis_probe_tvalid`` is low.
- ``m_axis_result_tvalid`` is low.
- ``m_axi_mem0_arvalid``, ``m_axi_mem1_arvalid``, ``m_axi_mem0_rvalid`` and
  ``m_axi_mem1_rvalid`` are low, and every read has had its R beat.
- No ring packet is in flight. A packet is in flight from the ``clk_ring``
  cycle in which ``ring_in_valid`` is high until ``ring_out_valid`` is high
  or ``rst_ring_n`` is low.
- The TAP has passed through ``trst_n`` or Test-Logic-Reset since power-up,
  and its instruction register does not hold MBIST.

A filter clear, a build beat and a memory BIST run hold
``s_axis_probe_tready`` low, so their cycles are never idle. The 32 cycles
cover the longest stretch from a handshake at the pins to the last macro
access that it causes, such as the entry writes of a probe some cycles after
its beat was accepted. What the enables do in reset is not specified.

Slice ports
-----------

The hardened slice has these pins. All but the ring's are on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Bits
     - Direction
     - Meaning
   * - ``clk_core``, ``rst_core_n``, ``clk_ring``, ``rst_ring_n``
     - 1 each
     - in
     - clocks and raw resets; the slice has its own synchronizers
   * - ``wake``
     - 1
     - in
     - the top holds a probe for this slice
   * - ``probe_valid``
     - 2
     - in
     - lane valid for this slice
   * - ``probe_ready``
     - 1
     - out
     - room for two tuples; independent of ``probe_valid``
   * - ``probe_key``, ``probe_row``
     - 128 each
     - in
     - lane 1 in [127:64], lane 0 in [63:0]
   * - ``probe_hash``
     - 64
     - in
     - lane 1 in [63:32], lane 0 in [31:0]
   * - ``ar_valid``, ``ar_ready``
     - 1, 1
     - out, in
     - read request
   * - ``ar_addr``
     - 40
     - out
     - bucket address
   * - ``ar_id``
     - 6
     - out
     - entry
   * - ``r_valid``
     - 1
     - in
     - bucket present; never stalled
   * - ``r_id``, ``r_resp``, ``r_data``
     - 6, 2, 512
     - in
     - as the memory port
   * - ``res_valid``, ``res_ready``
     - 1, 1
     - out, in
     - result handshake
   * - ``res_row``, ``res_payload``
     - 64 each
     - out
     - result
   * - ``mbist_run``
     - 1
     - in
     - BIST level, already in ``clk_core``
   * - ``mbist_done``, ``mbist_fail``
     - 1, 1
     - out
     - BIST status, in ``clk_core``
   * - ``ring_in_*``, ``ring_out_*``
     - 44 each
     - in, out
     - ring, on ``clk_ring``
   * - ``scan_in``, ``scan_out``
     - 3 each
     - in, out
     - the slice's chains
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - test controls

A lane is taken when its ``probe_valid`` bit and ``probe_ready`` are high in
one cycle. The top raises the ``probe_valid`` bits of a beat only when every
slice that the beat addresses showed ready in the cycle before, and holds each
slice's bits until that slice takes them, so the slices of one beat may take
their lanes in different cycles. An idle slice holds ``probe_ready`` low
until the cycle after ``wake`` rises, because its root clock gate is closed.
