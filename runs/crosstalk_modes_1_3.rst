Crosstalk estimate of release 1.3 in every mode
===============================================

The crosstalk estimate of release 1.3 bounded the functional mode only.
This record adds shift and MBIST on the same layouts: the slice after its
ECO, the top extracted again with it, each level alone and both flat, with
the extractions of their sign-off runs. The bound is unchanged:

- setup at SS with every coupling capacitance taken as twice its value to
  ground on both nets (factor 2),
- hold at FF with every coupling capacitance removed (factor 0),
- both corners at factor 1, as sign-off reads the extraction.

Hold is now given in two classes. Scan links are the SI pins of the scan
flops and the scan outputs, and at the top alone also the slices'
``scan_in`` pins, which their views check in place of the first SI pin
behind them. Every other endpoint is in the other class.

``make errata-crosstalk CROSSTALK_THREADS=4`` ran from 21:20 to 22:19, one
timing run at a time (slice 11 min, top 16 min, flat 31 min, 36 runs in
all). It wrote ``build/crosstalk/release_1_3/summary.tsv`` and each run's
log under ``build/crosstalk/release_1_3/<level>/<mode>/``.

Set-up
------

Each run reads the constraints with ``SIGNOFF_MODE`` set to its mode. In
shift both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are held
at 1. The func and mbist constraints are the same command for command, and
every figure of the mbist runs equals that of the func runs.

The top alone times the slices by their shift views in shift
(``hjp_slice_shift_slow.lib`` and ``hjp_slice_shift_fast.lib`` of the
slice's ECO) and by their functional views in func and mbist. Flat timing
counts the port budgets from the engine's reference registers of the mode,
which are the same registers in shift as in func. A missing view stops the
run by name. With the shift views left out of the views folder, the first
run of the top in shift stopped with::

  crosstalk: the top in shift at SS needs .../hjp_slice_shift_slow.lib, which is missing

The kit's clock gates (ICGx1 to ICGx8DC) carry a second CLK to GCLK arc for
the falling edge alone, under the condition ``(ENA) + (!ENA * SE)``. With
``SE`` held at 1 the timing engine takes that arc in place of the
unconditional one, so no rising edge passes a clock gate. On the first
shift run of the slice (FF, factor 1) 10,096 of its 10,396 endpoints had
no hold check, and the worst hold read +13.76 ps on the ring node's
ungated flops, against sign-off's +7.863 ps. Every run now reads copies of
the sequential libraries without that condition, written by
``scripts/clock_gate_arcs.py`` (10 conditions in each library). After that, 13 endpoints of the slice are left without a hold
check, and the factor-1 runs match sign-off in shift:

.. list-table:: Factor 1 in shift against sign-off (ps)
   :header-rows: 1

   * - Level and class
     - Sign-off
     - Factor 1
   * - slice, setup at SS
     - +896.684
     - +896.68
   * - slice, hold at FF
     - +7.863
     - +7.86
   * - top, setup at SS
     - +397.161
     - +397.16
   * - top, hold at FF
     - +9.323
     - +8.36

The top's hold reads 1 ps below sign-off's in every mode, as it did in
func in release 1.2's estimate. The copies leave func unchanged: all 12
func rows of the new summary equal those of the functional estimate in
every column that both have.

Results
-------

.. list-table:: Worst slack in ps, with the endpoints failing under the bound
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS, factor 1
     - Setup SS, factor 2
     - Scan links, hold FF, factor 1
     - Scan links, hold FF, factor 0
     - Other hold FF, factor 1
     - Other hold FF, factor 0
   * - slice
     - func
     - +12.96
     - -46.87 (92)
     - +7.86
     - -2.82 (2)
     - +13.76
     - +0.08
   * - slice
     - shift
     - +896.68
     - +877.47
     - +7.86
     - -2.82 (2)
     - +13.76
     - +0.08
   * - slice
     - mbist
     - +12.96
     - -46.87 (92)
     - +7.86
     - -2.82 (2)
     - +13.76
     - +0.08
   * - top
     - func
     - +35.06
     - +0.28
     - +11.78
     - -2.87 (1)
     - +8.36
     - -9.84 (378)
   * - top
     - shift
     - +397.16
     - +395.80
     - +11.78
     - -2.87 (1)
     - +8.36
     - -9.84 (378)
   * - top
     - mbist
     - +35.06
     - +0.28
     - +11.78
     - -2.87 (1)
     - +8.36
     - -9.84 (378)
   * - flat
     - func
     - +35.63
     - -46.87 (102)
     - +7.86
     - -1.83 (1)
     - +9.32
     - -8.79 (319)
   * - flat
     - shift
     - +726.44
     - +673.88
     - +7.86
     - -1.83 (1)
     - +4.81
     - -8.79 (342)
   * - flat
     - mbist
     - +35.63
     - -46.87 (102)
     - +7.86
     - -1.83 (1)
     - +9.32
     - -8.79 (319)

Under the bound 19 of the 27 classes fail. Setup in shift keeps more than
390 ps at every level, since the 10 ns clocks leave only the 1 ns bounds of
the resets and the TAP crossings near their limit. Shift holds like func,
with one addition in flat timing (below).

Worst paths of the failing classes
----------------------------------

The change of each stage comes from the worst path under the bound and the
same path at factor 1, traced by hand, compared by
``scripts/crosstalk_stages.py``. A stage's delay takes in the wire before
it. Coupling share is the net's coupling over its total capacitance in the
factor-1 extraction.

.. list-table::
   :header-rows: 1

   * - Class
     - Path
     - Factor 1, bound (ps)
     - Main loss
   * - setup, slice and flat, func and mbist
     - ``u_probe_queue.read_ptr[2]`` to ``u_issue.ar_addr_q[23]``
     - +66.01, -46.87
     - XOR2x2 ``_29736_`` on ``_15732_`` (21.7 to 35.2 fF, 66% coupling),
       +28.2 ps, and the AO222 that it drives, +29.6 ps. Its largest
       neighbours are two clock nets (1.22 and 1.11 fF).
   * - scan links, slice, every mode
     - ``scan_in[1]`` to ``u_match_queue.g_place[7].payload_value[24]/SI``
     - +18.45, -2.82
     - The pin wire of ``scan_in[1]`` (16.2 to 5.9 fF, 64% coupling),
       -14.7 ps. Its largest neighbour is the buffered R data bit
       ``r_data[80]`` (3.91 fF).
   * - scan links, top and flat, every mode
     - ``scan_in[3]`` to ``u_regs.u_node.snapshot[0]/SI``
     - +18.82, -2.87 (-1.83 flat)
     - Two buffers after the input buffer, on ``net77301`` (60% coupling,
       -8.2 ps) and ``net77302`` (37%, -7.9 ps). The neighbours are
       logic nets of the top (1.33 fF at most).
   * - other hold, top and flat, every mode
     - ``m_axi_mem1_rdata[278]`` to ``u_mem_port1.r_data_q[278]/D``
     - +23.61, -9.84 (-8.79 flat)
     - The pin wire (16.2 to 5.0 fF, 71% coupling), -15.6 ps, and the
       input buffer's net ``net750`` (68%), -12.0 ps. The neighbours are
       bits 277 (7.00 fF) and 279 (2.38 fF) of the same bus, and the
       buffered bit 333.
   * - other hold, flat, shift only
     - ``u_slice0/u_node.snapshot[27]`` (``clk_core``) to
       ``u_slice0/u_node.out_data_q[27]/D`` (``clk_ring``)
     - +4.81, -6.99 (-8.54 in ``u_slice3``)
     - The launching ``clk_core`` tree, which shares no part with the
       ``clk_ring`` tree that captures. The two buffers on either side of
       the slice's root net ``clknet_0_clk_core`` (39% coupling, 15.9 to
       10.1 fF) gain 9.9 ps. Its neighbours are data nets (``ar_id[3]``
       among them).

The flat shift runs time the ring node's crossings from ``clk_core`` to
``clk_ring`` inside each slice for hold, which func cuts. They add 23
failing endpoints in the four slices (bits 26, 27 and 31 the worst), from
+4.81 ps at factor 1. The slice alone keeps +13.76 ps there, since it sees
neither of the top's two clock trees. The top alone cannot see these paths
through the views.

Every failing endpoint of the other class in shift, 378 at the top and 342
flat, is the D pin of a scan flop whose SE is held at 1 (counted by hand
from the failing paths). The kit's scan flops keep an unconditional hold
check on D, which the engine times although shift does not capture D. These
misses therefore stand for func and mbist, not for shift. In shift, the
risk under the bound is on the two scan links (-2.82 ps in the slice alone,
-1.83 ps flat).

Check
-----

``make errata-crosstalk-check`` runs ``scripts/crosstalk_check.py`` on the
summary. It fails on every bound class below 0 ps, with its worst slack,
its failing count and its worst endpoint, and on every run of a level and
mode that the summary lacks. On release 1.3 it fails::

  crosstalk_check: FAIL slice func setup at SS, factor 2: -46.87 ps, 92 endpoints failing (worst u_issue.ar_addr_q[23]$_SDFFE_PP0P_/D)
  crosstalk_check: FAIL slice func hold at FF, factor 0, scan links: -2.82 ps, 2 endpoints failing (worst u_match_queue.g_place[7].payload_value[24]$_SDFFE_PP0P_/SI)
  ...
  crosstalk_check: FAIL flat mbist hold at FF, factor 0, other paths: -8.79 ps, 319 endpoints failing (worst u_mem_port1.r_data_q[278]$_SDFFE_PP0P_/D)
  crosstalk_check: 8 passed, 19 failed

With the row of flat timing in shift at FF, factor 0 removed from a copy of
the summary, it fails also with::

  crosstalk_check: FAIL flat shift: no run at FF, factor 0 in the summary
  crosstalk_check: 8 passed, 17 failed
  crosstalk_check: 1 run missing or unexpected

It passes, with 27 passed and none failed, on a copy whose negative bound
slacks were set to +1.00 ps. It also stops on a missing summary, on a row
with a field too few, and on a slack that reads ``twelve``.

The summary script now also fails when a hold class has no timed endpoint,
or when the classes do not add up to the run's worst hold slack and
failing count. Each of the three was seen on a copy of a log with one line
removed or changed. ``scripts/clock_gate_arcs.py`` stops, and writes no
file, on a Liberty file without clock gates, on a missing file and on a
file cut short inside a group.

Not run
-------

- The typical corner. Hold at SS and setup at FF under the bound are in the
  summary but not judged.
- Sign-off's top times the slices by their functional views in every mode.
  Our shift runs of the top use the shift views, so its factor-1 hold is
  compared with sign-off's only as a figure, not path by path.
- Flat runs were traced by hand only for the shift crossing. The flat setup
  and hold paths are those of the levels alone, in the same slices and
  ports.
- Everything that the functional estimate leaves out still applies: timing
  windows, the effect of coupling on edge rates, glitches on quiet nets
  (``scan_en`` among them, which switches at the start and end of a
  shift), and coupling between the top's wires and the slices' wires below
  them.

Commands
--------

- ``make errata-crosstalk CROSSTALK_THREADS=4``: every figure of the
  results.
- ``make errata-crosstalk-check``, and the same with
  ``CROSSTALK_CHECK_SUMMARY`` set to the copy with one row removed.
- ``make crosstalk-engine`` with the errata settings, ``CROSSTALK_MODES=shift``
  and a views folder without the shift views, in a scratch work folder: the
  stop on a missing view.
- By hand, with the runs' own command lines: the slice in shift at FF on
  the kit's libraries (the clock gate arcs), the factor-1 runs with
  ``CROSSTALK_TRACE`` naming the paths above (slice at SS and FF, top at FF
  in func) and the flat shift run at factor 0 with 400 endpoints listed,
  and a count of the failing endpoints in shift by pin and by the value of
  SE on their cells.
