Release 1.4: four RTL faults of release 1.3
===========================================

Four faults of release 1.3's RTL (``rtl/`` with ``eco/rtl.patch`` and
``eco/rtl_1_3.patch``) were shown at the engine's pins on legal input. The
mends are in ``eco/rtl_1_4.patch`` and the tests in ``eco/tb_1_4.patch``,
both applied by ``make relayout-sources``. Every level that a mend touches
is laid out again (release 1.4 record, second part).

Each new run below was made with the simulator in four states
(``+test=NAME``, seed 1) on release 1.3's patched RTL and on release 1.4's,
with the same bench, and again in Verilator on release 1.4.

Faults, causes and mends
------------------------

- **A TAP that holds MBIST when rst_core_n ends.** The MBIST decode flop
  powers up at random and only ``trst_n`` or Test-Logic-Reset clears it. A
  run started from it when ``rst_core_n`` ended, and the run's input lock
  stayed until the next ``rst_core_n`` even after ``trst_n`` had stopped
  the run. ``trst_n`` now reaches the BIST controller through a reset
  synchronizer on ``clk_core`` and clears the lock as well.
- **A ring node's power-up state carried out as a register write.** The
  ring side of a node is cleared by ``rst_ring_n`` alone, and the core side
  took a request that was high when ``rst_core_n`` ended as a rising one.
  With ``rst_core_n`` released before ``rst_ring_n``, a random shadow word
  was written into a configuration register. ``rst_core_n`` now reaches the
  ring side of every node through a reset synchronizer on ``clk_ring``. A
  packet that the node holds or takes while it is asserted is sent on with
  ``ack`` set and its own data, and the core never carries out a request
  that is high when its reset ends.
- **CTRL.bypass applied to probes already accepted.** The filter read the
  bypass bit when a beat entered its lookup, and beats can wait in the input
  register for as long as the entries are full. The bit is now taken with
  each beat at acceptance and carried with it.
- **Replay starvation.** A bucket is taken only when three places are free,
  and nothing favoured a bucket that had been dropped before. With a fixed
  memory latency the same bucket found the places taken by newer buckets on
  every return. Each slice now marks an entry whose bucket is dropped and
  issues no read for a new probe while any entry is marked.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3
     - Release 1.4
   * - ``bist_lock``
     - 12 errors, first "probe input still held 400 cycles after trst_n,
       which came 0 cycles after a core reset that started a BIST run"
     - 12 core resets with MBIST held, ``trst_n`` 0 to 40 cycles later;
       ``tready`` back at the 4th ``clk_core`` edge after ``trst_n`` in all
       12 (bound 5); 96 probes checked after
   * - ``reset_order``
     - 5 errors, first "node 0 CMD reads 0x00000001 after a write of
       0x00000001 taken 11.3 ns after rst_core_n fell, with rst_ring_n 7
       cycles after rst_core_n rose; expected 0x00000000"
     - 20 writes to all five nodes during or just after ``rst_core_n``, with
       ``rst_ring_n`` 0 to 7 cycles after it; 20 of 20 registers at their
       reset values
   * - ``bypass_write``
     - 33 errors: results of probes waiting in the input register missing
       (bypass 1 to 0) or unexpected (0 to 1)
     - 298 and 582 probes accepted before the write, 389 and 669 results,
       as the old value gives
   * - ``replay_bound``
     - 2 errors, first "slice 0 probe 3 finished after 394 probes of its
       slice accepted after it, more than 63"
     - slice 0 alone at 20 cycles: 400 probes, 383 replays, at most 16
       later probes ahead of one; four slices at 7 cycles: 1,000 probes,
       827 replays, at most 7

The bench cannot set flops inside the engine, so ``reset_order`` gives a
node a write while the core is in reset, which leaves the node in the state
of a node that powers up requesting. A separate harness with random
two-state starts in the reset order of the fault failed 3 of 200 starts on
release 1.3 and none of 200 on release 1.4. That harness is not part of the
bench.

Existing checks that follow the changed rules
---------------------------------------------

- ``core_reset``: a ring write across a core reset now has no effect, so
  ``CHAIN_LIMIT`` reads its reset value 16 after the reset and no longer
  0x21.
- ``mbist``, ``trst_n`` in mid-run: probes may be accepted from ``trst_n``
  on, where they were refused until the next ``rst_core_n``.
- ``replay``, ``BUSY`` with the output stalled: a slice now keeps the
  entries that were busy at its first drop, so a lone replaying entry can
  be between its reads with no read outstanding. The check still holds
  ``BUSY`` at or above the reads outstanding, and now above 0.

The first build of release 1.4 sent a write that a node answered during
``rst_core_n`` on with the data of the packet passed before it, and
``core_reset`` failed on it ("ring packet data changed from 0x00000021 to
0x00000000"). The node now keeps a taken packet's data until the access
replaces it.

Every run of the bench passes on release 1.4 in four states and in
Verilator, and the workload still reads 1.959 over its window (1.954
sustained). Netlist simulations run in the release's sign-off (gatesim) and
project checks.
