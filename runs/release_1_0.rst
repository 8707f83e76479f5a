Release 1.0
===========

Release 1.0 is commit 5bb844c. A fresh checkout of it, with ``build/`` a
new empty folder, ran ``make signoff`` once and then ``signoff run
--release`` on each level, one sign-off at a time. Each ``--release`` run
wrote to a folder of its own (``build/release/``), so that the project
checks kept the reports of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Start and end (UTC)
     - Verdict
   * - ``make signoff``
     - 17:39:57 to 18:27:06
     - slice SIGNOFF PASS with 31 checks and its record compared; engine
       SIGNOFF OPEN with 31 checks passed and the throughput goal open;
       every project check passed, exit 0
   * - slice, ``--release``
     - 18:12:56 to 18:22:00
     - SIGNOFF PASS with 31 checks
   * - engine, ``--release``
     - 18:24:55 to 19:16:00
     - SIGNOFF FAIL on the goal alone; 31 checks passed, 11 of 11 faults
       caught (with the power fault planted only at a release), record
       compared

Inside ``make signoff`` the builds took about 8 minutes, the slice's
sign-off 8 and the engine's 17. The slice's release run overlapped the
project checks of ``make signoff``, which run no sign-off.

The figures of the release build equal those of slice run 16 and engine run
13 that the README, the plan and the integration notes quote (the record
check compared 28 figures of each level with
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Engine
   * - setup, hold (ps)
     - +15.5, +7.9
     - +33.2, +6.9
   * - static IR drop, full load
     - 0.314%
     - 1.939% (161.4 mW), sum 2.254%
   * - placed cells
     - 22,217
     - 39,085 (127,953 with the slices)
   * - flat timing, setup at SS and hold at FF (ps)
     -
     - +31.66, +7.30
   * - idle and one-slice power against full load
     -
     - 7.1% of the cells', 29.9%
   * - probes a cycle at 128 cycles of latency
     -
     - 1.959 (1,024-cycle window) (goal 2.0, open)

What stays open is the engine's throughput goal, for the reason in
``signoff/pending``. At the release bars an open item fails, which is why
the engine's release run ends SIGNOFF FAIL. Nothing else failed in either
release run. CI (``.ci/run`` on a fresh checkout of the same commit, with an
empty ``HOME``) passed in 10 min 12 s.

The engine's release run took 51 minutes, 30 of them in the faults check,
whose power fault (a 25-minute power run) is planted only at a release.
