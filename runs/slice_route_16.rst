Slice runs 15 and 16, engine run 12: IR drop at full load
==========================================================

The whole sign-off of slice run 14 failed on static IR drop alone:

::

  FAIL  ir  fail drop/VDD: 0.42071 % (at most 0.4), 2.94 mV at u_row_ram.u_macro
  figures: power_mw=19.694

Slice run 11 had passed at 0.31% with 13.9 mW. The layout had not moved
the figure. Sign-off took its activity from the whole workload run, which
now also steps the memory latency down at full rate after its measuring
window, so the average over the run rose. Neither figure was full load. The
requirements define full load as the sustained workload with every slice
busy and every probe passing the filter, which is the workload's steady
window, so both sign-off configurations now take power over that window
(``[power]``, from ``steady_start_ns`` to ``steady_end_ns``). Earlier IR
figures, in the sign-offs of slice run 11 and engine run 10 and in the IR
sum of the project checks, rested on about 72% of full load and were too
low.

At full load a slice takes 26.9 mW, and the engine's top a share of its
own. The drop of both levels then failed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice power (mW)
     - Slice drop VDD / VSS
     - Engine drop VDD / VSS
   * - slice 14, engine 11
     - whole run's activity
     - 19.7
     - 0.421% / 0.389%
     - 2.401% / 2.121% (one feed point a strap under each bump)
   * - slice 15
     - steady window; a second set of M5 straps over the regfiles
     - 26.9
     - 0.512% / 0.492%
     - not run
   * - slice 16, engine 12
     - M5 straps every 2.16 um, every 1.08 um over the regfiles; five feed
       points a strap under each bump
     - 26.7
     - 0.314% / 0.265%
     - see the whole sign-off of engine run 12

The slice's drop map at 20 by 8 um showed two places over 2.8 mV (0.4% of
0.7 V): the regfiles, whose current enters where their M4 bars cross M5, and
the bottom rows at the spine edge under the port buffers. Both are fed
through M5, whose straps stood 4.32 um apart. Halving the pitch, and halving
it again over the macros, cut the drop per mW of run 14 by 45%. The grid takes
about 14% of M5's tracks and the slice still routes with no violation, with
setup +10.0 ps and hold +9.4 ps in the flow's final report.

The engine's drop was read with one feed point on each M9 strap under a
bump. A bump's pad lands on the strap over its whole 16 um, so one point put
all of a bump's current into a single node of the thin M9. ``bumps.py`` now
gives each strap under a pad points 3 um apart over the pad's length, 120
for each net.

Engine run 12 is run 11's flow on slice run 16. It places 39,979 cells and
routes with no violation, with setup +28.0 ps and hold +12.4 ps in the
flow's report.
