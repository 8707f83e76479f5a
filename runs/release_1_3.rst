Release 1.3
===========

Release 1.3 is commit 1a344f0. The release run cloned the project into a
fresh checkout outside the folder of the locked limits, with ``build/``
empty, and built every level from the RTL: synthesis, the slice of release
1.0 and its ECO of release 1.1, the top of release 1.1, the top of release
1.2, and the ECO of release 1.3 with the views of both levels. The builds
ran at commit d90981b, from 16:16 to 17:11. The clone was then pulled to
1a344f0, whose changes since d90981b are the goals of the top, its pending
rows, the expected port figures of the views and records, none of them an
input of a build, and ran ``make signoff SIGNOFF_FLAGS=--release``. That
found every build up to date and ran sign-off with the release bars on
``hjp_slice_errata`` and ``hjp_engine_errata``, then ``make
checks-errata``. The excerpts with the time of each step are in
``runs/release_1_3_make_signoff.txt``.

Every final DEF of the clone (both slices, the three tops) equals the
working checkout's byte for byte, so the working checkout's sign-off and
checks of the same layouts, run before, judged the same design.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step (UTC)
     - Result
   * - 16:16 to 17:11, builds
     - every level from the RTL, 55 minutes with 4 threads a flow
   * - 17:27 to 17:49, ``hjp_slice_errata --release``
     - SIGNOFF PASS, 31 checks, record 28 of 28; lock not applicable in
       the clone
   * - 17:49 to 19:39, ``hjp_engine_errata --release``
     - SIGNOFF FAIL on the items of ``signoff/pending`` alone: the
       throughput goal (1.959 (1,024-cycle window) against 2.0) and the frozen check with its
       four figure goals, which sign-off refuses on an unchanged top
       (``frozen.start is the final layout itself``); 30 checks passed,
       faults 15 of 15 with the release faults, record 29 of 29
   * - 19:39 to 20:07, ``make checks-errata``
     - 13 checks with 151 items passed and none failed: SLVT share, clock
       gating, power (top 27.370 mW, idle cells 6.5%, one slice 29.7%),
       sum of the static drops (2.255%), flat timing (+34.45 ps setup,
       +9.37 ps hold), scan flush of slice and engine, X-propagation,
       memory BIST, views read-back, idle macro enables, the top's DEF and
       netlist against release 1.2's, repeaters and placed cells

``make signoff`` ended at 20:07 with exit status 2, from the top's
sign-off FAIL on its pending items; no other step failed.

The top's sign-off took 110 minutes against 73 for release 1.2's, most of
it in its faults (3,800 s), while the machine also ran the working
checkout's project checks, a rebuild of release 1.2's top for the hook
check and the CI measurement.

What was not run
----------------

- The releases 1.0 to 1.2 were not signed off again. Their builds ran as
  the start of release 1.3, and their DEFs equal the working checkout's.
- The lock check was not applicable in the clone. ``signoff lock`` in the
  project's checkout of the same commit is part of each sign-off there and
  passed.
