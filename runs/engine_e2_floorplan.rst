Engine run e2: first floorplan and placement of the engine netlist
===================================================================

Run e2 placed the first engine netlist from synthesis (21,790 cells, 5,849
flops) with the slice abstract of the slice's first floorplan (163.728 x 57.78
um). The slice had no timing views yet, so its pins were timed against a
provisional model of our own (80 ps setup, 120 ps clock to output at SS), and
every figure across a slice pin is an estimate. Clocks are ideal.

Floorplan
---------

``flow/hjp_engine/floorplan.py`` reads the sizes from the slice and macro LEFs,
the site from the cell LEF, the tracks from the platform and the ports from the
netlist. Its report for this run:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Result (um)
   * - spine height
     - filter macro 84.0 + 2 x 5.0 halo, up to whole rows
     - 94.23 (349 rows)
   * - slice row
     - slice height 57.78, whole rows
     - 57.78
   * - core
     - 2 x 163.728 + 4.32 channel wide, 2 x 57.78 + 94.23 high
     - 331.776 x 209.79
   * - die
     - core + 2 x 1.08 margin
     - 333.936 x 211.95, aspect 1.576
   * - channel between the slices of a row
     - 4.32 less the shift that puts mirrored pins on track
     - 4.296
   * - filter block at the east end
     - 4 x 16.72 + 2 x 12.0 pin channels + 4.0 + 2.0
     - 96.88, from x = 235.976

The slices sit at (1.104, 153.09) R0, (169.128, 153.09) MY, (1.104, 1.08) MX
and (169.128, 1.08) R180, so every slice has its pin edge on the spine. The
filter macros stand in two pairs, MY then R0, with the pin edges of a pair
facing each other across a 12 um channel meant for the lookup logic of its
lane (runs e6 to e10 tried to hold that logic there). Copy A (``u_ram_a_*``)
is the western pair. The slice clock pins then lie at x = 162.8 and 171.2,
47.1 um above and below the spine centre at (166.98, 105.975), all four at the
same distance from it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Layer
     - Room
   * - north
     - ``m_axi_mem0_*``
     - 572
     - 82.968 to 164.832, east half of ``u_slice0``
     - M7
     - 1279 tracks, 1141 clear of straps, 0.50 pins a track
   * - north
     - ``m_axi_mem1_*``
     - 572
     - 169.128 to 250.992, west half of ``u_slice2``
     - M7
     - as above
   * - north
     - ``clk_core``, ``rst_core_n``
     - 2
     - centre channel
     - M7
     - 67 tracks
   * - south
     - ring, TAP, ``clk_ring``, ``rst_ring_n``
     - 95
     - 15.67 centred on x = 166.98
     - M7
     - 225 tracks
   * - west
     - ``s_axis_probe_*``
     - 261
     - 28.81 at the top of the spine
     - M4
     - 601 tracks
   * - west
     - ``m_axis_result_*``
     - 260
     - 28.70 below it
     - M4
     - 598 tracks
   * - west
     - ``scan_*``, ``test_mode``
     - 34
     - 3.75 below it
     - M4
     - 78 tracks

The M7 straps (0.544 um, a VDD and a VSS strap every 12.8 um, 0.072 um
spacing) cover 10.8% of the M7 tracks. A memory port thus needs half of the
free M7 tracks over its half slice, which leaves the other half for the
router. The west pins use 65 of the spine's 94 um.

Placement
---------

No placement guide was needed. Pins and macros alone put the spine in the
planned order, as the mean place of each unit's registers shows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Mean x (um)
   * - ``u_probe_in``
     - 523
     - 54.6
   * - ``u_merge``
     - 1302
     - 59.2
   * - ``u_delay``, ``u_steer``
     - 1987
     - 75
   * - ``u_hash``
     - 72
     - 94.0
   * - ``u_regs``
     - 264
     - 141.1
   * - ``u_mem_port0``
     - 765
     - 146.2
   * - ``u_mem_port1``
     - 765
     - 194.7

The merge sits west of the centre rather than at it. The slice abstract puts
only the memory-port pins at the slice's end toward the centre channel. Its
probe pins lie 60 to 99 um and its result pins 47 to 59 um from the far end.
In the mirrored slices ``u_slice2`` and ``u_slice3`` these pins therefore land
at x = 234 to 287 um, over the western filter pair, and the probe and result
buses of those two slices cross some 150 um of spine. In run e4 the probe pins
of ``u_slice2`` and ``u_slice3`` see their latest data at 519 to 559 ps at SS,
against 302 to 328 ps at ``u_slice0`` and ``u_slice1``. The plan asks for the
probe, result and memory-port pins of a slice to stand together toward the
centre channel, which the slice's pin order does not yet do.

Results
-------

::

    worst slack max 22.832
    tns max 0.000
    worst slack min 16.525
    Design area 47325 um^2 68% utilization.

The worst setup path runs from ``m_axi_mem0_arready`` (550 ps input budget)
through the request skid buffer's load enable, which fans out to 46 flops, into
``u_mem_port0.g_request[0].u_skid.main_data``. The pin drives 14.9 fF of wire
from the north edge down to the spine, and the buffer behind it takes 104 ps::

     1   14.892  122.279  104.287  690.475 ^ load_slew6280/Y (BUFx2_ASAP7_75t_R)

The global-route estimate of the placed design overflowed 4 times, all on M6.

Not checked in this run: clock tree, routing, DRC, and any path inside a
slice.
