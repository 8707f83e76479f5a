Slice pins at the centre end, covered pins and hold after routing
=================================================================

Three runs of ``make slice-final`` on 4 threads took the slice from the
floorplan of ``slice_route_3`` to GDS and views with a new pin order, a
symmetric abstract, metal on the unused input pins and a hold stage after
detailed routing. The outline is unchanged (164.16 by 58.32 um). Figures
below are from ``build/hjp_slice/final/timing.rpt`` (flow mode, extracted)
and from the partial sign-off of the last run.

Pins
----

In ``slice_route_3`` only the memory port stood at the end toward the centre
channel, and the probe and result pins ran from 47 to 99 um from the far
end. In the mirrored copies they landed over the top's filter macros. The
pins now use both vertical layers under the top's M7, each on every second
track, so the router keeps a free track beside every pin:

- M5 tracks are 0.048 um apart, so an M5 pin every 0.096 um;
- M3 tracks are 0.036 um apart, so an M3 pin every 0.072 um;
- together 1 / 0.096 + 1 / 0.072 = 24.3 pins per um of edge.

Each pin takes whichever layer has the easternmost free track, with 1 um
between groups and 2 um from the corner. M3 pins are 0.018 by 0.084 um and
M5 pins 0.024 by 0.084 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - ``slice_route_3``, um from the east end
     - Now, um from the east end
   * - ``clk_core``, ``rst_core_n``
     - 2
     - 2.0 to 2.1
     - 2.0
   * - memory port
     - 569
     - 3.1 to 63.8
     - 3.0 to 26.3
   * - probe
     - 324
     - 64.8 to 103.7
     - 27.4 to 40.6
   * - result
     - 130
     - 104.7 to 117.1
     - 41.6 to 46.9
   * - BIST
     - 3
     - 118.1 to 118.3
     - 47.9 to 48.0
   * - ring
     - 90
     - 119.3 to 127.9
     - 49.0 to 52.6
   * - test
     - 8
     - 128.9 to 129.5
     - 53.7 to 53.9

642 pins are on M3 and 484 on M5. The routed slice has 0 router violations.
The floorplan check now also holds the memory, probe and result pins to the
third of the edge nearest the east end and every signal pin to M3 or M5. It
failed on the placed DEF of ``slice_route_3`` (``memory pins reach 63.8 um
from the east end, past 54.7 um``).

Abstract and pin metal
----------------------

The abstract now carries ``SYMMETRY X Y``, so the MX, MY and R180 copies are
legal. The 107 M5 pins of ``slice_route_3`` that were not covered by metal
were the unused inputs (91 bits of ``r_data`` and 16 of ``probe_hash``),
which had no wire at all. Each now gets a wire of its own over its pin after
routing. A check of the GDS, run in the final stage, fails when a pin shape
is not wholly on metal of its layer. On the GDS of ``slice_route_3``::

    FAIL pin cover: 107 of the pins (1126 on M5, 78 on M6) lie partly off metal, such as M5 at (108.096, 0.000)

and on the last run::

    PASS pin cover: every pin (642 on M3, 484 on M5, 78 on M6) lies on metal of its layer

Hold after routing
------------------

The regfiles are clocked some 55 ps after the registers at the fast corner
but on time at the slow one, and ``ar_ready`` and ``res_ready`` choose the
regfiles' read address and enable in the cycle that they arrive. Hold repair
at global route pads the shared port nets and is taken back, because setup
at the clock gate enables cannot pay for it::

    [INFO RSZ-0046] Found 450 endpoints with hold violations.

The router's line that takes the repair back is in
``tools/logs/slice_route_4.rst``.

A new step after detailed routing extracts the wires, puts an LVT buffer in
front of each endpoint that is under 5 ps of hold, routes again, and takes a
buffer out where setup at its pin falls under 4 ps, unless it turned a hold
miss into a pass. The first run had only the regfile inputs as candidates,
the second took every endpoint and kept a buffer whenever the worse of the
two slacks improved, which moved 12 ps of the miss into setup. The third
keeps the rule above.

A buffer gives about 10 to 15 ps of hold at the fast corner and costs 20 to
35 ps of setup at the slow one::

    [WARNING FLW-0951] u_result_fifo.u_row_ram.u_macro/raddr_in[2]: a buffer leaves 15.8 ps of hold and -14.9 ps of setup, so it is taken out.

With the result pins now next to the FIFO, the ``res_ready`` paths to the
FIFO read addresses lost the wire delay that the far pins gave them. Wire
delay is the same at both corners, so it served hold at no cost in setup,
and a cell cannot replace it.

.. list-table::
   :header-rows: 1

   * - Flow mode, extracted
     - ``slice_route_3``
     - ``slice_route_4``
     - ``slice_route_5``
     - ``slice_route_6``
   * - Setup WNS, slow
     - +10.5 ps
     - +2.3 ps
     - -11.8 ps
     - +2.9 ps
   * - Hold WNS
     - -8.3 ps
     - -9.9 ps
     - -6.1 ps
     - -10.1 ps
   * - Hold TNS
     - -55.4 ps
     - -23.6 ps
     - -13.6 ps
     - -25.3 ps
   * - Buffers kept after routing
     - none
     - 26
     - 28
     - 26

Sign-off of ``slice_route_6``
-----------------------------

``signoff run signoff/hjp_slice.toml --only slack,electrical,clocks --out
build/signoff_slice_timing_route4``::

    PASS  electrical   19 of 19 items passed, 169 s
    FAIL  slack        60 of 63 items passed, 170 s
      fail hold/func/FF: -0.008735 ns (at least 0), res_ready to u_result_fifo.u_payload_ram.u_macro/raddr_in[6]; 3 of 10082 endpoints miss, by 0.01283 ns in all
      fail hold/shift/FF: -0.009856 ns (at least 0), res_ready to u_result_fifo.u_payload_ram.u_macro/raddr_in[6]; 6 of 10084 endpoints miss, by 0.01859 ns in all

Clocks passed (24 of 24 items, 714 s). Against the same runs on
``slice_route_3``:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``slice_route_3``
     - ``slice_route_6``
   * - Setup slack, func SS
     - +13.3 ps
     - +4.5 ps (``probe_valid[0]`` to ``u_probe_queue.g_item[5]``)
   * - Hold slack, func FF
     - -11.0 ps, 7 endpoints
     - -8.7 ps, 3 endpoints
   * - Hold slack, shift FF
     - -11.0 ps, 7 endpoints
     - -9.9 ps, 6 endpoints
   * - Clock latency, skew, port skew
     - 276, 35, 20 ps
     - 286, 47, 39 ps
   * - Clock slew, typical
     - 34.7 ps
     - 34.3 ps

Every miss, in all three modes, is a FIFO read address pin behind
``res_ready``; shift has six of them and func and mbist three.
The bucket regfile pins that failed in ``slice_route_3`` now meet, and the
ring node's crossing into its ``clk_ring`` synchronizer, which only shift
times, meets by 12.1 ps.

``signoff run signoff/hjp_slice.toml --only
placement,macros,grid,routing,antenna --out
build/signoff_slice_layout_route4`` passed placement, grid, routing and
macros (4 of 4, 7 of 7, 6 of 6 and 11 of 11 items), with 55.28%
utilisation, 25,520 placed cells and 0 router violations. Antenna is N/A,
because the kit has no antenna rules.

What is left
------------

- The FIFO read address misses need the RTL to take ``res_ready`` out of the
  read address cone (``rtl/slice/result_fifo.sv`` lines 46 to 50), for
  example by a second output register, so that the read is decided from
  registered state. ``rtl/slice/issue.sv`` lines 81 to 99 have the same
  shape for ``ar_ready`` and the bucket regfile.
- The setup limit is still the probe queue's item gates: ``probe_valid`` to
  the enable of each ``g_item[i].u_gate`` (``rtl/slice/probe_queue.sv`` line
  69) must arrive ahead of the gate's early clock. An enable of
  ``in_ready && next_slot[i]`` alone would drop the port from that path, at
  the cost of opening two item gates on ready cycles without a probe.
- Global route still ends with 21 edges over capacity, on M6.
- Power, IR drop, DRC and LVS were not run on this layout, and neither was
  the testbench's workload run. Figures through
  the regfiles rest on their typical-only views and are estimates.

.. image:: hjp_slice_route.png
