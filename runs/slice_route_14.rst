Slice runs 12 to 14: hold buffers on the scan chains
====================================================

Slice run 11 placed 23,450 cells from 18,887 synthesized, and 1,454 of them
were hold buffers, 1,255 of these on the scan inputs (``SI``) of scan flops.
We took the hold buffers out of a copy of run 11's clock-tree database and
timed every scan input again at the fast corner, sorted by whether the link
joins two flops behind the same clock gate:

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - Hold slack under 0
     - Under 6 ps
     - Under 10 ps
   * - both flops behind the same clock gate
     - 2,104
     - 0
     - 0
     - 3
   * - flops behind different gates
     - 2,597
     - 24
     - 229
     - 675

The stitcher ordered the chains by place alone, so more than half of the
links joined flops on different gated branches of the tree, whose arrivals
differ by tens of ps. The functional hold margin of 10 ps then put a buffer
on most of them.

Two changes followed, both in the flow and neither in the function:

- Scan inputs are repaired to a margin of their own, 6 ps, after the
  functional endpoints have been repaired to ``HOLD_SLACK_MARGIN`` with the
  scan inputs cut out (``flow/common/hold_repair.tcl``). The engine's sign-off
  of run 10 read its shift paths 2 ps under the flow's figure.
- The chains are stitched by clock and then by clock gate, the gates' groups
  in columns by their centres and the flops of a group along columns of
  their own (``flow/common/scan.tcl``). Run 13 found 48 groups in the slice.

Run 13 met hold with 737 hold buffers but missed setup in the flow's final
report by 3.9 ps on five endpoints, all on inputs with 400 ps inside the
slice:

::

  -3.9 ar_ready        u_issue.pend_row[25]
  -3.9 probe_valid[0]  u_probe_queue.g_item[4].value[42]
  -3.3 probe_valid[0]  u_probe_queue.g_item[0].value[105]

These paths lost up to 10 ps between the global-route estimate and the
extracted wires, so run 14 gives every setup repair a target of 10 ps
(``SETUP_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Placed cells
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Sign-off setup / hold (ps)
   * - 11
     - none
     - 1,454
     - 23,450
     - +6.7
     - +9.0
     - +13.6 / +8.8
   * - 12
     - scan inputs to 6 ps
     - 1,332
     - not recorded
     - +9.5
     - +8.1
     - not run
   * - 13
     - and chains by clock gate
     - 737
     - not recorded
     - -3.9
     - +10.5
     - not run
   * - 14
     - and setup repair to 10 ps
     - 493
     - 22,325
     - +8.9
     - +10.5
     - +14.7 / +10.3

Run 14 was routed with 0 violations, as runs 12 and 13 were, and its
utilization stays at 56%. Its sign-off figures are from a timing-only run
(``--only slack,electrical,clocks,sdc``) before the whole sign-off. Runs 12
and 13 were not signed off, and their DEFs were overwritten, so their cell
counts are not given. The three chains still shift in ``make check-scan``
on the final netlist (see the whole sign-off's record for the run of the
checks).
