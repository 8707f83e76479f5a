Slice clock tree, routing and first sign-off timing
===================================================

We took the placed ``hjp_slice`` (19,016 cells after synthesis, five regfile
macros, core 161.136 by 55.62 um) through the clock tree, routing, fill and
GDS with ``make slice-final`` on 4 threads. The placement and all settings
before the tree were those of the placement run. Six tries of the clock tree
stage came first, each from the same placement, and the sixth went on to the
final layout and the views. Figures below come from the stage reports in
``build/hjp_slice/cts``, ``route`` and ``final`` of each try, in the flow's
constraint mode, with placement estimates at the tree and extracted wires
after routing.

Clock tree
----------

The first tree left the ring crossings and the regfile inputs far from hold.
The flow mode keeps hold between ``clk_ring`` and ``clk_core``, because scan
shift runs both clocks in phase. The small ring tree arrived about 300 ps
before the core tree behind the root gate::

    u_node.shadow_data[15]$_DFFE_PP_/CLK   clock network delay   89.5
    u_regs.bucket_mask[15]$_SDFFE_PP1P_/CLK clock network delay  393.1
    slack (VIOLATED)                                          -221.1

Hold repair stopped at its buffer limit (``RSZ-0508``, 4,752 buffers). We
put a chain of buffers between the ``clk_ring`` port and its tree, added one
at a time until the two mean register arrivals met at the slow corner. With
the final tree this took 10 buffers and left the ring 4.9 ps early at the
slow corner and 7.9 ps early at the fast one.

The regfile clock pins were taken off the tree before it was built and hung
on the nearest leaf net after it. Each pin loads 25 fF, so three macros (six
pins) on one ``BUFx3`` leaf gave 238 ps of wire and load delay and a hold
miss of 320 ps at ``u_key_ram.u_macro/raddr_in[2]``. Each macro now has its
own driver beside its pins, on the net above the nearest leaf buffer. A try
that moved these drivers up the tree to the arrival of the flops loaded the
root net and raised the skew of the core tree to 259 ps, so the drivers
stay on the net above the leaf and only their size is chosen.

The RVT tree had 363 to 384 ps of insertion delay at the slow corner, and
the clock gates sat 279 ps ahead of their last register, which every port
path and every gate enable pays for. Built of LVT buffers alone, the tree
came to 296 to 313 ps, with 17 ps of skew by the tree builder.

.. list-table::
   :header-rows: 1

   * - Try (tree stage, flow mode)
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold buffers
     - Utilization
   * - RVT tree, macros on a leaf net
     - -165.0 ps
     - -8,588 ps
     - -221.1 ps
     - 4,752
     - 58%
   * - ring chain added in one step
     - -92.5 ps
     - -7,242 ps
     - -380.5 ps
     - 4,840
     - 58%
   * - own macro drivers, ring chain measured per buffer
     - -100.1 ps
     - -9,503 ps
     - +5.6 ps
     - 3,851
     - 56%
   * - macro drivers moved up the tree
     - -118.9 ps
     - -24,952 ps
     - +6.6 ps
     - 3,193
     - 56%
   * - LVT tree, macro drivers moved up the tree
     - -202.1 ps
     - -29,680 ps
     - -50.0 ps
     - 3,894
     - 56%
   * - LVT tree, macro drivers sized on the net above the leaf
     - -10.6 ps
     - -186 ps
     - -4.0 ps
     - 2,489
     - 55%

In the last try the only setup misses run from ``scan_en`` to the ring
node's scan enables. The flow mode bounds ``clk_core`` to ``clk_ring`` paths
by a 1 ns maximum delay, and ``scan_en`` carries a ``clk_core`` input delay
of 500 ps from the mean arrival, so no layout meets them. In func and mbist
``scan_en`` is held at 0 and in shift it is held at 1, so no sign-off mode
times them. They need an exception in the flow mode, as the ``test_mode`` to
``scan_out`` path does.

Routing
-------

Global routing reported 15 gcell edges over the adjusted capacity at first,
and 7 edges over by one track after repair, all in the channels between the
regfiles (for example 88.4 to 90.1 um, 39.3 to 39.9 um)::

    violation type: Horizontal congestion
    comment: capacity:6 usage:7 congestion:1

Detailed routing ended with 0 violations, and antenna checks found nothing.
The next run widens the logic strip of each channel from 4 to 5 um.

.. list-table::
   :header-rows: 1

   * - Final layout (extracted, flow mode)
     - Figure
   * - Setup WNS, slow
     - +17.8 ps
   * - Setup TNS
     - 0
   * - Hold WNS, all paths
     - -30.0 ps (TNS -2,131 ps, ``scan_en`` to the ring node)
   * - Hold WNS without the scan ports, fast
     - -8.5 ps, 8 endpoints
   * - Global route overflow
     - 7 gcell edges, one track each
   * - Router DRC
     - 0
   * - Cells, taps and macros over the core
     - 56.2% (3,722 + 53 + 1,264 um2 over 8,962 um2)
   * - Clock latency, slow
     - 247 to 354 ps (``clk_core``), 279 to 319 ps (``clk_ring``)
   * - Worst clock pin slew, typical
     - 33.5 ps

Sign-off
--------

``signoff run signoff/hjp_slice.toml --only slack,electrical,clocks --out
build/signoff_slice_timing_route1`` on this layout::

    PASS  electrical   19 of 19 items passed, 170 s
    FAIL  slack        60 of 63 items passed, 170 s
      fail hold/func/FF: -0.003434 ns (at least 0), ar_ready to u_bucket_ram.u_macro/raddr_in[5]; 7 of 10082 endpoints miss, by 0.008056 ns in all

The same seven endpoints miss in shift and mbist. The regfile needs 50 ps
of hold, its driver clocks it 50 ps after the input's reference register,
and ``ar_ready`` has a minimum input delay of 0. Repair at global route used
the common margin of 10 ps, and the routed wires took it. The next run gives
the regfile clock pins 15 ps more hold uncertainty in the flow only.

Utilization
-----------

The floorplan had planned 3,711.7 um2 of logic (16% over the scan netlist)
and 31.3 um2 of taps. The routed slice holds 3,722.0 um2 of cells, which is
16.3% over the scan netlist, and 52.6 um2 of taps, because every macro adds
end caps in each row that it cuts. The next run sets the allowance to 16.3%
and counts those end caps.
