Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it step by step. A second reading of the plan and the
requirements added five cases. Every finding below holds for the plan as it
was then, and the plan in this repository carries every fix. The last column
names the bench run, assertion or layout run that covers the case. Bench runs
are named by their ``+test`` plusarg.

The last six rows are mutants of the sign-off's draw that survived every
bench run, named by their place and change. Each has either a test that now
fails on it or the argument that it changes nothing that the interface
specifies.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An idle slice gets a wake and one probe. At the next edge the probe is
       in probe_queue, no entry is busy and the FIFO is empty, so the root
       gate closes and the probe is never issued. A match between compare
       and the FIFO is lost the same way after its entry is released.
     - serious
     - Wake sets the root enable register, held while the top holds a probe
       for the slice. The register clears only when no entry is busy and no
       stage from probe_queue to the result output register holds a valid
       item.
     - ``idle`` and ``one_slice`` runs (single probes into idle slices);
       assertion that the root enable is high whenever a slice stage is
       valid
   * - Three buckets with three matches each arrive in consecutive cycles.
       The FIFO writes one result a cycle, so the last result enters 8 cycles
       after its bucket. With the FIFO at 125 of 128, each bucket sees three
       free places, and six results meet three places.
     - serious
     - A bucket is taken only if it can reserve three FIFO places, counting
       places reserved by buckets in compare and in the match queue.
       Otherwise it is replayed. The 6-cycle bound is stated for a bucket
       that arrives with the match queue empty and room in the FIFO.
     - ``replay`` run (multi-match buckets back to back, output stalled near
       a full FIFO); assertion of the 6-cycle bound
   * - Entry 5 issues a read, ``rst_core_n`` is pulsed, and a new probe takes
       entry 5. The old bucket with RID 5 arrives later and is compared with
       the new key.
     - serious
     - ``rst_core_n`` is ARESETn of both memory ports and both streams, and
       the memory network is reset with it. The integration notes state it
       and the bench's memory model drops queued reads on it.
     - ``core_reset`` run (reset with reads outstanding, a probe in the
       first cycle after reset)
   * - At 128 cycles between the AR and R handshakes, an entry is held for
       the latency plus at least 3 cycles of the engine's own, so 64 entries
       give 4 x 64 / 131 = 1.95 probes a cycle, not 2.0. Running the bench at
       a shorter latency only hides this.
     - serious
     - The workload runs at 128 cycles at the pins and the target stays 2.0.
       The engine's share is 3 cycles, and the plan accounts for each of
       them. The shortfall stands in the pending list with its cause.
     - ``workload`` run, figures ``probes_per_cycle`` and
       ``full_rate_latency``; ``random`` run
   * - After an odd number of ring writes a toggle crossing is 1.
       ``rst_ring_n`` alone clears it, and the core sees a toggle and copies
       the reset defaults into live traffic. ``trst_n`` in a BIST run looks
       like a second start.
     - serious
     - Four-phase request and acknowledge with a copy on a rising request
       only. Shadow registers are not cleared by ``rst_ring_n``. MBIST runs
       on a synchronized level decoded from the TAP instruction, so
       ``trst_n`` aborts it.
     - ``ring_reset`` run (ring reset at each phase of a write and a read);
       ``mbist`` run (``trst_n`` in mid-run)
   * - No ASAP7 scan flop has a reset pin. A muxed-D flop around the reset
       flop puts reset above shift, and a reset during shift clears part of
       a chain.
     - moderate
     - Synchronous reset in every register. The reset synchronizers (and the
       TAP) are the only asynchronous flops and stay off the chains. Port
       ready and valid are gated by the synchronizer output.
     - scan shift simulation with the resets asserted during shift;
       equivalence and structure checks
   * - At full rate each filter copy does a lookup every cycle, and a clear
       needs 256 writes per copy. Probes read a half-cleared filter, or the
       clear never ends.
     - moderate
     - A clear holds the input until its last address is written.
     - ``filter`` run (clear in mid-traffic)
   * - The memory port placed under its pins leaves 11 um beside the filter
       macros, and the east end of the spine stays empty. The macros block M1
       to M4 across the spine, so the wide buses would share about 1,300 M6
       tracks over them.
     - moderate
     - The filter macros go to the east end and take only the hashes. Each
       slice's probe, result and memory pins stand together toward the
       centre channel.
     - first placed floorplan of the engine, its congestion map and layout
       picture in runs/
   * - A bucket whose next pointer points to itself, or an error response
       read as a bucket, keeps its entry busy until ``rst_core_n``.
     - moderate
     - A configured chain limit and a non-OKAY response each end the probe
       without results and count in an error counter.
     - ``chains`` run (self-pointing bucket, error response, ``BUSY`` back to
       0)
   * - All 64 entries are busy. The last bucket of entry 5 arrives, the key
       and row-ID macros are read at address 5 and the entry is released. A
       waiting probe picks entry 5 in the same cycle and its allocation
       writes address 5. A 1R1W macro's output for a read and a write of one
       address on one edge is undefined.
     - serious
     - The allocation write is registered and done one cycle after the
       pick. The macro models return unknown data on a same-address read and
       write.
     - ``workload`` run at full load (every probe reuses a released entry);
       macro models with unknown data on a collision
   * - Two buckets with three matches each arrive in consecutive cycles with
       the FIFO empty. Admission counts only FIFO places, so both are taken
       and released, and the three-place match queue draining one a cycle
       has no room for the second bucket's results.
     - serious
     - A bucket also needs three unreserved match-queue places, counting
       buckets still in compare. The queue is deep enough that single-match
       buckets every cycle are never replayed for lack of room.
     - ``replay`` run
   * - ``tck`` is stopped and ``trst_n`` low, as in normal operation. The
       instruction register powers up holding the MBIST code, and a
       synchronously reset TAP sees no edge, so the BIST controllers take
       over the macros during traffic.
     - serious
     - The TAP state and instruction registers are cleared asynchronously
       by ``trst_n``. They are not on scan chains.
     - ``mbist`` run (``trst_n`` with ``tck`` stopped); four-state
       simulation after reset
   * - At power-up the slice root enable register is 0 and the busy bits
       are random. During reset nothing sets the register, so the slice's
       synchronous resets never see an edge, and the first probe wakes a
       slice whose busy entries are never released.
     - serious
     - The core reset sets the root enable register on the ungated clock and
       holds it set throughout reset. Stage gates are opened by reset too.
       Ring requests and BIST also set the register.
     - ``resets`` run from a random start state; gate-level runs from random
       and all-ones starts
   * - The shadow registers have no reset value, and the core copies all of
       them on a request. A user who writes only the table base also loads a
       random chain limit. A later core reset alone is undone by the next
       single write.
     - moderate
     - Each request carries the register address and the core copies only
       that register. Reads return the core's register through the same
       handshake, so reset values are defined.
     - ``ring_reset`` and ``core_reset`` runs (reset values, single writes)
   * - The plan has every macro enable low on every cycle without an access,
       but nothing at the pins shows an enable. A result FIFO payload RAM
       whose read enable is held at 1 outside BIST, or an entry RAM that is
       read while no fetch waits, passes every bench run, as two surviving
       mutants of the engine's sign-off showed.
     - moderate
     - The interface defines an idle cycle from the pins. The macro models
       show their enable levels to the bench, and every run fails on an
       enable high in an idle cycle.
     - every bench run; ``idle`` run window and ``make check-sram-idle`` on
       the final netlists; faults ``fifo_read_idle`` and
       ``filter_enable_tied``
   * - At 128 cycles of memory latency the workload measured 1.939 probes a
       cycle, under the 1.954 that three cycles of the engine's own give.
       An entry was held 132 cycles, because the memory port's request
       buffer stored every read before its arbiter saw it.
     - moderate
     - The request buffer hands a read from an empty buffer to the arbiter
       in the cycle that the slice offers it, and stores it only when it is
       not granted. The slice keeps a registered ``ar_ready``. An entry is
       held 131 cycles, so the engine sustains 1.954. The workload reads
       1.959 over its 1,024-cycle window.
     - ``workload`` run, figures ``probes_per_cycle`` and
       ``full_rate_latency`` (125 cycles); the plan's table of lost slots
   * - The engine placed 134,831 cells against about 121,000. The top had
       3,389 hold buffers and each slice 1,454, most of them on the scan
       inputs of chains stitched by place, whose links joined flops behind
       different clock gates.
     - moderate
     - Scan inputs are repaired to a hold margin of their own, and the
       chains are stitched by clock gate. The repeaters of the top (14,948
       in engine run 12) carry the buses between the pin edges and the
       slices, and timing repair put 7,489 of them back in a run whose
       placement kept none, so they stay.
     - slice runs 12 to 16 and engine runs 11 and 12: 128,847 placed
       cells, 1,442 hold buffers in the top and 343 in each slice
   * - Sign-off took power for the IR drop over the whole workload run,
       whose set-up and drain cycles put it at about 72% of full load. Once
       the run held full rate for longer, the slice read 0.42% against its
       0.4% and the engine 2.40% against its 2.0%.
     - serious
     - Power and IR take the workload's steady window at both levels. The
       slice has M5 straps every 2.16 um, every 1.08 um over the regfiles,
       and each bump feeds its M9 straps over the pad's length.
     - ``runs/slice_route_16.rst``; the IR items of both levels' whole
       sign-offs
   * - Mutant in ``ring_node.sv`` line 85 of slice 1's node: the synchronized
       acknowledge inverted as the ``NODE_ARM`` condition of
       ``node_state <= NODE_REQUEST``. The node waits in ``NODE_ARM`` until
       the acknowledge is high, so every access to slice 1 takes one
       ``clk_ring`` cycle more. The interface gave no ring latency, so every
       run passed.
     - moderate
     - The interface gives the latency of a passed packet and of an access,
       per node and at the engine's pins, exact with the clock edges apart
       and as a bound with them together.
     - ``ring`` run (latency of a read and a write at every node, at seven
       phases of ``clk_ring`` against ``clk_core``), which fails on this
       mutant with 15 cycles for slice 1 where 14 are specified
   * - Mutant in ``mbist_slice.sv`` line 124 of slice 2's controller:
       ``rst_n`` stuck at 1 in ``!rst_n``, in the reset of ``done`` and
       ``fail``. A core reset during MBIST then clears slice 2's status one
       ``clk_core`` cycle late, on the edge after the run level has fallen.
       The bench's reads of the status after a reset allowed for the
       synchronizer, so both BIST runs passed.
     - minor
     - The interface states that the status clears at the first
       ``clk_core`` edge of the reset and which ``tck`` samples a Capture-DR
       takes.
     - ``mbist`` and ``mbist +mbist_stuck`` runs (a reset placed just before
       the last ``clk_core`` edge ahead of a ``tck`` edge, then the first
       Capture-DR that takes only cleared samples), which fail on this
       mutant with done read as 11111
   * - Mutant in ``issue.sv`` line 195 of slice 0's issue stage:
       ``!ar_valid_q`` stuck at 1 in ``idle``, so the stage counts as idle
       while a read waits for ``ar_ready``.
     - none
     - No effect at the pins or in any register while the memory port keeps
       the AXI4 protocol. The only load of ``idle`` is the slice's idle term,
       and that term feeds only the root enable register. ``ar_valid_q`` is
       loaded high only by an allocation, which sets the entry's busy bit on
       the same edge, or by a re-issue of an entry that is busy already. A
       busy bit is cleared only when a bucket with the entry's ID is taken,
       and the entry has no read outstanding until the AR handshake, so no
       such bucket can arrive while ``ar_valid_q`` is high. The scoreboard is
       therefore never idle then, the slice's idle term is low with or
       without the mutant and the root enable register loads the same value.
       A core reset clears both registers together. Only an R beat with an
       ID that has no read outstanding could release the entry first, and
       the interface leaves its outcome open.
     - this argument; no run within the protocol can show it
   * - Mutant in ``clock_gate.sv`` line 9, at pin SE of the read clock gate
       of the result FIFO's row macro (``u_result_fifo.u_row_ram``): the
       test enable stuck at 1, so the macro's read clock runs in every
       cycle.
     - none
     - No effect at the pins or in any register outside the macro. The
       macro sees the same read enable and address, and in a cycle with a
       read the same edge, so every read returns the same word. Only after
       a cycle without a read does its output change, to unknown data in the
       macro model, where the gated clock would have held the last word.
       Nothing samples it then. The FIFO's output register loads it only on
       ``fetch_accept``, which needs ``fetch_valid``, the read enable
       registered, and the BIST compares it only with ``check_128``, its own
       read enable registered. In test mode SE is high in both designs.
     - this argument; the change is the macro's clock power
   * - Mutant in ``probe_queue.sv`` line 69 of place 5 of the probe queue:
       ``!rst_n`` inverted in the enable of the place's clock gate, so the
       gate is open in every cycle out of reset and closed in reset.
     - none
     - No effect at the pins or in any register but the place itself. Out
       of reset the place
       still loads only on ``write_lane0`` or ``write_lane1``, and each of
       them implies the original enable. In reset the place is not cleared
       and keeps its value. After the reset both pointers are 0 and the
       queue is empty, so place 5 is written by the sixth lane taken before
       it can be the head with ``head_valid`` high. The head goes only to
       the issue stage, whose AR address, pending allocation and address
       registers load it only when ``probe_valid`` (the head's valid) opens
       their gates. The kept value thus reaches no other register. The
       storage of place 5 differs while it is free, until its first write.
       In test mode the gate is open through reset, and place 5 is cleared
       as in the original.
     - this argument; the storage of a free place is not observable
   * - Mutant in ``probe_queue.sv`` line 65 of place 3 of the probe queue:
       ``lane1_ptr == i[2:0]`` stuck at 1 in ``write_lane1``, so place 3
       takes lane 1's tuple whenever lane 1 is taken while its gate is
       open. In functional use the gate is open only with the write pointer
       at 2 or 3, and the extra write then lands in a free place, so every
       run passed. With ``test_mode`` high the gate is always open, and the
       extra write overwrites a probe still waiting in place 3.
     - minor
     - The interface states that ``test_mode`` high with ``scan_en`` low
       keeps the function at the ports, as it does for this RTL.
     - ``one_slice +then=gates_open`` run (bursts of beats to one slice with
       every clock gate open), which fails on this mutant with unexpected
       results

Entry-wait counter of release 1.1
---------------------------------

The plan of the ECO (plan, Entry-wait counter) was reviewed before any
layout work by a reader with no part in it, given the requirements, the plan
and the change. The reader worked each case below cycle by cycle in
simulations of the patched RTL and of the release 1.0 RTL with the ECO's
logic wired to its taps, over about 5,300 cycles with every kind of
release, a core reset, an MBIST run and reads of all 64 addresses. The two
gave the same ring and read traces. The bench's own writer, working from the
interface text alone, added the last two rows.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The Taps table named the output of ``u_core_reset`` as the active-high
       reset. That output is ``rst_n``, active low. Wired so, ``entry_wait``
       is always 0, the counter's gate is always open and every read of
       0x0F returns 0.
     - serious
     - The table names the QN of ``u_core_reset.stage[1]``, which is the
       active-high reset, and the ECO script taps its nearest copy of the
       same polarity. The plan's formula reads ``!reset`` where it read
       ``!rst_n``.
     - ``equiv`` and ``rtl`` of the ECO's sign-off; ``entry_waits`` and
       ``entry_resets`` runs on the ECO's netlist
   * - Full traffic at 130 cycles with 7 probes queued, then MBIST starts.
       ``ENTRY_WAITS`` reads 99 before the run and 126 during it, where the
       interface said it keeps its value in a run.
     - moderate
     - The interface says that probes already in the slice go on and their
       waits count, and that the value holds once they are done.
     - none in the bench; the MBIST runs start from an empty slice
   * - At 125 cycles one cycle of ``arready`` low adds a wait that recurs
       every 128 cycles, so "at most a few cycles" does not follow.
     - moderate
     - The interface gives the recurrence and the measured figures at 125
       and 128 cycles for both ways that the probes of a port's slices meet.
     - ``entry_waits`` run (125 and 128 cycles, two beat patterns)
   * - With chains (limit 2), 46 cycles with the scoreboard full and a probe
       at the head are not counted because a chain update holds the
       bucket-address write port. Neither that cycle nor the window in
       which a queued re-issue blocks is given at the pins.
     - moderate
     - None in the design. The interface says that the count with chains
       and replays follows stages that the pins show only in part, and that
       its figures are for single-bucket probes.
     - ``entry_waits`` checks single-bucket traffic, a chain limit of 1 and
       error responses only (listed in Known weaknesses)
   * - The tap on ``alloc_q``'s D adds a gate after the late grant, and the
       plan did not time it.
     - minor
     - ``wait_q`` is clocked from ``alloc_q``'s leaf and its D is one NOR
       after the grant; the issue request is tapped through a buffer beside
       ``u_pend_gate``. The first ECO missed setup by 119 ps and 5 ps on
       these two paths.
     - the ECO's timing report and its sign-off (slack)
   * - ``BUSY`` reads 65 for a cycle at 130 cycles, because an entry reused
       in its release cycle is counted up one cycle before it is counted
       down. This is in release 1.0.
     - minor
     - The interface gives the extra count. The RTL stays as released.
     - none
   * - The interface did not give the delay from the probe input to the
       head of the slice's queue, and the count at 125 cycles moves between
       0 and 736 with it.
     - moderate
     - The interface gives it as 7 cycles.
     - ``entry_waits`` run, which measures it after each reset
   * - A fault that also counts cycles in which the read register holds a
       read that the port has not taken is caught by no run. With
       ``arready`` high and a fixed latency a port never leaves such a read
       while the scoreboard is full, and with ``arready`` low the count
       cannot be derived from the pins.
     - minor
     - None. Listed in Known weaknesses.
     - none

Status registers of slice revision 2 (release 1.3)
--------------------------------------------------

The new definitions of ``BUSY`` and ``ENTRY_WAITS`` (interface, Entry
waits) were read against the interface before the RTL was patched, by a
reader with no part in the change, given the requirements, the interface and
the RTL of release 1.2. The reader worked each case cycle by cycle, in a
harness of the memory port with two slice request registers and in the
release 1.2 bench with a monitor of the new rule. The interface was then
changed as the table says. The first and last two rows of release 1.1's
entry-wait table above, whose faults stood with no test, are taken up by
rows 6 to 8.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The text said that a read's waits in the slice and the port follow
       from ``arready`` and the port's choice, which the pins show. They do
       not. With ``arready`` low from cycle 20 to 119, a read loaded in 19
       is shown from 21 to 120, and the next read, loaded in 21 in one run
       and in 117 in another, is shown in 121 in both, with every pin cycle
       equal. If these two reads take the last two entries while the rest
       wait on held returns until 140, ``ENTRY_WAITS`` is 119 in one run
       and 23 in the other. With both slices of a port busy, one read was
       loaded in 13 in one run and in 17 in the other, with equal pins.
     - serious
     - The interface says that takes are not exact at the pins, gives the
       earliest take (the probe at the head of its queue 7 cycles after
       its acceptance while nothing ahead of it is held, and an entry free)
       and the latest (two cycles before the read is shown), and that both
       registers lie between the values with every take at either end.
       The ends meet while ``arready`` is high and the port serves one
       slice at a time. A design that makes takes exact at the pins needs
       the top to tell each slice when its read enters the AR pin
       register, which release 1.3 does not change (Known weaknesses).
     - every read of both registers in the bench, judged between the two
       ends, with the width of each bound in the log (``entry_stall``,
       ``entry_chains``, ``entry_busy``, ``entry_bist``, ``entry_waits``,
       ``entry_resets``, ``chains``, ``replay``)
   * - With single-bucket probes at 125 cycles of memory latency the new
       rule counts 737 cycles in every slice, about 64 of every 128, while
       the rate is two probes a cycle and no probe waits. The text said
       that the registers show whether a slice is limited by its entries.
     - moderate
     - The interface says that ``ENTRY_WAITS`` counts the cycles with no
       entry to give, whether or not a probe waits, and gives the share at
       full rate: L + 3 - 64 of every L + 3 cycles at L of 125 or more.
     - ``entry_waits`` run at 125 and 128 cycles
   * - A memory BIST run takes the slice's macros at once. With ten-bucket
       chains in flight, every re-issue on all four slices read address 0
       from cycle 1369 of the run, because the next-bucket address came
       from macro data under test, and results of probes in flight were
       wrong.
     - moderate
     - The interface says that during a run the next-bucket addresses,
       keys and results of probes in flight are not specified, and that
       each entry is released as its returned bucket says.
     - ``entry_bist`` run (returns held over the start of a BIST run)
   * - With ``arready`` low, every entry busy and a chain limit of 1, the
       first release is at the chain limit. Its cycle counts, while the
       text said that counting stops from the first release.
     - minor
     - The interface says that a release at the chain limit counts in its
       own cycle and stops the count from the next.
     - ``entry_stall`` run, chain-limit phase: on one slice a single probe
       waits, so the count is exact (193), and release 1.2 reads 182
   * - The text said that ``rst_ring_n`` and ``trst_n`` leave both
       registers unchanged, which ``BUSY``, a live value, cannot do in
       mid-traffic.
     - minor
     - The interface says that neither reset acts on either register.
     - ``entry_resets`` run (each reset alone in flowing traffic, a ring
       access in the first cycle after it)
   * - ``BUSY`` reads 65 in about half the cycles of sustained traffic at
       128 cycles in release 1.2, because an entry reused in its release
       cycle is counted up a cycle before it is counted down.
     - minor
     - The allocation is delayed once more to meet the release in the
       count, so both are counted on one edge (revision 2).
     - ``entry_busy`` run, which fails on release 1.2
   * - Release 1.2 leaves out of ``ENTRY_WAITS`` the cycles in which the
       read request register holds a read that the port has not taken.
     - moderate
     - Revision 2 counts every cycle with no entry to give, whatever holds
       the request register.
     - ``entry_stall`` run, which fails on release 1.2
   * - Release 1.2 leaves out of ``ENTRY_WAITS`` the cycles in which a
       chain update holds the bucket-address write port, or a re-issue goes
       ahead, with every entry busy.
     - moderate
     - As the row above.
     - ``entry_chains`` run, which fails on release 1.2

Layouts of release 1.4
----------------------

The plan of the new layouts (plan, Layouts of release 1.4) was read by a
reader with no part in it, against the interface, the rest of the plan,
the integration notes and release 1.3's records, and against the first
placed and routed runs of the new layouts. The reader timed release 1.3
and the first new slice under the bound, measured cell positions, bus
lengths and repeaters on the DEFs, and reported five faults.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The slice alone times paths from its ports against the port budgets
       at factor 1. On the first new slice 28 of the 29 endpoints that
       miss setup under the bound start at ports (24 at ``ar_ready``,
       worst -6.87 ps), and release 1.3's flat run passes the same
       endpoints by at least 3.9 ps. The plan's 15 ps repair margin was
       not reached (2.5 ps in the flow's reading).
     - serious
     - The bound at the slice alone keeps the port budgets, which are the
       slice's contract with the top, and the check reports port paths as
       a class of their own. The repair after routing now reads the same
       extractor as sign-off, with margins of 5 ps and 4 ps. A port path
       that three layouts miss stands in the pending list with its figure.
     - ``make relayout-crosstalk`` and ``relayout-check-crosstalk``
       (slice, flat); the run record's bound rounds
   * - The merge region drew the merge's skid registers west with the
       output stage (x 2.5 to 32.3 um, from 98.9 to 128.1 um). The slices'
       result buses into them grew by 29% in bit-um, and their repeaters
       rose from 587 to 1,144, so the repeaters saved on the output path
       came back on the result buses.
     - serious
     - The skid registers get a region of their own where release 1.3's
       placer put them (x 95 to 135 um), 20 um clear of the slices so
       that the strips along them keep the port buffers and the buses
       into the slices' pins. Laid out, that region stopped global routing
       at its west edge, which every bus to the output stage crosses (top
       runs v11 and v12), so release 1.4 leaves the skid registers free and
       takes the repeaters on the result buses (top run v14).
     - port and register distances (``make relayout-check-distances``),
       repeaters by bus (``make recovery-repeaters`` on the new DEF)
   * - The slice ends global routing with 191 to 245 gcell edges over the
       router's adjusted capacity, all with free tracks, in the strip along
       its pin edge (x 80 to 120 um), and no change of the plan acts there.
       The top still lets its run go on with up to eight such edges.
     - moderate
     - Listed as a target that the outline, pins and utilization of
       release 1.3 leave little room for. The run record gives each
       attempt and its figure, and the target stands in the pending list
       until a layout meets it.
     - ``make relayout-check-overflow``
   * - The top's power goal in the new sign-off configuration was 28.249
       mW, the project check's figure for release 1.1. Sign-off's own
       figure for release 1.1 is 27.448 mW, which releases 1.2 and 1.3
       hold, so a top 0.8 mW above that would have passed.
     - moderate
     - The goal is 27.448 mW. The project's power check keeps 28.249 mW,
       its own reading of release 1.1.
     - sign-off goal ``top_cell_power_mw``, ``make relayout-check-power``
   * - The distance check held only the result registers and the R data
       buffers, so the ring inputs (38 of the flat hold misses), the AR and
       R control pins, the west pins and the merge's valid and user
       registers were unchecked. The R data limit of 64 um stood on the
       floorplan's own 59.4 um and passed by construction.
     - minor
     - Every port group has a limit: 5 um on the west edge, 73 um across a
       slice (the spine 10 um from the slice, 67.2 um from the pin, and up
       to 5.4 um along the row), and 44 um from a result pin to its
       register.
     - ``make relayout-check-distances``, seen failing on release 1.3

RTL of release 1.4
------------------

The rules that change with release 1.4's mends (interface, Clocks and
resets, Configuration writes, Replay and TAP) were read by a reader with no
part in them, against the requirements, the plan and the interface. The
reader worked the reset orders, the replay hold and the bypass rule through
simulations of the mended RTL built apart from the project, and reported
six faults. The pipeline model of the replay rule found the third as well.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A power-up packet in the top's input delay line, a write of
       0x0084A3A1 to ``BUCKET_MASK`` of slice 3, with ``rst_core_n`` low
       from 0 to 16 ns and the first ``clk_ring`` edge at 5.95 ns. The
       packet needs six ring edges to reach slice 3, the node's answer
       window has closed by then, and the core writes the register. With
       ``clk_ring`` starting only after ``rst_core_n``, 3 of 3,000 random
       power-ups left a register off its reset value; with it running from
       power-up, none did.
     - serious
     - The interface requires ``clk_ring`` to run for at least 8 cycles
       within ``rst_core_n`` at power-up. A counter that holds each node's
       answer window open for 8 ring edges after the reset would remove
       the condition; it is not in release 1.4.
     - bench run ``reset_order``, with the clocks running from power-up;
       no run starts ``clk_ring`` late (listed in the integration notes,
       Known weaknesses)
   * - A write taken 2.02 to 2.27 ``clk_ring`` cycles after ``rst_core_n``
       rises has no effect, one taken 2.40 to 2.90 cycles after is carried
       out, and both come back with ``ack`` set. The interface said that
       every packet taken within three cycles has no effect.
     - moderate
     - The interface gives the three windows: answered before the second
       ring edge, either at the second or third, carried out from the
       fourth, and the integration notes tell the master to wait. An answer
       with ``ack`` clear, which the master could see, is left for a later
       release.
     - bench run ``reset_order`` (the answered window)
   * - With every entry busy, a drop in cycle A and two entries released
       in cycles A+1 and A+2 take two new probes before the hold begins in
       A+3, and with the memory returning the replay last, 65 other probes
       finish ahead of the dropped bucket against the stated 63.
     - moderate
     - The interface and the bench give 65, the other 63 entries and the
       two probes of the two cycles after the drop. Holding new probes
       from the cycle after the drop would bring it to 63.
     - bench run ``replay_bound``; pipeline model, invariant on the later
       probes that finish while a dropped bucket waits
   * - With ``res_ready`` low, 30 results wait in a slice and no entry is
       busy. A full memory BIST run then overwrites the result FIFO, and
       29 results leave as zeros, though the interface asked for
       ``rst_core_n`` only after a run with probes in flight.
     - minor
     - ``rst_core_n`` is required after any run that starts while the
       engine is not idle (interface, TAP).
     - none; the interface leaves such results unspecified
   * - The Entry waits section says the two ends of ``BUSY`` meet when no
       re-issue waits, but a dropped bucket's hold keeps a probe with a
       free entry from being taken for about 240 cycles.
     - minor
     - The hold is named among what holds a probe back and in the
       condition for the ends to meet.
     - bench runs ``entry_busy``, ``entry_stall`` and ``entry_chains``
   * - ``CMD.clear`` carried out before ``rst_core_n``, whose packet the
       node still holds: the packet is answered with ``ack`` set, but the
       clear has already zeroed blocks 0 to 10.
     - minor
     - The interface says that an access the core had already carried out
       stands, that the reset sets the registers anyway, and that a clear
       so started leaves the filter unknown.
     - none
