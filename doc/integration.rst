Kiln-HJP integration notes
==========================

The engine is delivered as one hardened block, ``hjp_engine``, which holds
four copies of the hardened slice ``hjp_slice``. The accelerator places eight
engines. These notes cover what the die level needs to place, supply,
clock, constrain and test one engine. The ports, formats and registers are
specified in the Kiln-HJP interface document.

Views
-----

``make handoff`` collects the views in ``build/handoff/``. Every file is
built from the repository by ``make signoff``, and none is committed.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Notes
   * - ``hjp_engine``
     - GDS, DEF, netlist, SPEF, SDC
     - the GDS holds the four slices' layout
   * - ``hjp_slice``
     - LEF, Liberty (slow, typical, fast), GDS, DEF, netlist, SPEF, SDC
     - the LEF has ``SYMMETRY X Y`` for the mirrored copies

Each slice Liberty view is written in a session of its own corner, from
constraints without a driving cell on the clock ports. The SRAM macros have
typical timing views only, so every figure that rests on them is an
estimate.

Outline and pins
----------------

The engine is 330.48 by 213.57 um (engine run 10). It routes
signals on M1 to M7, and M8 and M9 carry power only. Pins stand on three
edges: the probe input, result output and scan ports at the west end of the
spine on M4, the memory ports and ``clk_core`` on the north edge on M7, and
the ring, the TAP and ``clk_ring`` on the south edge on M7. Nothing of the
die level may route over the block below M8.

Supply
------

The block takes its supply from bumps on a 50 um pitch over its whole area,
VDD and VSS alternating, which land on its M9 straps. Sign-off models them
as source points on those straps. The static drop is shared between the
levels as 2.0% for the engine's own grid and 0.4% for a slice, and the die's
bump and package drop comes on top of both.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Source
   * - full load (workload run)
     - 115.1 mW, of which 54.2 mW in standard cells
     - ``make check-power`` on engine run 10
   * - idle, clocks running
     - 7.0 mW, of which 3.9 mW in standard cells
     - the same check
   * - one slice at quarter rate
     - 34.7 mW, of which 17.1 mW in standard cells
     - the same check

These are estimates at the typical corner, with the macros' power from their
typical views and activity from the bench's runs without cell delays.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz), ``clk_ring`` (250 MHz) and ``tck`` (50 MHz) are
asynchronous to each other. Each has its own tree inside the block, rooted
at the centre of the spine. The budgets of the ports count from the mean
arrival of each clock at the block's registers, so the die level should
balance its tree to the block's insertion delay (about 130 ps to the slice
clock pins and 300 ps to 480 ps to the registers at the slow corner).

``rst_core_n`` is also ARESETn of both memory ports and both streams. The
memory network and the stream partners must be reset with it, because the
engine drops every read in flight on this reset. Each reset must be held
for the minimum length that the interface document gives.

Memory latency
--------------

The engine's latency tolerance at full rate is 124 ``clk_core`` cycles
between the AR and R handshakes at its pins. Up to that latency it takes two
probes a cycle when they spread evenly over the slices and each has one
bucket. Each cycle beyond it costs about 1/128 of the rate, so at 128 cycles
it takes 1.939. The figure is ``full_rate_latency`` of the bench run
``+test=workload``, which holds ``arready`` high and returns reads in order.

Constraints
-----------

The constraints of each level are in ``constraints/NAME/flow.sdc``. The file
takes the mode from the environment variable ``SIGNOFF_MODE`` (``func``,
``shift`` or ``mbist``), and gives the layout flow's set without it. The
port budgets are the interface's: 400 ps each way on the probe input, 500 ps
on the result output, 550 ps on the memory ports, 1.6 ns on the ring and
8 ns on the TAP, each with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

Test
----

``scan_en`` and ``test_mode`` are low in functional use. With both high the
flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz on ``clk_core`` and ``clk_ring``. Chains 0 to 3 are the top's, of
1,466 to 1,467 flops, and chains 4 to 15 are the slices', three of 1,607
flops in each. The scan flops pass data on from their inverting output, so
a chain gives out its input or its complement, and the scan check reports
which. The TAP's flops and the reset synchronizers are on no chain.

The TAP starts the memory BIST of all 24 macros with the MBIST instruction
and reads each controller's done and fail bits. After a run ``rst_core_n``
must be applied before traffic.
