Slice run 7: macro clock gates and a hold budget for the top's registers
========================================================================

Two changes met in this run. The SRAM wrappers now clock each macro only in
cycles with an access, through a clock gate beside it, and the slice's
``clk_core`` inputs are taken to arrive no earlier than 30 ps after the mean
clock (the fast-corner clock-to-output of the top register that drives
each). Run 6 had missed hold by up to 9.9 ps on three result-FIFO read
address pins behind ``res_ready``, which came only from assuming an input
that changes at the clock edge itself.

The pre-CTS step took every regfile clock pin off the tree and hung it on
the register tree afterwards. A pin behind its own clock gate now stays on
that gate's branch (10 pins), and none is moved.

Partial sign-off ``--only slack,electrical,clocks,placement,macros,grid,routing``
(out folder ``build/signoff_slice_lead1``) passed all seven checks::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    figures: setup_slack_ns=0.007363 hold_slack_ns=0.007873

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup slack, sign-off
     - +4.5 ps
     - +7.4 ps
   * - Hold slack, sign-off
     - -9.9 ps
     - +7.9 ps
   * - Clock skew
     - 47 ps
     - 23 ps
   * - Clock-pin slew, typical
     - 34.3 ps
     - 29.4 ps
   * - Utilization
     - 55.28%
     - 53.79%
   * - Router violations
     - 0
     - 0

Open: utilization fell 1.5 points under the 56% target, because the run
needed fewer hold buffers than the floorplan's growth allowance assumed.
The allowance is corrected once the RTL is frozen. Global routing still
reports overflow on M6 before detailed routing, which the router then
clears. Power, IR, DRC and LVS were not run.
