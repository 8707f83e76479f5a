Engine runs r1 to r6: global and detailed routing
=================================================

These runs took the engine from the clock tree of run c3 to a routed layout
with GDS. Global routing must finish without overflow before detailed
routing starts. Each run below stopped on one cause, and the fix went into
the next. Runs r3 to r6 read the slice views written after the slice moved
all its pins to the 52 um of its edge next to the centre channel, on M3 and
M5.

Filter block (r1)
-----------------

Global routing stopped with 75 overflows, 67 of them on M6::

    M6              494916        166802           33.70%             1 /  0 / 67

The router named the pin channel of filter copy A, from (252.5, 84.9) to
(265.6, 213.0) um, as the tightest area, with 1,941 nets across its edge for
2,120 tracks.

Every net between the filter block and the rest of the spine crosses the
west edge of the filter macros. Over a macro M6 is the only horizontal layer,
so these nets share about 1,040 M6 tracks over the 84 um of macro height and
the M2, M4 and M6 tracks of the 5 um strips above and below the macros. We
counted 1,454 such nets in the placement and 1,630 after the tree's repair.
We did not break them down by unit. The MBIST compare of all 512 read bits
into one register (``u_mbist.mismatch``, run e6) is one unit whose reads
must all leave the block unless its compare is placed beside the macros.

Fix: the strips grow from 5 to 7.5 um (``RAM_HALO_Y`` in
``flow/hjp_engine/floorplan.py``), which adds about 230 tracks across the
edge. The spine becomes 99.09 um and the die 334.8 x 217.89 um, aspect 1.537.

Pins on M7 (r2, r3)
-------------------

Run r2 overflowed 4 times, each at a memory-port pin on the north edge. The
pins sat on the first free track beside an M7 strap (``m_axi_mem0_rdata[374]``
at x = 144.208 um, strap edge at 144.152 um), which the global router counts
as blocked, and over a slice a pin has no other way out. ``pins.tcl`` now
keeps that track free as well.

Run r3 overflowed 3 times at the die edge. Two were south pins
(``ring_in_addr[0]`` and ``rst_ring_n``) beside the ``clk_ring`` and ``tck``
pins, whose nets carry the tree's double-width rule. The clocks and their
resets now take the open tracks of the south channel between the slices, as
the plan places them, and the ring and TAP data go on either side. The third
was ``m_axi_mem1_rresp[0]`` on the north edge, whose only load the placer had
put 1.1 um to the side of the pin (see run r5).

Slice pins off the tracks (r3, r4)
----------------------------------

The new slice abstract has pins on M3 and M5. Mirrored in x, the two layers
cannot both land on the top's tracks: that needs the copy's offset to be
0.018 um modulo 0.036 for M3 and 0.024 um modulo 0.048 for M5, which no
offset meets. The floorplan now keeps M3 on the tracks and reports the rest::

    WARNING: MY copy at x = 169.542: its 484 M5 pins lie -18 nm off the top-level M5 tracks

Detailed routing of run r4 then stopped before its first pass, with no
access point for 968 slice pins, the M5 pins of ``u_slice2`` and
``u_slice3``::

    [ERROR DRT-0073] No access point for u_slice3/ar_valid

``flow/hjp_engine/pin_tracks.tcl`` adds a second M5 track pattern over the
52 um that those pins span. On run r4's global route, detailed routing then
ended with no violations after 5 passes.

Repair at global routing (r4, r5)
---------------------------------

The flow's repair at global routing inserted 11,019 buffers::

    [INFO RSZ-0038] Inserted 11019 buffers in 10769 nets.

The router gave 9,424 nets into or over the slices as the reason, to sharpen
their edges against crosstalk, which no sign-off limit asks for. The buffers
crowd the strip under the north slices where the memory ports land, and the
incremental route then exceeded the adjusted capacity by 5,282 tracks on
3,951 gcell edges. Run r5 stopped on them (``GRT-0232``). The
flow's repair is now skipped there (``SKIP_INCREMENTAL_REPAIR``), and
``post_global_route.tcl`` repairs setup and hold alone on the routed
estimates. ``pre_global_route.tcl`` moves the first cell of each M7 port net
under its pin, so that the net needs no jog in that strip (858 cells).

Result (r6)
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Global route overflow
     - Router violations
     - Setup WNS / TNS (ps)
     - Hold (ps)
   * - r1
     - global route
     - 75
     - not run
     - -171.9 / -1492 (tree)
     - +15.0
   * - r2
     - global route
     - 4
     - not run
     - not recorded
     - not recorded
   * - r3
     - global route
     - 3
     - not run
     - not recorded
     - not recorded
   * - r4
     - detailed route, no pin access
     - 1 within the free tracks, then 943 after the flow's repair
     - not run
     - not recorded
     - not recorded
   * - r5
     - global route, after the flow's repair
     - 6434
     - not run
     - not recorded
     - not recorded
   * - r6
     - routed, filled, GDS
     - 0
     - 0
     - -147.2 / -676.2
     - +8.5

In run r6 the router's final report of the first global route counts no
overflow. The incremental route after
the hook's repair leaves 3 gcell edges one track over the adjusted capacity
near (142, 151) to (145, 157) um, all within the free tracks, and detailed
routing ends clean. The antenna check finds 0 pin and 0 net violations, and
the report of slew, capacitance and fanout limits is empty. Timing is read on
the extracted layout, one SPEF read for each corner.

Every setup miss of run r6 lies on a scan or ``test_mode`` path of the flow's
constraint mode, where the scan ports keep their 400 ps budgets at 1 ns::

    scan_out[*] (6)                      -147.2
    u_slice2/scan_en                      -44.6
    u_regs.u_ring_delay_gate.u_icg/SE     -42.0
    u_slice3/scan_en                      -37.1

The paths that missed at placement meet: ``m_axi_mem0_arready`` into the
request skid buffer at +37.3 ps, ``u_filter.f_pass[0]`` at +71.1 ps, the R
clock gate of ``u_mem_port1`` at +25.7 ps and ``u_mbist.mismatch`` at
+91.6 ps.

Clock tree at TT after routing (run r6):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean register arrival (ps)
     - Spread of late arrivals (ps)
     - Slice registers (ps)
     - Worst clock pin slew (ps)
   * - ``clk_core``
     - 315.2
     - 23.1
     - 311.5 to 312.1
     - 39.0
   * - ``clk_ring``
     - 320.3
     - 4.8
     - 320.9 to 323.3
     - 19.6 at a slice pin
   * - ``tck``
     - 127.6
     - 3.7
     - none
     - below 39.0

The slice registers are the slice clock pins' arrival plus the slice view's
insertion delay. The four ``clk_core`` slice pins lie 52.7 to 54.6 um from
their drivers beside the root.

Not checked: DRC and LVS decks, the power grid and IR drop of the routed
layout, and the shift and MBIST modes, which the partial sign-off of run r6
covers only in part (see the sign-off record).
