Scoreboard protocol models
==========================

The scoreboard and its memory-port protocol decide whether every probe gets
its results once, so we model-checked them in Murphi.
There are two models in ``model/``:

- ``scoreboard_protocol.m`` is the message model. Two slices share one memory
  port. A probe takes an entry, the entry issues AR requests with the ID
  {slice, entry}, the memory returns R beats in any order and with any
  response, and a core reset drops every outstanding read together with the
  engine state. Each R beat is handled in one step: error, replay, chain or
  release.
- ``slice_pipeline.m`` is one slice, cycle by cycle. It holds the busy
  bitmap, the key and row ID macro, the bucket-address macro, the bucket count
  per entry, the re-issue queue and its address register, the R, key-read and
  compare stages, the match queue, the result FIFO, and the replay marks with
  the stall register behind them. A 1R1W macro returns
  an unknown value (a poison word) when a read and a write meet on one address
  in one cycle.

``make model`` runs both with ``model/run_models.sh``. Rumur turns each model
into C, which is compiled with ``-O2 -mcx16`` and run. The models are not
part of CI.

Slice timing
------------

The pipeline model fixes the cycles below, counted from the cycle ``a`` in
which an R beat is at the slice port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - a
     - R register
     - beat taken from the port, never stalled
   * - a+1
     - key read
     - key and row ID read, take or replay, bucket count, release of the
       entry after its last bucket or an error response
   * - a+2
     - compare
     - matches into the match queue, unused reservations returned, next
       address written, the entry queued for re-issue, replay mark set or
       cleared
   * - a+3 onwards
     - match queue
     - one result a cycle into the result FIFO

A new probe picks its entry and issues its AR in one cycle. Its key, row ID
and first bucket address are written one cycle later. A queued re-issue reads
its address from the bucket-address macro into a register and issues from
there in a later cycle.

An entry is marked in the compare cycle of a dropped bucket and unmarked in
the compare cycle of a taken one, which includes a bucket with an error
response. The stall register is loaded from the marks one cycle later, and
no new probe is picked while it is set. A bucket dropped in a+1 therefore
stops new probes from a+4, and the stall still lets a probe be picked in a+2
and a+3. Reads of chain buckets and of replays are not stalled.

What is checked
---------------

Both models check the same four properties.

.. list-table::
   :header-rows: 1

   * - Property
     - How
   * - ownership
     - an AR whose ID is outstanding, or an R beat for an entry with no read
       outstanding, is an error; an entry is busy exactly while it has a read
       outstanding, a bucket in the pipeline that keeps it, or a re-issue
       queued
   * - data
     - each read carries the probe that issued it (a ghost field); the bucket
       must be compared with that probe's key, its results must carry that
       probe's row ID, and its address must be the probe's next bucket of the
       chain; a poison word must never reach a compare or an AR address
   * - order
     - every result is counted when it is made and when it leaves, and neither
       the match queue nor the FIFO may overflow; in the message model each
       result still owed to a probe must wait in its slice's FIFO
   * - deadlock
     - from every reachable state, a run without further faults finishes
       every probe and empties every stage (a Rumur liveness property)

Error responses and core resets are faults. The runs start once for every
fault budget from zero to the limit in the table below, and a fault spends one
unit. A state that has spent its budget is therefore checked for deadlock
without an error response or a reset as a way out. Rumur's own deadlock check
is off, because a run that has finished every probe has no rule left to fire.

The pipeline model also asserts that no bucket is replayed while the output
keeps up, which means until the output has stalled with results waiting or a
bucket with more than one match has been compared. This is the property that
the throughput figure depends on.

For the replay rule of release 1.4 the pipeline model checks three
invariants:

- An entry is marked from the cycle after its bucket is dropped until the
  cycle after a bucket of it is taken.
- No new probe is picked from the third cycle after a drop until the bucket
  is taken.
- While a dropped bucket waits, at most ``ENTRIES`` probes picked after its
  own finish.

With three probes every drop came after the last pick, so the stall never
had a probe to hold back and the last two invariants could not fail. The
pipeline model therefore has four probes, and two covers show that a probe
is picked behind a fresh mark and that the bound is reached.

Sizes and results
-----------------

Both models use the same three-bucket table. Bucket 0 holds (A, 1) and (B, 2)
and points to bucket 1, bucket 1 holds (A, 3) and (A, 4) and ends the chain,
and bucket 2 holds (B, 5) and an invalid (B, 6) and points to itself. Each
slice of the message model gets three probes, with keys A, B and A, and the
pipeline model a fourth. The probe with key B runs into the chain limit.

.. list-table::
   :header-rows: 1

   * - Size
     - Message model
     - Pipeline model
   * - slices
     - 2 on one port
     - 1
   * - entries per slice
     - 2
     - 2
   * - probes per slice
     - 3
     - 4
   * - slots per bucket
     - 2
     - 2
   * - result FIFO places
     - 2
     - 6
   * - match queue places
     - none
     - 4
   * - chain limit
     - 2
     - 2
   * - faults
     - 2
     - 1

These are the figures of one run of
``sh model/run_models.sh /var/cache/kiln-hjp/model`` on 2026-12-25, with
Rumur 2025.02.02 held to four cores.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - scoreboard_protocol
     - 1,328,569
     - 7,377,096
     - 84 s
     - no error
   * - slice_pipeline
     - 101,041
     - 1,216,784
     - 9 s
     - no error

The message model has not changed since the previous run (37 s on 15
threads). The marks, the stall register and the ghost fields that track a
waiting bucket take the pipeline model at three probes from 10,605 to 17,197
states, and the fourth probe to 101,041.

Cover statements show that the collisions are reached. In the message model
both slices have every entry reading at once, and an entry waits to re-issue
with the FIFO full. In the pipeline model an entry is picked in the cycle of
its release, a bucket arrives behind a bucket in compare, buckets are
replayed, and a chain update meets a waiting probe. The table below gives
the checks of the replay rule, with the cover hits at three probes (a run
before the fourth was added) and at four.

.. list-table::
   :header-rows: 1

   * - Check
     - Three probes
     - Four probes
   * - a mark follows its dropped bucket one cycle late
     - holds
     - holds
   * - no new probe once an entry has been marked for two cycles
     - holds, cannot fail
     - holds
   * - at most ``ENTRIES`` later probes finish while a dropped bucket waits
     - holds, cannot fail
     - holds, bound reached
   * - cover: a marked entry's bucket is taken while the other entry is busy
     - 446
     - 5,674
   * - cover: an error response clears a mark
     - 390
     - 2,728
   * - cover: a new probe is picked behind a fresh mark
     - not in the model
     - 239
   * - cover: two later probes finish while a dropped bucket waits
     - not in the model
     - 922

What the models leave out
-------------------------

- Slices 2 and 3 and the second port. The pipeline model sees the other slice
  of its port only as ``ar_ready`` low in any cycle.
- The order among queued re-issues in the message model, which may issue any
  of them. It still issues them ahead of a new probe.
- Memory latency. The pipeline model lets an R beat reach the slice port in
  the cycle after its AR, which is shorter than the engine can see.
- The key and row ID macros are one table in the pipeline model, because they
  are written and read together.
- The result FIFO macros. The FIFO is a count, and its results are checked
  when they leave the compare stage.
- A core reset in the pipeline model, which the message model covers.
- The replay marks in the message model.
- Whether the replay rule keeps a bucket from being dropped on every return.
  The deadlock check asks only that every probe can finish, not that it
  must, and the bound above counts probes, not drops.
- Configuration changes in flight, the register ring, the counters, the
  filter, the result merge and clock gating.

What the models found
---------------------

Each counterexample below was found with the named constant changed in a
copy of the model. The first six settings are earlier forms of the design,
and each of them is now a testbench case. The last one shows that the
deadlock check can fail.

.. list-table::
   :header-rows: 1

   * - Model and setting
     - Failure
     - Cause
   * - message, ``RESET_DROPS_READS`` false
     - entry free while its read is outstanding (2 steps); with the ownership
       invariants removed, AR with an ID that is outstanding (3 steps)
     - a read issued before a core reset is still outstanding when a new
       probe takes the same entry
   * - pipeline, ``ALLOCATION_WRITE_DELAY`` 0
     - unknown key reached the compare (9 cycles)
     - the key read of a last bucket and the allocation write of the probe
       that reuses the entry meet in the release cycle
   * - pipeline, ``CHAIN_STALLS_PICK`` false
     - allocation and chain update meet on the bucket-address write port
       (4 cycles)
     - a new probe is picked in the key-read cycle of a bucket whose chain
       goes on, so both writes fall in the next cycle
   * - pipeline, ``MATCH_PLACES`` 2 (one bucket)
     - bucket replayed while the output kept up (4 cycles)
     - a bucket in compare still holds a whole bucket's places, so the bucket
       behind it cannot reserve
   * - pipeline, ``MATCH_WRITE_FREES`` false
     - bucket replayed while the output kept up (12 cycles)
     - with two buckets of places, a third single-match bucket in a row
       finds one place still held by a result that leaves in that cycle
   * - pipeline, new probes not stalled by the marks
     - new probe picked with an entry marked for two cycles (14 cycles)
     - the replay rule of release 1.3, under which new buckets can take the
       places that a dropped bucket waits for
   * - pipeline, FIFO and match queue of one place, replay assertion off
     - a probe can never finish
     - a bucket needs more places than exist and is replayed for ever

Rules of the design
-------------------

We had to decide the following. They are rules for the slice RTL.

- Key, row ID and first bucket address are written in the cycle after the
  pick, so the write never meets the key read of the bucket that released the
  entry.
- No new probe is picked in a cycle in which the key-read stage holds a taken
  bucket whose chain goes on. The allocation write therefore always lands in
  the cycle after its pick, and it never meets the chain update on the
  bucket-address write port. We chose this over an allocation write that
  waits in a register, because at 64 entries consecutive chain updates can
  hold such a write back for longer than the memory latency, and the entry's
  own bucket would then replay from, or chain over, a stale address. The
  models at two entries cannot show that case.
- An entry is queued for re-issue in its compare cycle and read from the queue
  in a later cycle, so the re-issue read never meets the chain write of the
  same entry.
- The match queue holds two buckets' results (six places). A bucket in its
  key-read cycle counts as free the place that the match queue writes to the
  FIFO in that cycle, besides the reservations of the bucket in compare.
- A bucket with an error response reserves nothing and is never replayed. It
  releases its entry in its key-read cycle, gives no result and counts in
  ``BUCKETS`` and ``RESP_ERRORS``.
- A replayed bucket does not count towards ``CHAIN_LIMIT``.
- The free entry with the lowest number is picked, counting an entry released
  in the same cycle as free.

Testbench cases
---------------

Each counterexample becomes a case of the engine testbench, described at the
engine's ports. Every case checks the results as a multiset against the
reference model and reads the slice's counters at the end.

- Reset with reads outstanding. Send probes to slice 0 until reads are
  outstanding, assert ``rst_core_n`` for 16 cycles while the memory model
  drops its queued reads, then send a probe whose key takes entry 0 in the
  first cycle after the reset. Its results and ``RESP_ERRORS`` of 0 must
  match the model.
- Entry reuse in the release cycle. Fill all 64 entries of slice 0 with
  single-bucket probes and keep a 65th probe for slice 0 waiting at the
  input. Return the bucket of one entry with a match. The 65th probe takes
  that entry in the cycle of its release, and both probes must get their own
  row ID with their own payloads.
- Chain update against a new probe. Send probe P1 with a two-bucket chain and,
  in the cycles around the return of its first bucket, probe P2 for the same
  slice, with ``arready`` high. P1's second AR must carry the next-bucket
  address and P2's AR its own first bucket. Repeat with the output stalled
  near a full FIFO, so that P2's bucket is replayed and its address is read
  back from the macro.
- Back-to-back single matches. With ``arready`` and
  ``m_axis_result_tready`` high, return R beats for slice 0 on consecutive
  cycles, each bucket with exactly one match, for at least three beats and
  then for a long run. ``REPLAYS`` must stay 0.
- Replay bound. Every probe has a bucket of its own with three matches, and
  the memory answers in order after a fixed latency, first with slice 0
  alone and then with all four slices. The case counts, for each probe, the
  probes of its slice accepted after it that finish ahead of it, and fails
  above 63.

Differences from the RTL
------------------------

The slice RTL settles the two writers of the bucket-address macro otherwise
than the pipeline model. The model stops new picks while a chained bucket is
in the key-read stage. The RTL keeps the allocation's address write pending
while chain updates take the write port, holds new allocations until it is
written, and drops it when a chain update for the same entry overtakes it
(that entry then already has a newer address). The model does not cover this
rule, so it rests on the bench runs with chains at full rate. The RTL also
makes the chain decision one cycle after arrival and writes the chain update
two cycles after arrival, one cycle later than the model's timing table.

The RTL pushes a dropped bucket into the re-issue queue in a+3, also one
cycle later than the model, and a queued re-issue holds back a new probe
only once it has been read from the queue. In the model the replay is
already queued in a+3, so only a+2 can pick a new probe during the lag. This
is why the model's bound is ``ENTRIES``, which counts the probes in the
other entries and one picked after the drop. In the RTL both cycles of the
lag can pick a probe, and each pick can take an entry released in the same
cycle. At 64 entries a dropped bucket can then wait for 63 probes that hold
entries when it is dropped and two picked after, so up to 65 later probes
finish ahead of it, the bound that the interface specification (Replay)
and the testbench's replay bound case give.
