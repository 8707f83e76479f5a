Release 1.2
===========

Release 1.2 is commit e706588. The release run cloned the project into a
fresh checkout beside the locked limits, with ``build/`` empty, and ran
``make signoff SIGNOFF_FLAGS=--release``: synthesis, the slice of release
1.0 and its ECO, the top of release 1.1 as the start of the frozen check,
the new top and its views, sign-off with the release bars on
``hjp_slice_eco`` and ``hjp_engine_recovery``, and ``make checks-recovery``.
The excerpts with the time of each step are in
``runs/release_1_2_make_signoff.txt``.

The run began at commit 9feaa80. It was stopped twice after its builds and
before its first sign-off, because the working checkout's own sign-off and
checks of the same layout found two faults, and started again in the same
clone after each fix was pulled:

- At 06:40, flat timing of the first release layout read +7.26 ps of hold
  at the ring inputs, under release 1.1's +7.30 ps (commit 1f42899 gives
  them delay cells).
- At 07:00, sign-off's electrical check found nine outputs driven by logic
  with no buffer (commit e706588 buffers them, and carries the views and
  the expected port figures of the new layout).

Stages run again only when their inputs' content changes, so each restart
rebuilt the new top from the stage that its fix touched, and the top of
release 1.1 from its global route, whose hooks had changed with no effect
on it. The clone's DEFs of both tops equal those of the working checkout
byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step (UTC)
     - Time
     - Result
   * - ``signoff run signoff/hjp_slice_eco.toml --release``, 09:03
     - 15 min
     - SIGNOFF PASS, 32 checks passed (lock, frozen, faults and record
       among them)
   * - ``signoff run signoff/hjp_engine_recovery.toml --release``, 09:18
     - 73 min
     - SIGNOFF FAIL on the throughput goal alone, which stands in
       ``signoff/pending``: 32 checks passed, frozen 3 of 3 against release
       1.1's DEF, faults 15 of 15 with the release faults, record 29 of 29
   * - ``make checks-recovery``, 10:31
     - 24 min
     - 12 checks, 150 items passed and none failed by 10:55: SLVT share,
       clock gating, power (top 27.370 mW below 28.249), sum of the
       static drops, flat timing (+34.45 ps setup, +9.37 ps hold), scan
       flush of slice and engine, X-propagation, memory BIST, views
       read-back, idle macro enables, repeaters and placed cells

``make signoff`` ended at 10:55 with exit status 2: the target fails when
any step fails, and the engine's sign-off failed on the pending throughput
goal alone. No other step failed.

::

  SIGNOFF PASS hjp_slice_eco: 32 passed; not applicable: antenna, levels
  FAIL  goals        6 of 7 items passed, 0 s
          fail bench_probes_per_cycle: 1.959 (at least 2)
  PASS  faults       15 of 15 items passed, 2717 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF FAIL hjp_engine_recovery (not signed off): 32 passed; failed: goals; not applicable: antenna

Figures
-------

.. list-table:: Release 1.1 against release 1.2 (release builds)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - top's placed cells, repeaters, hold buffers
     - 39,085, 14,983, 1,001
     - 33,713, 9,241, 1,387
   * - engine setup at SS, hold at FF, sign-off (ps)
     - +33.2, +6.9
     - +35.9, +9.3
   * - flat timing, setup at SS, hold at FF (ps)
     - +31.66, +7.30
     - +34.45, +9.37
   * - top's standard-cell power at full load, sign-off's figure
     - 27.45 mW
     - 26.62 mW
   * - top's standard-cell power at full load, power check
     - 28.249 mW
     - 27.370 mW
   * - power at full load, idle cells, one slice (power check)
     - 116.2 mW, 7.1%, 29.9%
     - 115.5 mW, 6.5%, 29.7%
   * - engine's static drop, sum of the levels
     - 1.943%, 2.257%
     - 1.941%, 2.255%
   * - all levels' placed cells
     - 128,785
     - 123,413

Not run: ``signoff-1.0`` and ``signoff-1.1``, whose configurations ran in
their own release runs. The CI time in the README comes from the
function and flow lanes of commit 9db1c6f, not from this commit.
