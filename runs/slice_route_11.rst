Slice runs 9 to 11: the core sized for 56% at RTL freeze
=========================================================

Slice run 8 signed off at 53.6% utilization, because its cells grew 9%
from the scan netlist to the routed layout, against the 16.3% that the
floorplan script allowed. The allowance now comes from the measured
growth, and three runs set it.

- Run 9 took the allowance of run 8 (10.7%) and routed at 55.4%. Its
  worst setup path, from ``probe_valid[1]`` into the probe queue's slot
  registers, met by 0.1 ps in the flow.
- Run 10 took 9.3% and asked the repair for 10 ps of setup margin. The
  repair added some 90 um2 of cells and still ended at +0.7 ps on the same
  path, so the slice routed at 56.6%, over the target. The margin was
  dropped again.
- Run 11 took 9.2%, measured on run 9. The script also rounds the core
  height to the nearest row pair and takes the width again from the rounded
  height, since rounding both up had added up to 1% of area. The buffers
  that drove the tied scan outputs, left without loads after stitching,
  now go with their tie cell.

The worst path of run 11 in the flow's final report::

    Startpoint: probe_valid[1] (input port clocked by clk_core)
    Endpoint: u_probe_queue.g_item[6].value[31]$_SDFFE_PP0P_
                      600.0  901.2 ^ input external delay
                               6.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
     - Run 10
     - Run 11
   * - Core (um)
     - 161.57 x 56.16
     - 160.70 x 54.54
     - 158.98 x 54.54
     - 159.41 x 54.00
   * - Utilization, routed
     - 53.6%
     - 55.4%
     - 56.6%
     - 56.4%
   * - Setup, flow
     - not kept
     - +0.1 ps
     - +0.7 ps
     - +6.7 ps
   * - Hold, flow
     - not kept
     - +7.1 ps
     - +9.1 ps
     - +9.0 ps

Run 11's whole sign-off (``signoff run signoff/hjp_slice.toml``) passed
27 checks with setup +13.6 ps and hold +8.8 ps. It failed only record,
since the core and die areas and the wire length moved from the figures
of run 8 (core 8,608 um2 against 9,073.7). The slice die is 162.00 by
56.16 um (9,097.9 um2). The run with ``--record`` follows.

Utilization is measured on the final DEF by ``scripts/check_floorplan.py``,
cells, taps and macros over the core. At 56.4% the routed slice is 0.4
points over the target. Its placed DEF, which the CI check reads, stands
at 54.3%.
