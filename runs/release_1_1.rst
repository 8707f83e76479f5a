Release 1.1
===========

Release 1.1 is commit b0d2b92: release 1.0 and the ECO of the entry-wait
counter (``runs/eco_1_1.rst``). A fresh clone of commit 2884fcb, with
``build/`` a link to a new empty folder, ran ``make signoff`` once, and
then ``signoff run --release`` on each ECO configuration, each into a folder
of its own (``build/release/``). At 00:17, while synthesis ran, the clone
was brought to b0d2b92, which adds the recorded figures of the engine's ECO
and a fault entry of its configuration and changes no build input. The
script that ran the steps started each ``--release`` run once the fourth
sign-off of ``make signoff`` had ended, so they overlapped its project
checks and no two sign-offs ran at once.

The clone stood outside the folder that holds the locked limits, so sign-off
gave its lock check N/A there. ``signoff lock`` in the project's own
checkout of the same commit gives LOCK PASS.

.. list-table::
   :header-rows: 1

   * - Step
     - Start and end (UTC)
     - Verdict
   * - ``make signoff``: builds of both levels, release 1.0 and its ECO,
       with every view
     - 00:08:43 to 00:27
     -
   * - sign-off of release 1.0, slice
     - 00:27 to 00:43
     - SIGNOFF PASS, 30 checks (lock N/A)
   * - sign-off of release 1.0, engine
     - 00:43 to 01:21
     - SIGNOFF OPEN, 30 checks passed, the throughput goal open
   * - sign-off of the slice's ECO
     - 01:21 to 01:36
     - SIGNOFF PASS, 31 checks (lock N/A)
   * - sign-off of the engine's ECO
     - 01:36 to 02:15
     - SIGNOFF OPEN, 30 checks passed; open the throughput goal, and the
       frozen check and its four goals (tool)
   * - project checks of release 1.0 and of the ECO
     - 02:15 to 03:08:18
     - every check of both releases passed (27 summaries, 0 failed), the engine's DEF and netlist equal after the ECO; ``make signoff`` exit 0
   * - slice's ECO, ``--release``
     - 02:14:46 to 02:27:29
     - SIGNOFF PASS, 31 checks, record 28 of 28
   * - engine's ECO, ``--release``
     - 02:27:29 to 03:53:44
     - SIGNOFF FAIL on the items in ``signoff/pending`` alone (the throughput goal, the frozen check and its four goals); 30 checks passed, 13 of 13 faults caught with the release fault of the power check, record 28 of 28

The engine's sign-offs took 38 and 39 minutes, against 17 in release 1.0,
with two more planted faults in each configuration and the view read-back
in three modes.

Figures of the release build, release 1.0 against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - placed cells, all levels
     - 127,953
     - 128,785
   * - scan flops, flops behind a clock gate
     - 25,151; 96.49%
     - 25,283; 96.51%
   * - power at full load (project check, typical)
     - 116.0 mW (cells 54.6)
     - 116.2 mW (cells 54.81)
   * - idle cells against full-load cells; one slice against full load
     - 7.1%; 29.9%
     - 7.1%; 29.9%
   * - static IR drop, engine and slice, sum at full load
     - 1.939%, 0.314%; 2.254%
     - 1.943%, 0.314%; 2.257% (2.821% at 1.25 times)
   * - flat timing, setup at SS and hold at FF (ps)
     - +31.66, +7.30
     - +31.66, +7.30
