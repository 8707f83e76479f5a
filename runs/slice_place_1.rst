Slice placement of the first netlist
====================================

We placed ``hjp_slice`` from its first synthesized netlist (19,031 cells,
4,825 flops, five regfile macros) with ``make slice-place``, on 4 threads.
The flow ran floorplan, scan swap, a first placement for stitching, timing
driven global placement, repair of the design rules, detailed placement and
setup repair. Timing below is from ``build/hjp_slice/place/timing.rpt``, which
``flow/common/report_timing.tcl`` writes from the repaired database at both
corners with placement parasitics and ideal clocks.

.. image:: hjp_slice_place.png

Outline
-------

The floorplan script derived the outline from the netlist and the macro
views:

- cell area 2,848.7 um2, plus 351.5 um2 for 4,821 scan flops (each SDFHx1
  is 0.27 um wider than its DFFHQNx1), plus 16% for placement, tree and hold
  repair, gives 3,712.2 um2 of logic;
- the five macros take 1,264.0 um2 and the taps 31.3 um2;
- at 56% this needs 8,916 um2 of core;
- the engine is twice a slice's width plus the 8 um channel by twice its
  height plus the 94 um spine, at 1.6:1, so the die is
  1.6 H + 71.2 um wide for a height H.

Snapped to 0.432 um in x and two rows in y, the core is 161.136 by 55.62 um
and the die 163.728 by 57.78 um, with a planned utilization of 55.9%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Slow corner, ideal clocks
     - After detailed placement
     - After setup repair
   * - WNS, all paths
     - -102.2 ps
     - -100.8 ps
   * - TNS
     - -2,503.6 ps
     - -301.7 ps
   * - Worst path other than ``scan_out``
     - -37.6 ps
     - +24.4 ps
   * - Worst register to register path
     - -31.0 ps
     - +66.8 ps
   * - Worst hold (fast corner)
     - +12.0 ps
     - +13.2 ps
   * - Cells, taps and macros over the core
     - 52.7%
     - 52.3%

The floorplan check (``make slice-check``) passed all seven checks on the
second run: utilization, macro orientation, keep-outs, pin sides, routing
layers, supply pins and scan chains (three chains of 1,607 flops, one lockup
latch, largest scan_en net 65 loads).

Paths
-----

The only paths that miss go from ``test_mode`` to the scan outputs::

    test_mode (in)                            504.8
    input819/Y (BUFx6f_ASAP7_75t_L)           527.2
    scan_out_gate_0/Y (AND2x4_ASAP7_75t_L)    548.5
    output1038/Y (BUFx6f_ASAP7_75t_L)         570.5
    scan_out[0] (out)                         570.8
    data required time                        470.0
    slack (VIOLATED)                         -100.8

Each scan output is an AND of the last flop of its chain with ``test_mode``,
so that it is 0 in functional use. The flow's constraint mode leaves
``test_mode`` free and gives the scan ports 500 ps each way, which leaves no
time for a port to port path. In func and mbist ``test_mode`` is held at 0 and
in shift the budget is 5 ns each way, so no sign-off mode sees this path.
The constraints need an exception for it in the flow mode; we have not added
one, because the constraints are not part of this flow.

Before repair the worst other path ran from ``ar_ready`` to the scoreboard's
busy bits::

    ar_ready (in)                             615.9
    rebuffer2433/Y (BUFx12f_ASAP7_75t_L)      795.5   fanout 52
    _21389_/Y (INVx5_ASAP7_75t_L)             869.0
    u_scoreboard.busy[25]$_SDFF_PP0_/D        975.2
    slack (VIOLATED)                          -37.6

The input delay of 600 ps leaves 400 ps, and the issue handshake marks one of
64 busy bits in the same cycle, so ``ar_ready`` fans out to all of them.
Repair sized and buffered this tree, and it now meets by 24.4 ps. That is the
slice's thinnest margin, and the tree and routing will take from it.

The worst register to register path before repair started at
``u_compare.result_match[2]``, ran through five full adders (FAx1) that sum
the match bits, and ended at ``u_probe_queue.count[3]`` at -31.0 ps. After repair
the worst one is ``u_probe_queue.read_ptr[1]`` to ``u_issue.pend_addr[27]``
at +66.8 ps, through the bucket address arithmetic.

Supply of the stitched cells
----------------------------

In the first run the analysis of the grid warned that four instances had
supply pins but drew no current from VDD, because they were unplaced or a
supply pin was not on the net that feeds it. The first was
``scan_out_gate_0``. The router's warning is in
``tools/logs/slice_place_1.rst``.

The three output gates and the lockup latch are made by the stitching step,
after the grid had connected every cell. The stitching step now runs
``global_connect`` when it is done, and the floorplan check holds every
supply pin of the placed DEF to a supply net. It failed on the first run's
DEF (``FAIL supply pins: 8 supply pins on no supply net``) and passes on the
second. Timing did not change.

Other checks
------------

On the placed database of the second run:

- ``make eq-slice-flow`` with the placed netlist
  (``build/hjp_slice/place/hjp_slice.v``) proved it equal to the RTL, with
  ``scan_en`` held at 0 and the scan outputs left out (1,803 tap cells
  dropped, the checker's verdict in ``tools/logs/slice_place_1.rst``).
- ``signoff run signoff/hjp_slice.toml --early`` on the placed DEF gave
  SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and
  sdc passed.

Not checked
-----------

- Clock tree, routing, overflow and DRC were not run.
- Hold is with ideal clocks only.
- Static IR drop: an estimate of the grid at placement, with 20% activity and
  the macros' Liberty power (5.5 mW each, not 1.5 mW), gave 8.9 mV worst, at
  the root clock gate, whose ideal net carries the whole tree's load. Sign-off
  has not judged the grid.
- Macro timing rests on the regfiles' typical-only views, so figures through
  them are estimates.
