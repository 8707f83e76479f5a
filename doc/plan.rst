Kiln-HJP implementation plan
============================

Kiln-HJP is the hash-join probe engine of an analytics accelerator that
carries eight of them. It takes probe tuples (64-bit key, 64-bit row ID) two
per beat, hashes each key with CRC-32C, tests the hash against a blocked Bloom
filter of the build keys and steers the survivors by hash bits to one of four
probe slices. A slice turns the hash into a bucket address, holds the probe in
a 64-entry completion scoreboard while its 64-byte bucket is read from HBM,
follows the bucket chain and compares the keys. Matches go to a result FIFO,
and the top merges them two per beat onto the result stream.

The engine is built in ASAP7 at 1.0 GHz as four copies of one hardened slice
under a top level. What is seen at the pins, the formats and the register map
are specified in the Kiln-HJP interface document. This note derives the
structure, the sizes, the clocking, the floorplan and the budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Signal layers
     - Supply layers
     - Cells, first estimate
     - Cells, first synthesis
     - Cells placed
   * - engine
     - ``hjp_engine``
     - 1
     - M1 to M7
     - M1 to M9
     - 17,000 own
     - 22,935 own
     - 39,979 own
   * - slice
     - ``hjp_slice``
     - ``u_slice0`` to ``u_slice3``
     - M1 to M6
     - M1 to M6
     - 26,000 each
     - 19,031 each
     - 22,217 each

The first synthesis (``make synth-slice`` and ``make synth-engine`` at the
slow corner, macros not counted) corrects the estimates. The slice came out
27% under its estimate: its flops (4,825) are mostly the probe queue, the
match queue and the compare registers, and the scoreboard's own logic is
small. The top came out 35% over, because every pin interface is registered
with a skid buffer and the tuples wait in a five-entry delay line while the
filter is read (5,959 flops). The unique total, 41,966 cells, is within 3%
of the first 43,000. Scan flops and repair add to both levels in layout.

Placed, the engine holds 4 x 22,217 + 39,085 = 127,953 cells (slice run 16
and engine run 13, counted by ``scripts/cell_classes.py`` from the final
DEFs, fill, taps and decaps apart). This is the corrected estimate against
the 121,000 planned. A slice adds 3,330 cells to its 18,887 synthesized, of
them 1,329 repeaters, 974 port buffers, 343 hold buffers and 283 clock tree
cells. The top adds 16,348 to its 22,737. Of these 14,465 are repeaters, and
two thirds of them carry the wide buses from the pin edges to the slices'
pins at the centre channel: the R data of both memory ports from the north
edge and on to two slices each, the probes from the west edge to four
slices, and the results back. The runs that took the hold buffers of both
levels from 9,205 to 2,814 are recorded in ``runs/slice_route_14.rst`` and
``runs/engine_route_11.rst``. Engine run 13 has 1,001 hold buffers at the
top, 2,373 in all.

Slice k takes the probes whose steering value (hash bits [1:0]) is k. Slices
0 and 1 share memory port 0, slices 2 and 3 share memory port 1. The slice is
tested where it stands, by the engine's testbench, as ``dut.u_slice0``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - mbist
     - Clocks
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - 1.0 ns
     - datapath, scoreboards, filter, memory BIST
   * - ``clk_ring``
     - 4.0 ns
     - 10 ns
     - 4.0 ns
     - ring nodes and their shadow registers
   * - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - TAP controller and its data registers

The clocks are asynchronous to each other. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV, 30 ps setup and 10 ps hold
uncertainty on every clock.

Each clock has an active-low reset that is asserted asynchronously and
released through a two-stage reset synchronizer in each partition. The
synchronizer flops are the only flops with an asynchronous clear, except the
TAP state and instruction registers, which IEEE 1149.1 requires to clear on
``trst_n`` without a ``tck`` edge. All of them stay off the scan chains. Every
other register is reset synchronously, because no ASAP7 scan flop has a reset
pin and the scan mux must come ahead of the reset. Every register keeps the
priority scan shift over synchronous reset over load enable, as in Test des
circuits intégrés VLSI (A. Greiner), section "Test des circuits séquentiels :
le scan-path", page "Registre habillé". There are no internal tri-state
buses.

The minimum reset lengths follow from what each reset must clear:

- ``rst_core_n``, 16 ``clk_core`` cycles. Two cycles release the
  synchronizer, one opens each slice root gate (the root enable register is
  held set during reset, so the synchronous reset reaches every flop), and the
  deepest pipeline to be flushed is the filter's read-modify-write. Sixteen
  cycles leave margin over the 7 that this needs.
- ``rst_ring_n``, 8 ``clk_ring`` cycles (32 ns). The request of a four-phase
  handshake falls at the first ``clk_ring`` edge of the reset. It reaches the
  core through two ``clk_core`` stages, the core drops its acknowledge, and
  that must be back through the two ``clk_ring`` stages before the ring side
  may raise a new request. This is at most 2 + 3 ns + 2 ring cycles, under 5
  ring cycles.
- ``trst_n``, 20 ns. It clears the TAP at once. The MBIST level that it
  removes reaches the controllers through two ``clk_core`` stages, so a run
  stops within 4 ``clk_core`` cycles.

``rst_core_n`` is also ARESETn of both memory ports and both streams. The
memory network and the stream partners are reset with it, so no read is
outstanding across a core reset. The integration notes say so, and the
testbench's memory model drops its queued reads on this reset. What each
reset alone does is given in the interface document, section "Clocks and
resets".

Modes:

- func: ``scan_en`` and ``test_mode`` low.
- shift: ``scan_en`` and ``test_mode`` high. Every clock gate is open through
  its test enable, and ``clk_core`` and ``clk_ring`` shift at 100 MHz.
- mbist: the BIST controllers run every macro at ``clk_core``. The TAP starts
  them and reads their status. The constraints are those of func.

Units
-----

Top level, in pipeline order:

#. probe_in: a skid buffer at the pins.
#. hash: CRC-32C of each lane's key, one stage of XOR trees.
#. filter: 256 blocks of 256 bits, three bit tests per key in one block.
   Copy A serves lane 0 and copy B lane 1, so both lanes test in one cycle.
   A copy is two 256x128 macros read at the same address. An insert writes
   both copies by read-modify-write and holds the input until written. A clear
   holds the input until its last address is written. The filter takes only
   the two hashes and returns a pass bit per lane, while the tuples wait in a
   delay line.
#. steer: a broadcast probe bus into each slice with both lanes, a valid bit
   per lane for that slice, and the hashes. A wake flop per slice is set while
   the top holds a probe for it.
#. mem_port0, mem_port1: a round-robin AR arbiter between the two slices of a
   port and routing of R beats by RID[6]. Both directions are registered at
   the pins, and the arbiter inserts no idle cycle while a slice has a
   request.
#. result_merge: packs up to two results per beat from the four slices.
#. ring node, TAP, top BIST controller, reset synchronizers and clock gates.

Slice, in pipeline order:

#. probe_queue: takes up to two tuples a cycle and releases one.
#. bucket_addr: table base plus the masked bucket index times 64.
#. scoreboard: a 64-entry busy bitmap. It picks a free entry and marks it
   busy in the cycle that the AR is issued, and can pick an entry in the
   cycle that it is released. An entry is released in the cycle that its last
   bucket's key and row ID are read.
#. issue: at most one AR a cycle. A re-issue (the next bucket of a chain, or a
   replay) wins over a new probe.
#. compare: an R beat reads the entry's key and row ID in its arrival cycle,
   compares the key with the three slots one cycle later and passes the
   matches to the match queue.
#. chain: a non-zero next address is written into the entry and queued for
   re-issue. A chain longer than ``CHAIN_LIMIT`` ends its probe with an error
   count.
#. replay: an R beat is never stalled. A bucket is taken only if it can
   reserve three places in both the result FIFO and the match queue, counting
   buckets still in compare. Otherwise it is dropped and re-issued.
#. result_fifo: 128 results in two 128x64 macros, one write and one read a
   cycle.
#. ring node, counters, slice BIST controller and the slice's root clock
   gate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Read by
     - Written by
   * - entry key
     - fakeregfile_64x64
     - 1 per slice
     - compare
     - allocation
   * - entry row ID
     - fakeregfile_64x64
     - 1 per slice
     - compare
     - allocation
   * - entry bucket address
     - fakeregfile_64x64
     - 1 per slice
     - re-issue
     - allocation, chain
   * - result FIFO, row ID and payload halves
     - fakeregfile_128x64
     - 2 per slice
     - FIFO read
     - FIFO write
   * - filter, copies A and B, low and high halves
     - fakeram_256x128
     - 4 at the top
     - lookup, insert
     - insert, clear

A 1R1W macro returns unknown data when a read and a write meet on one address
at one edge, and our simulation models do the same. The allocation write of
the key and row ID is therefore registered and done one cycle after the pick,
so it never meets the read of the same entry in its release cycle. The
bucket-address macro has two writers. When allocation and a chain update meet
in one cycle, the chain update wins and the allocation waits a cycle.

Every macro sits behind a wrapper that holds its BIST mux, and its enables
are low on every cycle without an access. The kit ships simulation models
with other ports than the macros, so the project has its own. The macros'
Liberty is typical only, so every figure that rests on it is an estimate.

Throughput and sizing
---------------------

Each slice takes a quarter of two probes a cycle, 0.5 a cycle. By Little's
law an entry can be held for 64 / 0.5 = 128 cycles. Every cycle between an
entry's allocation and its reuse that is not memory latency comes out of
that, so at 128 cycles between the AR and R handshakes at the pins the goal
of 2.0 cannot be met by any design.

The requirements alone set the bound. With 550 ps of input delay on
``rvalid`` and 550 ps of output delay on ``arvalid`` in a 1 ns cycle, an R
handshake cannot free an entry for an AR handshake in the same cycle. An
entry is therefore held at least 129 cycles, and four slices of 64 entries
give at most 4 x 64 / 129 = 1.984 probes a cycle.

The RTL holds an entry 131 cycles, three more than the memory latency. We
traced entry 5 of slice 0 in the workload run, from the R handshake that
freed it to the next one:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Held in
     - What happens
   * - 0
     -
     - R handshake at the pins
   * - 1
     - R pin register
     - the bucket reaches the slice, its key is read, the entry is released
       and reused by the next probe, and the slice's AR register loads
   * - 2
     - slice AR register
     - the port's arbiter grants the read and the AR pin register loads
   * - 3
     - AR pin register
     - AR handshake at the pins
   * - 131
     -
     - R handshake, 128 cycles later

The key read costs no cycle of its own, because the entry is reused in its
release cycle. Four slices give 4 x 64 / 131 = 1.954 probes a cycle.

The first layouts held an entry 132 cycles and measured 1.939. The fourth
cycle was the request buffer in each memory port, which stored every read
before the arbiter saw it. A monitor of each slice's busy bitmap and issue
stage, added to a copy of the bench (the copy is not kept), showed every
entry of every slice busy in every cycle of the 1024-cycle window, so the
hold was the only loss. The input's ``tready`` was low for 31 cycles, one
beat each, as an effect of the full scoreboards and not a cause of their
own. The request buffer now hands a read from an empty buffer to the arbiter
in the cycle that the slice offers it, and stores it only when it is not
granted, so the slice keeps a registered ``ar_ready``. The table counts the
lost probe slots against the 2,048 that two probes a cycle give in the
window, for the hold of each design.

.. list-table::
   :header-rows: 1

   * - Cause
     - Hold (cycles)
     - Probes in window
     - Lost slots
   * - one register between R and AR, set by the port budgets
     - 129
     - 2,032.1
     - 15.9
   * - second pin register (AR and R both registered)
     - 130
     - 2,016.5
     - 15.6
   * - slice AR register
     - 131
     - 2,001.1
     - 15.4
   * - request buffer in the memory port, before the fix
     - 132
     - 1,985.9
     - 15.2
   * - free entry with no read issued (empty queue, input stalled by
       another slice, port arbitration, bucket-address macro conflict,
       pipeline bubble)
     -
     -
     - 0

The engine now sustains 1.954, the rate of a 131-cycle hold. The workload
run reads 1.959 over its 1,024-cycle window, because the window starts in a
fixed phase of the entries' reuse and holds about five more handshakes than
its share.

The latency that the engine tolerates at full rate is 125 cycles (figure
``full_rate_latency`` of the workload run, 124 before the fix). The run steps
the latency down from 127 cycles with the traffic running and measures each
step over its own window. We count a window of 1.995 or more as full rate,
because its two ends can cut off up to a beat each (0.004), while each cycle
of latency costs 0.016 near 128.

The depth stays at 64, because the 128-cycle target needs all of it. If a
slice comes out off its cell estimate, the estimate is corrected here.

At full rate each memory port carries one read a cycle, its whole R
bandwidth, so the arbiter and the R routing add no bubble. The result output
carries two results a beat, the rate of probes with one match each. Each
filter copy does one lookup a cycle for its lane.

Power
-----

The IR-drop limit is 3% per rail at 1.25 times full-load power, which is 2.4%
at full load because static drop scales with current. The drops of the two
levels add, so the limit is split as 2.0% for the top and 0.4% for a slice.
For IR analysis a 1R1W macro draws 1.5 mW and a 256x128 macro 4 mW.

A slice carries M1 and M2 rails and straps up to M6, with its supply pins on
M6. The top adds straps on M7, M8 and M9 and joins the slices at M6. Supply
enters from bumps on a 50 um pitch over the whole block, VDD and VSS
alternating, and these are given to sign-off as the power sources. M9 is
thin (0.4 ohm a square), so its straps follow the bumps: their pitch of 6.25
um divides the bump pitch, and they are placed so that every 16 um pad covers
two straps of its net. M8 and M9 straps are 2.0 um wide, the layers' widest.

Clock gating
------------

Every clock gate is an integrated clock gate behind a wrapper, with its test
enable tied to ``test_mode``. The wide registers of each pipeline stage are
gated by the stage's load condition, or'ed with its reset so that the
synchronous reset reaches them. Each slice has a root gate enabled from a
register on the ungated clock. The register is set by the top's wake, by the
core reset (and held set throughout it), by a ring handshake, by a BIST run
and by ``test_mode``. It clears only when the slice is empty: no entry busy,
no valid item in any stage from probe_queue to the result output register, no
re-issue queued and no pending write. The synchronizers and the wake logic
are on the ungated branch. At least 92% of flops sit behind a gate.

Crossings
---------

The ring writes configuration through shadow registers on ``clk_ring``. A
four-phase request and acknowledge crosses through synchronizers, and the core
acts on a rising request only. The request carries the register address, so
the core copies only the register named, and a read returns the core's own
register through the same handshake. The shadow registers are not cleared by
``rst_ring_n``, so a ring reset never changes a value that the core may be
copying. MBIST runs while a level decoded from the TAP's instruction register
is high, synchronized into ``clk_core``, so ``trst_n`` aborts a run and frees
the macros. Its status comes back through synchronizers and is held while
read. Resets cross only through reset synchronizers. There are no other
crossings.

Test
----

- Scan: muxed-D scan flops in 16 chains at the engine's ports, 4 in the top
  and 3 in each slice on the slice's own scan ports. A chain that changes
  clock has a lockup latch, and no chain ends on a synchronizer's first
  stage.
- MBIST: a March C- controller in each partition for its own macros.
- TAP: IEEE 1149.1 with IDCODE, BYPASS and MBIST.

Budgets at the slice boundary
-----------------------------

A path between the top and a slice is split between the two partitions. The
slice's SDC gives each of its ports the budget below, as an input or output
delay counted from the mean clock arrival. The slice's share is what is left
of the 970 ps that a ``clk_core`` path has after the 30 ps setup uncertainty
(3,970 ps on ``clk_ring``). The top's share covers its register and the wire
across the spine, and the far-end share is the logic behind the top's
register on the other side.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Way
     - Budget (ps)
     - Slice share (ps)
     - Top share (ps)
     - Far-end share (ps)
   * - ``wake``, ``probe_valid``, ``probe_key``, ``probe_row``,
       ``probe_hash``
     - in
     - 600
     - 370
     - 330
     - 270
   * - ``probe_ready``
     - out
     - 700
     - 270
     - 330
     - 370
   * - ``ar_valid``, ``ar_addr``, ``ar_id``
     - out
     - 650
     - 320
     - 280
     - 370
   * - ``ar_ready``
     - in
     - 600
     - 370
     - 280
     - 320
   * - ``r_valid``, ``r_id``, ``r_resp``, ``r_data``
     - in
     - 450
     - 520
     - 450
     - 0
   * - ``res_valid``, ``res_row``, ``res_payload``
     - out
     - 600
     - 370
     - 230
     - 370
   * - ``res_ready``
     - in
     - 600
     - 370
     - 230
     - 370
   * - ``mbist_run``
     - in
     - 500
     - 470
     - 500
     - 0
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 500
     - 470
     - 500
     - 0
   * - ``ring_in_*``, ``ring_out_*`` (4,000 ps period)
     - in, out
     - 2,400
     - 1,570
     - 830
     - 1,570
   * - ``scan_in``, ``scan_out`` in shift (10,000 ps period)
     - in, out
     - 5,000
     - 4,970
     - 1,000
     - 4,000

The R beat leaves the slice the most, because the chain, release and
reservation decisions are made in its arrival cycle. For hold, every
``clk_core`` input of the slice is taken to arrive no earlier than 30 ps after
the mean clock arrival, the fast-corner clock-to-output of the top register
that drives it. The top's timing, with the slice's Liberty, holds the top to
that.

Floorplan
---------

The outline is about 1.6:1, width to height. A horizontal spine runs the full
width between the two rows of slices, and the channel between the two slices
of a row is 8 um at most. The spine is as tall as a filter macro (84 um) plus
its halos, about 94 um, because the macros cannot be turned by 90 degrees.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_slice0``
     - north-west
     - R0
   * - ``u_slice2``
     - north-east
     - MY
   * - ``u_slice1``
     - south-west
     - MX
   * - ``u_slice3``
     - south-east
     - R180

All slice pins are on the slice's edge that faces the spine, with the
memory-port pins toward the centre channel. Over a slice the top routes only
on M7, which runs north to south. The memory-port buses come down over the
north slices on M7, and all east-west wiring of the top stays in the spine and
the channels.

Engine pins:

- West: probe input, result output and scan, at the spine's west end.
- North: ``m_axi_mem0_*`` over the east half of ``u_slice0``,
  ``m_axi_mem1_*`` over the west half of ``u_slice2``, and ``clk_core`` and
  ``rst_core_n`` at the centre channel.
- South: ring, TAP, ``clk_ring`` and ``rst_ring_n`` at the centre channel.

The spine holds, from west to east, the input and output registers and
hashing, then the steering, the result merge and the two memory ports at the
centre under their pins, and the four filter macros at the east end. Only the
hashes go east and a pass bit per lane comes back. The ``clk_core`` tree root
sits at the spine's centre and feeds the four slice clock pins at equal
distance.

The first estimate of the slice, before synthesis, was 3,400 um2 of cells
(26,000 cells at 0.13 um2) and 1,260 um2 of macros, so about 8,300 um2 of core
at 56%, or 156 by 53 um, and an engine of about 320 by 200 um.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. From then
on an RTL change needs a reason from a report, a review or a failing test.
The last RTL change came from the first power estimate of one-slice load:
each SRAM wrapper clocks its macro only in cycles with an access. The runs
at the freeze (slice run 11, engine run 8) call for no further RTL change.
Both levels meet timing, and what they found was in the layout scripts,
the constraints, the sign-off configuration and the bench.

One change followed the freeze, for a failing test. A slice's BIST
controller raises fail at its first differing read, and a status read after
a core reset in mid-run showed fail without done, so the TAP now captures
each fail bit only with its done bit. The change is in the top alone, so the
slice's layout and sign-off stand.

Release 1.4 mends four faults of release 1.3's RTL, each shown at the pins
by a failing test (``eco/rtl_1_4.patch``, record ``runs/faults_1_4.rst``):
the BIST input lock ends with ``trst_n`` too, the ring nodes answer packets
during ``rst_core_n`` without an access, ``CTRL.bypass`` travels with each
beat, and a slice holds new probes while a dropped bucket waits. Both
levels change, so both are laid out again.

The outlines follow from 56% slice utilization on the routed design. The
floorplan script sizes the slice core from the synthesized cells, their
scan twins and a growth of 9.2% for the clock tree, repair and hold
buffers, which slice run 9 measured. Slice run 11 then routed at 56.4%.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core area (um2)
     - Run
   * - ``hjp_slice``
     - 162.00 x 56.16
     - 9,097.9
     - 8,608.0
     - slice run 11
   * - ``hjp_engine``
     - 330.48 x 213.57
     - 70,580
     - 69,410
     - engine run 8, with the slices of run 11

The engine is 1.55:1, a little under the plan's 1.6, because the spine
grew to 99.09 um for the filter macros' halos and the channel between the
slices of a row is 4.23 um.

Entry-wait counter (release 1.1)
--------------------------------

Release 1.0 gives software no way to see that a slice runs out of
scoreboard entries, which is what limits the rate at memory latencies over
125 cycles. Release 1.1 adds ``ENTRY_WAITS`` to each slice node and sets the
slice's revision to 1 in ``ID`` (interface specification, Register ring).
The change is made as an ECO on the routed slice of release 1.0, so that
``rtl/`` and ``tb/`` stay as released and make still rebuilds the 1.0
databases. The RTL and bench changes are patches in ``eco/`` that make
applies to copies under ``build/eco/``.

In the RTL the slice registers ``request && !alloc`` (the issue unit's
request for an entry, and the scoreboard's grant) into ``wait_q``, and a
32-bit counter behind its own clock gate, enabled by ``wait_q``, counts it.
The register is needed because ``alloc`` comes late from the 64-way
free-entry picker and must not reach a clock gate enable. The read
multiplexer takes the counter at address 0x0F.

Taps
~~~~

Gate and net names of the routed slice are not those of the RTL, so the ECO
taps pins of registers and clock gates, whose names synthesis keeps, and
rebuilds the rest. The added logic is written as its own module
(``eco/entry_waits.sv``) with these taps as ports, and synthesized alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Tapped at
     - Function there
   * - ``request_enable``
     - enable of ``u_issue.u_pend_gate``
     - ``request || !rst_n``
   * - ``alloc_next``
     - D of ``u_scoreboard.alloc_q``
     - ``alloc && rst_n``
   * - ``reset``
     - QN of ``u_core_reset.stage[1]``, nearest buffered copy of the same
       polarity
     - ``!rst_n``, active high
   * - ``clk``
     - clock input of the existing counters' gates
     - the slice's gated core clock
   * - ``test_mode``, scan enable
     - nearest buffered copy of the port
     -
   * - ``access_n``, ``shadow_write_n``, ``shadow_addr_n``
     - QN of ``u_node.valid_q``, ``u_node.shadow_write``, ``u_node.shadow_addr``
     - the access pulse and the held packet
   * - ``snapshot_in``, ``snapshot_out``
     - D of ``u_node.snapshot[31:0]``, cut and rejoined through the module
     - the snapshot's load value

``!reset && request_enable && !alloc_next`` is ``request && !alloc`` while
``rst_n`` is high and 0 in reset, so ``wait_q`` is the RTL's register. Address
0x0F read 0 in release 1.0 and the new ``ID`` differs from the old one in bit
8 alone, so the snapshot's new load value is the old one ORed with the
counter when the held address is 0x0F and with bit 8 when it is 0x00, both
only in the cycle of the access. The snapshot stays as it was in every other
cycle. The shadow address is held by the ring side through the handshake, so
its new paths into the snapshot are the qualified crossing that the release
1.0 read multiplexer already has.

Cells and placement
~~~~~~~~~~~~~~~~~~~

The added logic is synthesized for a 650 ps clock, because no timing repair
follows its placement and the routed slice leaves it the rest of the cycle
for wires and the counter's clock gate. Its taps are register outputs
except the grant and the issue request, which come late from the free-entry
picker and are given 600 and 560 ps. Synthesized so, the logic is 204 cells
and 23.5 um2: 33 flops, one clock gate, the 32-bit incrementer and its
reset, the two address decodes, the read select with its buffers and 32
AND-OR gates in front of the snapshot. The ECO adds a buffer on the
counter's gated clock (32 sinks, as each release 1.0 counter has) and one
on the tapped issue request, and may add hold buffers. We bound it at 235
added cells, 15% over its synthesis, and no cell of release 1.0 may move or
go. The slice has 8,608 um2 of core at 56% utilization, so the 24 um2 fit
in free sites without moving a cell.

Each new cell is placed at the mean position of the pins that it connects
to, taken again over its new neighbours until the positions settle, and the
detailed placer then legalizes the new cells alone, with every cell of
release 1.0 locked. The counter lands beside the snapshot registers and
``wait_q`` beside ``alloc_q``. Fill and decap cells nearest to each new cell
give up one and a half times its width, and fill is placed again in what is
left. The changed nets lose their wires and are routed again with the new
ones, then extraction, the GDS and the slice's views follow as in the full
flow.

Timing and clock gate
~~~~~~~~~~~~~~~~~~~~~

The counter's gate hangs on the leaf net that clocks the existing counters'
gates, and drives its 32 flops through a BUFx8, so its branch has the same
insertion as theirs. ``wait_q`` is clocked from ``alloc_q``'s leaf, because
the grant reaches ``alloc_q`` about 40 ps before its edge and the counters'
leaf comes about 115 ps earlier. A first ECO with ``wait_q`` on that leaf
missed setup by 119 ps. Its D is then one NOR gate after the grant. The
issue request feeds ``u_pend_gate``'s enable with little slack, so it is
tapped through a BUFx2 placed beside the gate. Tapped directly, the wire to
the new logic cost that enable 15 ps and left it 5 ps short.

The counter's gate is closed while no probe waits, so the idle slice
sees one more clock pin on the gated branch and no toggling flop. ``wait_q``
can be 1 only while a probe sits at the head of the probe queue, so the
slice's root gate is open at the edge that adds it.

Scan
~~~~

The 33 new flops are scan flops like every other flop. They join the chain
at the link between two ``clk_core`` flops nearest to them, in order of
place from the link's first flop, so that chain grows by 33 flops and the
chain check traces the new length from the netlist. Each takes the copy of
the scan enable nearest to it. A link from a counter flop into a flop on an
earlier leaf (``wait_q``, or the chain's next flop) is launched one gate and
one buffer late, and sign-off read 2 and 4 ps of hold on the two such links
of the fourth ECO run, so each gets a BUFx2 beside the flop that it feeds.

The engine's own database does not change, so its DEF and netlist after the
ECO must equal those of release 1.0 byte for byte, which
``make eco-engine-same`` checks. Shift, reset and load enable keep their priority,
because the scan multiplexer is inside the flop ahead of the reset and
enable logic.

Area and power recovery at the top (release 1.2)
-------------------------------------------------

Release 1.1's top places 39,085 cells against the 17,000 of the estimate,
and 14,983 of them are buffers that the layout flow put in on data buses
(run record of release 1.2's repeaters). Most came from repairs that buffer
against crosstalk, which no limit of the specification asks for, applied
while the cells were still spread by the placer. Release 1.2 lays out the
top again from the same RTL and synthesis, on the slice of release 1.1 as
its ECO left it, inside the same outline and with the same pins, pin order,
slice positions and channels. Its settings are in
``flow/hjp_engine/settings_1_2.mk``, read after the top's configuration.

- Every step times the design as sign-off does, by the cells' tables on the
  wires with 5% OCV and no crosstalk term (the router's timing aim, a hook
  in ``tools/``).
- The placer only weights nets by timing, and keeps none of its own repairs.
- Signal wires are priced at M4 and M5 before global routing. The routed top
  of release 1.1 carried 69% of the wire of its 50 to 100 um nets on M6 and
  M7 and 17% on M4 and M5, at 12 to 20 ohm/um, where the platform's average
  is 32 ohm/um. Giving such nets those layers as a rule made the router
  detour, and four runs failed detailed routing.
- After the clock tree and on the global route, setup is repaired first
  without the repair's buffering step, and then in full for what is left,
  with 30 ps kept in hand. The buffering step otherwise rebuffers most nets
  on failing paths at once.
- Input ports get a buffer each at placement. The input ports' registers
  sit behind clock gates and are clocked up to 40 ps after the port
  budget's reference register at the fast corner, so each input with a
  minimum delay of 0 needs 25 to 40 ps of hold. A port buffer gives most of
  it, where two or three hold buffers would otherwise go. Outputs get a
  buffer beside the pin after global routing where logic drives them
  (sign-off's electrical check wants a buffer between every port and
  logic), and each output's driver is kept from the later repairs.
- Hold repair may use the delay cells HB3 and HB4, which the platform bars
  with the other thin cells.
- The slices' scan outputs each get a buffer beside the pin. The flow's
  constraints hold them at their functional constant, so repair leaves
  their nets alone, and without the buffer they broke the slew limit in
  shift by up to 880 ps.
- The first global route may end with a few gcell edges over capacity,
  where port nets over the slices meet their pins at the die edge through
  a gcell without horizontal tracks. The run stops if more than eight are
  left after the repair's incremental route, and the detailed router
  settles the rest.
- After detailed routing, setup and hold are repaired once more on
  extracted wires (``flow/hjp_engine/post_route.tcl``), because the global
  route's estimate reads the input registers' hold up to 15 ps better than
  extraction. Ring inputs that read under 14 ps of hold there get a BUFx2
  behind their first cell, because the die times them against the views'
  reference register, which the fast corner clocks about 5 ps earlier than
  the register that the layout session takes at the mean arrival.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Derivation
   * - repeaters of the top
     - at most 9,600
     - a third fewer than release 1.1's 14,465 named repeaters, counted by
       ``make recovery-repeaters`` with every buffer or inverter that the flow
       inserts outside the clock tree and hold repair
   * - placed cells of the top
     - at most 34,000
     - release 1.1's 39,085 less the repeaters' third, about 5,000
   * - standard-cell power of the top at full load
     - below release 1.1's 28.249 mW
     - the project's power check, workload run, the top's own cells; the
       top's sign-off goal holds its own figure (total less macros) under
       release 1.1's 27.448 mW
   * - engine setup at SS, hold at FF
     - at least +30 ps and +6.9 ps
     - release 1.1's sign-off read +33.2 ps and +6.9 ps
   * - flat timing, setup and hold
     - at least +31.66 ps and +7.30 ps
     - release 1.1's flat-timing check
   * - engine's static drop at full load
     - at most 1.943%
     - release 1.1's sign-off

Each bound is a goal of ``signoff/hjp_engine_recovery.toml`` where sign-off
measures the figure, and a bound of the project's own checks
(``make checks-recovery``) where it does not.

Buses before and after
~~~~~~~~~~~~~~~~~~~~~~

Repeaters counted by the register, port or block output that each carries
(``scripts/cell_classes.py`` on the final DEFs of release 1.1 and of run T,
release 1.2's layout). Port buffers count with their port.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Release 1.1
     - Release 1.2
   * - ``u_mem_port0.r_data_q``, ``u_mem_port1.r_data_q``
     - 2 x 512
     - 1,291 and 1,271
     - 833 and 831
   * - slices' ``res_row`` and ``res_payload``
     - 2 x 256
     - 1,112 and 795
     - 245 and 342
   * - ``u_steer.slice_row`` and ``slice_key``
     - 2 x 128
     - 1,092 and 915
     - 618 and 461
   * - ``m_axi_mem0_rdata`` and ``m_axi_mem1_rdata``
     - 2 x 512
     - 783 and 859
     - 524 and 512
   * - ``scan_en``
     - 1
     - 631
     - 341
   * - ``u_merge.tdata_q``
     - 256
     - 610
     - 955
   * - slices' ``ring_out_data``
     - 128
     - 485
     - 216
   * - ``u_steer.slice_hash``
     - 64
     - 388
     - 199
   * - every bus
     -
     - 14,983
     - 9,241

Next changes at the top
-----------------------

Two changes are left for a later layout of the top. Neither is part of
release 1.2. The figures below were measured on the release layout's final
DEF (``build/recovery/hjp_engine/final/hjp_engine.def``) with a short script
of our own that takes each cell's centre from the DEF and its size from the
kit's LEF, and from the global route's congestion reports of the same build.
That script is not kept in the project. Release 1.4 measured the same
layout again with ``scripts/port_distances.py``: the registers' distances
east of their pins agree (98.5 to 122.6 um, 112.0 um on average), and the
repeaters between them and the pins are 966, 3.77 a bit, without the port
buffers, where the table of buses gives 955 (Layouts of release 1.4).

Result merge in the west spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result merge's output registers (``u_merge.tdata_q``) drive the west
result pins through 955 repeaters, 3.7 a bit (Buses before and after). The
placer put the whole merge, its skid buffers and its output registers,
beside the result pins of the west slices (x 116.3 to 121.5 um), while the
west end of the spine stays nearly empty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - ``u_merge.tdata_q`` registers, cell centres
     - x 98.7 to 122.8 um, y 87.9 to 114.3 um (256 cells, 93.3 um2)
   * - ``m_axis_result_tdata`` pins
     - x 0.2 um, y 95.9 to 124.0 um
   * - distance east of its own pin, each register
     - 98.5 to 122.6 um, 112.0 um on average (122.2 um as the sum of the
       x and y distances)
   * - skid buffer registers of the merge, cell centres
     - x 99.5 to 128.8 um (1,024 cells)
   * - spine (y 57.24 to 156.33 um) under standard cells, x 1.08 to 40 um
     - 2.2% (86 of 3,857 um2)
   * - the same, x 1.08 to 80 um
     - 8.3% (646 of 7,820 um2)
   * - the same, x 80 um to the centre channel (163.15 um)
     - 40.4% (3,326 of 8,240 um2)

Fill, decap and tap cells are not counted as cells. The result output's
delay of 500 ps leaves the path from an output register to its pin half
the cycle, and today that path carries 112 um of wire. We would place the merge's output stage
(the output registers and the multiplexer in front of them) in the west
spine, beside the pins. The wire then moves onto the path from the skid
buffers to the output registers, which has the whole cycle, and the path to
the pins becomes a few micrometres long, so we expect most of the 955
repeaters to go. If placement alone does not keep the stage there, a
register stage beside the pins is the other way. It fits the output budget
with room to spare, but it adds a cycle of result latency and is an RTL
change after the freeze, which needs its reason recorded (RTL freeze).

Global routing without overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing runs with ``-allow_congestion`` and accepts up to eight
gcell edges over capacity (``ENGINE_GRT_EDGES_ALLOWED``), and the release
layout ends with five, which detailed routing clears:

- The first global route ends with two, both in gcells beside the die
  edge that have no horizontal track, where a port net over a slice meets
  its pin: ``ring_out_valid`` at the south edge (x 172.1 um, over
  ``u_slice3``) and ``m_axi_mem1_rdata[509]`` at the north edge (x 245.7
  um, over ``u_slice2``).
- The repair's incremental route adds three in the spine, 4 to 13 um below
  the north slices where the R data buses reach their pins (x 141.9 and
  193.2 um), each one track over a capacity of 17 to 22.

We would spread or move the pins of the port nets that cross the slices so
that none ends in a gcell without horizontal tracks, or reserve routing for
them there, and keep the repair's buffers off the tracks under the north
slices' edge. Global routing should then end with no edge over capacity, so
that the run can stop on any overflow again and a congested layout is
caught at global routing, not left to the detailed router.

Status registers of slice revision 2 (release 1.3)
--------------------------------------------------

Releases 1.1 and 1.2 carry two errata in the slice's status registers
(interface specification, Entry waits). ``BUSY`` can read 65, because
``alloc_q`` counts an entry reused in its release cycle up one cycle before
``release_q`` counts it down. ``ENTRY_WAITS`` was defined through the read
request register, the re-issue fetch and the bucket-address write port, so
with chains, replays or ``arready`` low no run could check it. Release 1.3
fixes both in revision 2 of the slice, as an ECO on the routed slice of
release 1.2, in the way that release 1.1 added the counter. ``rtl/`` and
``tb/`` stay as released, and the patches of release 1.3 in ``eco/`` are
applied after those of release 1.1 to copies under ``build/errata/``.

In the RTL the scoreboard registers ``alloc_q`` once more (``alloc_late_q``)
and counts it with ``release_q``, so an allocation and its release event
meet on one edge and ``BUSY`` is the bitmap's count two cycles behind. The
entry-wait register now takes ``full && !(arrival_taken && arrival_final)``,
where ``full`` is every bit of the bitmap set: the cycles in which no entry
can go to a new probe, whatever else holds the request register. ``ID``
reads 0x484A0202.

Taps and pins
~~~~~~~~~~~~~

The added logic is its own module (``eco/slice_errata.sv``): a 64-input
NOR tree of the bitmap's inverted outputs, and ``alloc_late_q`` with its
reset gate. The rest is a change of pins on cells that are there, most of
them cells of release 1.1's ECO.

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.2
     - Release 1.3
   * - input of the adder's inverter on ``alloc_q`` (the load of ``alloc_q``
       that ``release_q`` does not share)
     - QN of ``alloc_q``
     - QN of ``alloc_late_q``
   * - input of ``wait_q``'s D gate that took ``alloc_q``'s D
     - ``alloc && rst_n``
     - D of ``u_compare.final_q`` (``arrival_taken && arrival_final &&
       rst_n``) through a new buffer beside ``final_q``
   * - input of the tap buffer beside ``u_issue.u_pend_gate``
     - the issue request
     - ``full``
   * - gates of snapshot bits 8 and 9
     - bit 8 gate adds the ``ID`` bit
     - the two gates trade their wait-count and load-value inputs and their
       registers, so bit 9 adds it

``wait_q``'s D gate is ``!reset && a && !b``. With ``a`` the buffered
``full`` and ``b`` the final decision it is the RTL's ``entry_wait`` while
``rst_n`` is high and 0 in reset. The buffer beside ``u_pend_gate`` now
carries ``full`` over about 130 um of wire, which its timing allows
(a register output with the whole cycle), so no cell of release 1.1 is left
without a function.

Cells and bounds
~~~~~~~~~~~~~~~~

Synthesized alone for 650 ps, as release 1.1's logic was, the added logic is
21 cells (``make errata-synth``): 18 OR4 and OR5 gates and a NOR2 in the
tree, and the flop with its gate. The ECO adds the tap buffer on the final
decision, which is a critical net into ``final_q``. We bound it at 25 added
cells, 15% over its synthesis, with none of release 1.2's cells moved or
removed. The nets that the ECO changes by construction are 100: the 64
bitmap outputs, 22 new nets, the six of the two ID bits, the copies of the
clock, reset and scan enable, the scan link, ``alloc_q``'s output and next
state, the final decision and the issue request. The router also routes some
neighbours of the new wires again, so the bound on rerouted nets is 115.
The new flop joins a scan chain between two ``clk_core`` flops nearest to it.

Every margin of release 1.2 stands as a goal of release 1.3: slice setup at
least +13.0 ps at SS and hold +7.9 ps at FF, the slice's static drop at
most 0.314%, the top's +35.9 and +9.3 ps and 1.941%, and flat timing +34.45
and +9.37 ps.

The top takes release 1.2's database as it is, with the new slice's views
and GDS, as release 1.1's top did. Its frozen check and figure goals meet
the same refusal of a start equal to the final layout (signoff/pending), and
``make errata-engine-same`` stands in.

Layouts of release 1.4
----------------------

Release 1.3 meets sign-off, which grounds every coupling capacitance as it
stands, but not the crosstalk bound of its records (Crosstalk in the
integration notes). With every coupling capacitance taken twice for setup
at SS and not at all for hold at FF, the slice loses setup on 92 endpoints
(worst -46.87 ps), the top's input ports lose hold on 379 (worst -9.84 ps),
and flat timing reads -46.87 and -8.79 ps. Release 1.4 lays out both levels
again so that the bound holds in every mode. The RTL is release 1.3's with
the mends of release 1.4 (the patched copy, RTL freeze below), and the
outline, pins, pin order, partition, slice positions
and the slice's utilization at freeze stay as they are, so the die's views
stay pin-compatible. The build is ``flow/relayout.mk``, with the slice's
settings in ``flow/hjp_slice/config_1_4.mk`` and the top's in
``flow/hjp_engine/settings_1_4.mk``.

Causes
~~~~~~

We read the failing paths of release 1.3's estimate and its exposure tables
before changing anything:

- Slice setup. The worst path, ``u_probe_queue.read_ptr[2]`` to
  ``u_issue.ar_addr_q[23]``, loses 112 ps from factor 1 to 2. Half of it is
  one XOR output that runs 99 um, 96.5 um of it beside other nets, two of
  them clock nets, and the AO222 that it drives with a slow edge. The other
  failing endpoints are the rest of the address bits from the same pointer,
  the reset fan-out into ``u_compare.result_match`` and the read-ready
  port. The aggressors are unrelated signals and clock nets at the next
  track, on M4 and M6.
- Clock nets. The tree builder puts a spacing rule on the upper levels of
  the tree only (24 nets in the slice, 134 at the top). The nets at the
  registers, most of the clock wire, run at minimum spacing, and a clock
  switches every cycle.
- Top hold. The failing endpoints are the R data and ring inputs. Each pin
  wire runs 59 to 94 um from its pin over a slice to its input buffer,
  mostly on M7 beside the next bit, with 57 to 59% of its load in coupling,
  and about half the loss of each path is on that wire. The pins over the
  north and south slices have no rows under them, so the wire is at least
  as long as the slice is tall (59.4 um from the die edge to the spine's
  first row). The rest of the length came from buffers placed deeper in the
  spine.
- Scan links. The slice's two hold misses at factor 0 are chain links
  (``SI`` pins) with 6 ps of repair margin, which shift uses.

Changes
~~~~~~~

Clock nets on a spacing rule. Every clock net gets a rule of twice the
layer's spacing on the layers that carry the tree, M4 to M6 in the slice
and M4 to M7 at the top (``flow/common/clock_rule.tcl``, before global
routing). On M4 (pitch 48 nm, width and spacing 24 nm) the nearest
neighbour then stands two tracks away, with a 72 nm gap in place of 24 nm,
which cuts the lateral coupling of a clock wire to about a third by the
parallel-plate rule, and by less where fringe fields count. M1 to M3
only reach the register pins and keep their spacing. A clock wire costs one
more track on each side. On the slice, global routing's demand rose from
35.9% of the tracks without the rule to 37.5% with it on M4 to M6, and to
40.9% with it on M1 to M7, which also left setup at -8.7 ps after global
routing against +3.5 ps (slice runs 1 and 2 of the run record of release
1.4). At the top the rule is worth 22 ps of setup under the bound (top runs
6 and v1).

Repair against the bound after routing. Sign-off's reading stays the target
of every step before routing. After routing, each level runs up to four
rounds that extract the routed wires, write a copy of the parasitics with
every coupling capacitance doubled and one with none
(``scripts/scale_coupling.py``), time setup at SS on the first and hold at
FF on the second, repair both, and route again every net whose pins
changed or that reaches a cell that is new, moved or resized
(``flow/common/bound_repair.tcl``). The router's own extraction puts far
less of each wire's load in coupling than sign-off's open extractor (28%
against 53% on one slice), so the rounds write the routed design as a DEF
and read the open extractor's parasitics (``flow/common/extract_open.tcl``).
The slice repairs to 5 ps of setup and 4 ps of hold under the bound, the top
to 10 and 3 ps.

Port buffers beside their pins. We planned a buffer at placement for every
input and output port of the top, put at the legal point nearest its pin
(``flow/hjp_engine/port_cells.tcl``): a west pin's within 5 um, and a north
or south pin's in the spine straight across the slice, within 73 um (67.2
um across the slice, its channel and 10 um, and up to 5.4 um along the row
where a group of pins at 128 nm needs more than one row of buffers), with
the pins' M7 wires at twice the spacing (``flow/hjp_engine/port_spacing.tcl``).
Release 1.3 measured 59.4 to 94.2 um on the R data pins
(``scripts/port_distances.py``). Every top laid out with them missed setup
under the bound by 22 to 34 ps and the cell bound by 4,400 to 9,800 cells
(top runs 6, v4 and v5 of the run record), because the repairs after the
tree replace the placed buffers with their own anyway, and the buffers
and their spacing crowd the spine's first rows. Release 1.4 therefore
keeps release 1.2's ports: inputs buffered at placement, outputs after
global routing, and the distances of release 1.3. The R data wires still
cross the north and south slices on M7 (the slice is 56.16 um tall), and
the bound's hold at their registers is met with hold buffers.

Result merge beside the result pins. The merge's output registers
(``u_merge.tdata_q``, ``tuser_q``, ``tvalid_q`` and their clock gate) drive
the west result pins with 500 ps of output delay taken from the cycle. In
release 1.3 they stand 99.0 to 151.5 um from their pins (Manhattan, 120.5 um
at the median), with 4.76 repeaters a bit on the way, the port buffer
included. They are now placed in a region of the west spine that spans the
result pins' height (95.9 to 124.4 um) and is 12 um wide, 2 um from the
core's edge so that the port buffers stand between it and the pins
(``flow/hjp_engine/merge_region.tcl``). The 260 cells take 95 um2 of its
343 um2. A register is then at most 15.1 um east of its pin and 28.6 um
along the edge, so we bound the distance at 44 um, and the output path
needs no repeater but the port's buffer. The wire moves onto the path from
the skid buffers into the output registers, which has the whole cycle. The
script measures the distance on every layout
(``make relayout-check-distances``). The figures of release 1.2's plan
(Next changes at the top), which came from a script that the project does
not keep, are replaced by this script's.

Held alone, the output stage draws the skid registers west with it, which
lengthens the slices' result buses. We planned a second region for the
skid registers where release 1.3's placer put them (x 95 to 135 um), but
every bus from them to the output stage crosses that region's west edge,
and global routing stopped there on 29 and 102 edges over capacity (top
runs v11 and v12). Release 1.4 leaves the skid registers free: the slices'
result buses take about 1,140 more repeaters and the output stage about
470 fewer, and the input ports needed about 615 fewer hold buffers (top
runs v13 and v8b).

Slice outputs under the top's load. The new slice drives ``ar_id[3]`` to
``ar_id[5]`` from buffers up to 130 um inside it, and with the top's wire
behind the pin their edges reach 409 ps at SS against the 320 ps limit.
After the bound rounds, every slice output whose edge exceeds 280 ps at SS
gets a buffer beside its pin that drives all of its loads
(``flow/hjp_engine/slice_pin_slew.tcl``).

Hold left under the bound. The repair can leave a register input whose
setup under the bound is too close to the rounds' setup margin for it to
buffer (``u_mem_port0.r_data_q[217]``: hold -5.3 ps, setup +28.0 ps). Such
an input gets one LVT BUFx2 in front of it where its setup slack exceeds 22
ps (``flow/hjp_engine/bound_hold_cells.tcl``).

Global routing without overflow. The top's die-edge overflow came from port
nets that met their pin over a slice through a gcell without horizontal
tracks, which the port buffers straight across the slice remove. The
spine's edges over capacity came from the repair's buffers under the north
slices' edge. The slice ends global routing with 191 to 212 gcell edges over
the router's adjusted capacity (0 short of tracks), nearly all in the
strip at its pin edge between x 80 and 120 um, where 1,128 pins meet the
logic below the result FIFO's macros. The run record lists what was tried
on each level and what is left.

The runs are in ``runs/relayout_1_4.rst``. The slice meets the bound on
its internal paths and in hold, and misses it by 10.17 ps on paths from
its ports against their budgets, which the top's own arrivals at the slice
pins do not bear out in either direction (the run record gives them); flat
timing under the bound is the judge of those paths. The top of release 1.4
is run v14: the clock rule, the merge's output stage beside the result
pins, the repair against the bound, the buffers at the slice outputs and
release 1.2's ports.

Targets
~~~~~~~

Each target is a goal of the sign-off configurations of release 1.4
(``signoff/hjp_slice_relayout.toml``, ``signoff/hjp_engine_relayout.toml``)
where sign-off measures it, and a project check otherwise
(``make checks-relayout``). Each project check was seen failing on release
1.3.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Where
   * - crosstalk bound, every level and flat, func, shift and MBIST
     - setup at SS at factor 2 and hold at FF at factor 0, both at least
       0 ps
     - ``make relayout-crosstalk``
   * - sign-off at factor 1
     - every mode and corner, both levels and flat; each slack compared
       with release 1.3's (slice +13.235 and +7.863 ps, top +35.863 and
       +9.323 ps, flat +34.45 and +9.37 ps) and any loss explained by its
       path in the run record
     - both sign-offs, ``make relayout-check-flat-timing``
   * - global routing
     - no gcell edge over capacity at either level
     - ``make relayout-check-overflow``
   * - static drop
     - slice 0.4%, top 2.0%, sum 3% at 1.25 times full load
     - both sign-offs, ``make relayout-check-ir-sum``
   * - power
     - idle within 15% and one slice within 40% of full load; the top's
       standard-cell power at full load at most release 1.1's 28.249 mW,
       with the clock rule's share stated
     - ``make relayout-check-power``
   * - top cells
     - at most 34,000 placed and 9,600 repeaters, port buffers included
     - sign-off goal, ``make recovery-repeaters`` on the new DEF
   * - port buffers and merge
     - every west pin's buffer within 5 um of its pin and every north or
       south pin's within 73 um, merge output registers within 44 um
     - ``make relayout-check-distances``
   * - everything else of release 1.3
     - SLVT at most 28%, flops behind gates at least 92%, scan, BIST,
       views and idle SRAM enables
     - ``make checks-relayout``

A bound that three different, well-founded layouts miss stays in
``signoff/pending`` with its best figure and cause, and the release goes on
from the best routed database.

Project checks
--------------

Sign-off judges most of the design, and we check the rest with our own
scripts, one make target each in ``flow/checks.mk``. Each prints
``FIGURE name value`` for every figure and ends with ``N passed, N failed``.
Each fails when an input, a report section or a figure is missing, or when a
tool stops or runs out of time. ``CHECK_STAGE=synth`` runs them on the
synthesized netlists before the layout exists.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``check-slvt``
     - final DEF of each level
     - SLVT cells are at most 28% of placed cells per level and over the
       engine with four slices (fill, decap and taps not counted)
   * - ``check-gating``
     - netlists of both levels
     - at least 92% of flops reach a clock gate through buffers and
       inverters only, where a gate with its enable or test enable tied
       high counts as a buffer
   * - ``check-power``
     - the bench's workload, idle and one_slice runs
     - idle standard-cell power is at most 15% of the workload's, and
       one-slice total power at most 40%; it also gives the top's own
       standard-cell power, and with ``CHECK_POWER_MAX_TOP`` the workload's
       must be below that bound
   * - ``check-ir-sum``
     - each level's sign-off report
     - the levels' static drops sum to at most 2.4% at full load
   * - ``check-flat-timing``
     - final netlists and SPEF, func mode, port budgets from the engine's
       reference register of each clock (engine views)
     - setup and hold slack are not negative at the slow and fast corners,
       or at least ``CHECK_FLAT_MIN_SETUP_PS`` and ``CHECK_FLAT_MIN_HOLD_PS``
       where these are given
   * - ``check-scan``
     - final netlists
     - every scan flop is on exactly one chain, and a random stream shifted
       at 100 MHz leaves each chain after its length, inverted as the chain
       inverts, with resets released and asserted
   * - ``check-xprop``
     - RTL and synthesized netlist
     - no control output is unknown once each reset has been applied for
       its minimum length, with ``tck`` stopped
   * - ``check-bist``
     - netlists and macro models
     - ``+test=mbist`` passes, and with ``+mbist_stuck`` every controller
       reports a fail
   * - ``check-floorplan``
     - placed slice DEF, the flow's settings and the floorplan
     - utilization, macro orientation and halos, pin edge and order,
       routing layers, supply pins and the three chains are as planned
       (CI runs the same check as ``slice-check`` after placement)
   * - ``check-views``
     - the engine's abstract and timing views, its final DEF and the port
       slack of its last sign-off
     - the abstract matches the DEF, and a wrapper read by the views at
       each corner has every sign-off port check, none more than 15 ps
       better than sign-off
   * - ``check-sram-idle``
     - netlists and macro models
     - ``+test=idle`` passes, and no macro enable is high in any of the 2,000
       cycles of its idle window

``make checks-recovery`` runs the same checks on release 1.2
(``recovery-check-NAME`` each), with the bounds of its targets: the top's
standard-cell power below release 1.1's 28.249 mW, flat timing at least
+31.66 ps and +7.30 ps, and ``make recovery-repeaters``, which fails above
9,600 repeaters or 34,000 placed cells in the top.

Every bench run also fails when a macro enable is high on an idle cycle, as
the interface specification defines it (Idle cycles). Sign-off bars the bench
from reaching into the design, so each macro model shows its enable levels in
``macro_enables_pkg``, and the bench judges them against the idle cycles that
it follows at the pins. The idle run prints the count of its window's cycles
with an enable high (``sram_window_enable_cycles``), which
``check-sram-idle`` reads.

Cell models are cut from the kit's RVT Verilog into ``build/`` at run time,
and the LVT and SLVT cells take the same functions. Every flop output in
that copy gets a 0.1 ps delay, because in a zero-delay simulation a chain
moved two places on one edge wherever two flops had different numbers of
clock buffers. Activity is dumped over each run's steady-state window, given
by the bench's ``steady_*_ns`` and ``idle_*_ns`` figures. Power figures are
estimates while the macros have typical views only.

Each check has a planted fault in the sign-off configuration of its level,
so that the sign-off shows every check failing on a bad input. A fault
damages a copy of one built file, and the scripts that do it are in
``tests/faults/``:

- SLVT masters in 35% of the slice's cells
- every clock gate enable of the slice tied high
- the slice's IR figure raised over the sum's limit
- 0.1 pF on the input of a memory port register
- a chain of the top crossed onto another, and a slice flop without its
  scan enable
- the merge's valid register without reset, so that the result output's
  valid stays unknown
- a slice's BIST fail output stuck low
- test mode left on in every clock gate of the slice
- a register file macro of the placed slice turned by 180 degrees

Sign-off took 25 minutes on the power check's fault (the check runs once on
a clean copy and once on the damaged one), so that fault is planted only at
a release. The others take seconds each.
