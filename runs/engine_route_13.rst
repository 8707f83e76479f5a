Engine run 13: M9 under the bumps
=================================

The whole sign-off of engine run 12 failed static IR drop at full load:

::

  FAIL  ir  fail drop/VDD: 2.5663 % (at most 2.0), 18.0 mV at u_slice3
  figures: power_mw=161.5

VSS read 1.78%. The drop map gives one voltage for each slice, and the
sign-off's current file (``ir/VDD.current.csv``) gives the current in every
grid segment, which shows where the drop builds up.

- Four of the 14 VDD bumps (and as many VSS bumps) fed the grid through a
  single M9 strap. M9 straps stood 8 um apart in pairs, the bumps 50 um
  apart, so the phase between a pad and the straps under it changed from
  one bump column to the next. The columns at x = 15.2 and 215.2 um got
  one strap of their net within the pad, the others two. The bump at
  (215.2, 31.8) is the nearest VDD bump to u_slice3, the slice that read
  worst. The sources file had 120 points a net where two straps a pad give
  140.
- The rest of the path is M9 and M8 at 0.4 ohm a square, 1.6 um wide and a
  fifth of each layer's area for each net.
- Inside u_slice3 the largest currents (1.1 to 1.4 mA) run along the M6
  pins between the slice's centre line and the next M7 VDD strap, 4.3 um
  east of it.

Changes
-------

- M9 straps every 6.25 um, a pitch that divides the bump pitch, placed so
  that each pad covers two straps of its own net at 1.6 and 4.7 um from its
  centre, for VDD and VSS bumps alike (``flow/hjp_engine/floorplan.py``, M9
  under the bumps). The floorplan script reads the bump array from the bump
  script, so the two cannot drift apart.
- M8 and M9 straps at 2.0 um, the layers' widest, with M8 every 6.4 um.
  Each net now covers 32% of M9 and 31% of M8.

The sources file now has 140 points a net, ten for every bump.

Results
-------

Drop from ``signoff run --only ir`` on each layout, with the slice at its
recorded full-load power:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Power (mW)
     - VDD
     - VSS
   * - engine 12
     - M9 1.6 um every 8 um, M8 1.6 um every 8 um
     - 161.5
     - 2.566% (18.0 mV at u_slice3)
     - 1.78%
   * - engine 13
     - M9 2.0 um every 6.25 um under the bumps, M8 2.0 um every 6.4 um
     - 161
     - 1.94% (13.6 mV at u_slice3)
     - 1.35%

A run of ``--only ir`` without the slice's sign-off report in ``build/``
reads 54 mW and 1.23% for both grids. There the slices draw little and the
top's cells set the figure, so it says nothing about this change.

Run 13's flow ends with setup +31.9 ps and hold +8.6 ps in the flow's final
report (run 12: +28.0 and +12.4), no routing violation and 39,077 cells at
the top (run 12: 39,971). Global routing leaves one gcell edge over
capacity on M6 after its last repair, as in runs 10 to 12, which detailed
routing clears.

Two further grids were tried for more margin and both stopped in global
routing with M6 overflow at the slices' spine edges, so neither has an IR
figure:

- M7 straps every 6.4 um in place of 12.8 um: four M6 edges over capacity
  near (127.7, 157.3) um, where the m_axi_mem0 buses leave M7 for the spine.
- M7 straps at 12.8 um placed so that each slice's centre line falls midway
  between a VDD and a VSS strap: three M6 edges near (158.5, 54.7) um.

The M6 strip along the slices' spine edges is the top's tightest routing,
and the pitch and phase of M7 decide how the memory-port buses drop into
it. The margin left to the top's 2.0% share is 0.06 points, so a change of
the top's power or of the slice's pins needs the drop read again.

Flat timing
-----------

``make check-flat-timing`` on run 13 with slice run 16 failed at the slow
corner:

::

  FIGURE hold_slack_ps_slow -2.85
  FAIL slow: worst hold slack -2.85 ps

The failing paths run from ``m_axi_mem1_rdata`` into
``u_mem_port1.r_data_q``. Their input delay counted from a clock arrival of
395.2 ps, the register nearest the mean over every register of the flat
design. The slices' registers are most of them and sit about 428 ps late at
this corner, their clock pins much earlier, so the reference fell 89 ps
before the port registers (484.7 ps). The engine's sign-off, its views and
the die level count the port budgets from the top's own registers, whose
reference register stands at 413.0 ps early and 476.1 ps late. Flat timing
now takes that register for each clock and corner from the views' reference
files, through a branch of the engine's SDC that only the flat script
enables. It then reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - slow
     - +31.66
     - +14.92
   * - fast
     - +201.97
     - +7.30

With a reference file that names a register that does not exist, the check
fails on the SDC's error.

Sign-off
--------

The first whole sign-off of run 13 (engine sign-off run 8) was stopped
after its timing checks. The flat timing change above edited the engine's
SDC while the run went on, and the exceptions check, which reads each
exception's reason from the file by line number, then read lines 12 below
the ones that the timing had used:

::

  FAIL  exceptions   1 of 3 items passed
        fail reasons: 1 of 33 exceptions have no reason ...: set_false_path at constraints/hjp_engine/flow.sdc:146

Every other check that had finished passed, IR among them. The sign-off was
run again on the committed files.
