Slice outline at the measured growth, and regfile hold
======================================================

The first routed slice came out at 56.2% of cells, taps and macros over the
core. The floorplan had planned 16% of growth from the scan netlist and
counted 31.3 um2 of taps. The routed slice grew 16.3% and held 52.6 um2 of
taps, because each macro adds two end caps in every row that it cuts. We set
the growth to 16.3%, counted those end caps in the floorplan script, widened
the logic strip of the macro channels from 4 to 5 um against the one-track
overflow there, and rebuilt from the floorplan (``slice_route_2``). A third
run (``slice_route_3``) kept that floorplan and raised the hold margin at
the regfile clock pins. Both ran ``make slice-route`` on 4 threads, and the
third went on to ``make slice-final``.

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_route_1``
     - ``slice_route_2`` and ``_3``
   * - Core
     - 161.136 x 55.62 um
     - 161.568 x 56.16 um
   * - Planned utilization (after snapping)
     - 55.9%
     - 55.6%
   * - Planned taps
     - 31.3 um2
     - 61.5 um2
   * - Taps placed
     - 1,803 (52.6 um2)
     - 1,824 (53.2 um2)
   * - Placed utilization
     - 52.4%
     - 51.7%
   * - Routed utilization
     - 56.2%
     - 55.9% (run 2), 56.15% (run 3)

The new end cap count is 8.3 um2 over the placed taps, a tenth of a point.
The snapping of the core height to row pairs takes up to half a point of
the plan.

Routing
-------

The wider channels did not remove the overflow. It moved to the west end of
the macro row, on M6, which carries every net that crosses the macros::

    M6   145222   54414   37.47%   1 / 0 / 8

The global router counted 4 gcell edges over their adjusted capacity by 4
tracks, each with free tracks left (its own line is in
``tools/logs/slice_route_2.rst``).

Detailed routing ended with 0 violations in both runs. The overflow is left
open, and the next step is to ease M6 in the global router over the macros
or to give the channels' nets M5 first.

Regfile hold
------------

In ``slice_route_1`` seven paths from ``ar_ready`` into the bucket regfile
missed hold at the fast corner. ``slice_route_2`` gave the regfile clock
pins 15 ps more hold uncertainty in the flow, and ``slice_route_3`` 30 ps.
The second run set it on one pin only (the pins were passed as a list of
collections), which the third run corrected. The misses stayed:

.. list-table::
   :header-rows: 1

   * - Routed, extracted, fast corner, without the scan ports
     - ``slice_route_1``
     - ``slice_route_2``
     - ``slice_route_3``
   * - Worst hold
     - -8.5 ps
     - -4.7 ps
     - -8.3 ps
   * - Failing endpoints
     - 8
     - 5
     - 7
   * - Worst setup, slow
     - +17.8 ps
     - +8.4 ps
     - +10.5 ps

The global route log of the third run shows why::

    [INFO RSZ-0046] Found 322 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The router then took its hold repair back, because the setup repair that
followed did not win the lost setup slack back
(``tools/logs/slice_route_2.rst``).

``ar_ready`` opens the issue register (``ar_open`` in ``rtl/slice/issue.sv``
line 81), which selects the bucket regfile's read address (line 99) and also
drives the issue stage's clock gate enable (line 117) and the scoreboard's
busy bits. Setup repair at global route ended at -4.9 ps on a clock gate
enable (``u_probe_queue.g_item[4].u_gate.u_icg/ENA``), so hold buffers that
cost the port's setup paths were taken back. The margin is therefore not the
fix, and we took it out of the flow again after this run. The next step is
a hold buffer on each failing regfile pin alone (``insert_buffer
-load_pins``) after repair at global route, where it costs the enable paths
nothing.

Final layout of ``slice_route_3``
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow mode, extracted)
     - Value
   * - Setup WNS, slow
     - +10.5 ps, TNS 0
   * - Hold WNS, all paths
     - -8.3 ps, TNS -55.4 ps
   * - Clock latency of ``clk_core``, slow
     - 240 to 340 ps, the regfile clock pins latest
   * - Ring chain
     - 9 buffers, ring 9.7 ps early at slow and 4.4 ps at fast
   * - Worst clock pin slew, typical
     - 35.5 ps
   * - Router DRC
     - 0
   * - Design area
     - 5,094 um2

.. image:: hjp_slice_route.png

Sign-off of ``slice_route_3``
-----------------------------

Two partial runs, one after the other, on ``build/hjp_slice/final``:

- ``--only placement,macros,grid,routing,antenna --out
  build/signoff_slice_layout``: placement, macros, grid and routing passed
  (4 of 4, 11 of 11, 7 of 7 and 6 of 6 items), antenna is N/A because the
  kit has no antenna rules. Utilisation 56.15%, 0 router violations.
- ``--only slack,electrical,clocks --out build/signoff_slice_timing``:
  electrical passed (19 of 19), clocks passed (24 of 24), slack failed::

      fail hold/func/FF: -0.010971 ns (at least 0), ar_ready to u_bucket_ram.u_macro/ren_in; 7 of 10082 endpoints miss, by 0.04247 ns in all

  The same endpoints miss in shift and mbist. Setup slack is +13.3 ps (func,
  SS), clock latency 276 ps, clock skew 35 ps, port skew 20 ps and clock
  slew 34.7 ps.

Everything through the regfiles rests on their typical-only views, so these
hold figures are estimates. Power, IR drop, DRC and LVS were not run.

The GDS has 1,126 pin shapes on M5 (50/251) with labels, and 107 of them are
only partly covered by M5 metal of the slice's own wires. A top whose wire
lands on the uncovered part of such a pin would be open in the merged GDS.
This was found by a count in KLayout and not checked at the top.
