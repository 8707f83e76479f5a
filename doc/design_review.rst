Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it step by step. A second reading of the plan and the
requirements added five cases. Every finding below holds for the plan as it
was then, and the plan in this repository carries every fix. The last column
names the bench run, assertion or layout run that covers the case. Bench runs
are named by their ``+test`` plusarg.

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
       The engine's share is 4 cycles, and the plan accounts for each of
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
