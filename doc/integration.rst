Kiln-HJP integration notes
==========================

The engine is delivered as one hardened block, ``hjp_engine``, of 330.48 by
213.57 um. It holds four copies of the hardened slice ``hjp_slice``, the
top's logic in the spine between them and the four filter macros at the east
end of the spine. The accelerator places eight engines on each die. These
notes give what the die level needs to place, supply, clock, constrain and
test one engine. The ports, formats and registers are specified in the
Kiln-HJP interface document.

The figures are those of engine run 11 and slice run 14, the layouts from
which the views in ``views/`` were written, unless another run is named.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/``.
The abstracts, the slice's timing views and the engine's constraints for
each mode are also committed in ``views/``, and each level's sign-off shows
them equal to the ones just built. Every view starts with a comment that
names the target which wrote it, and ``make views`` copies new ones into
``views/`` after a new layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Target
     - Committed
   * - ``hjp_engine``
     - LEF, Liberty (slow, typical, fast), SDC (func, shift, mbist)
     - ``make engine-views``
     - LEF and SDC
   * - ``hjp_engine``
     - GDS, DEF, netlist, SPEF
     - ``make engine-final``
     - no
   * - ``hjp_slice``
     - LEF, Liberty (slow, typical, fast)
     - ``make slice-views``
     - yes
   * - ``hjp_slice``
     - GDS, DEF, netlist, SPEF, SDC
     - ``make slice-final``
     - no

The engine's Liberty views are about 5 MB each, so they come only with
``make handoff``.

Engine abstract
~~~~~~~~~~~~~~~

The abstract is written from the routed engine. Its outline is the die
area, and it has ``SYMMETRY X Y`` for mirrored copies. Each of the 1,796
signal pins keeps the shape, layer and edge that it has in the DEF. VDD and
VSS are power pins made of the engine's M8 and M9 straps (Supply).

Engine timing views
~~~~~~~~~~~~~~~~~~~

Each Liberty view is written in a session that loads only its own corner,
because with several corners loaded the fast view takes the slow
clock-to-output delays and hides hold at the die. The session reads the
routed engine, the slices' timing views of the same corner and the
engine's SPEF. Its constraints are the layout flow's set, with ``scan_en``
and ``test_mode`` free, so that the view holds the functional and the scan
arcs. The port driving cells are left out, because the timing model would
otherwise count the clock port's driver into every arc. Derates of 5% are
inside every arc. Each clock pin has minimum and maximum clock tree path
arcs, which a die-level clock tree can take as the pin's insertion delay.

Every input has its setup and hold checks against its clock, except where
the constraints cut them: setup from ``scan_en``, ``test_mode`` and the scan
inputs, and hold from the three raw resets. Every output has its
clock-to-output arcs except ``scan_out[4]`` to ``scan_out[15]``, the slices'
chains, because the flow constraints hold the slices' scan outputs constant
outside shift. Path exceptions that name ``-through`` or ``-to`` points are
left out of the model, so the view is tighter there (for example from
``test_mode`` to the scan outputs).

Engine constraints
~~~~~~~~~~~~~~~~~~

``views/hjp_engine/hjp_engine_MODE.sdc`` constrains the engine's ports when
the engine is read by its views. The files are cut from the engine's flow
constraints, so clocks, budgets, drivers, loads and exceptions are the same,
with three changes:

- The mode is fixed in each file.
- The budgets count from the mean clock arrival at the engine's port
  registers, while the Liberty arcs start at the clock ports. Each file
  therefore holds the early and late arrival at the register nearest the
  mean for each corner and clock, sets each clock's source latency back by
  it, and gives the port delays with ``-source_latency_included``.
- The engine's own cell derate is 1.0, since its arcs are already derated,
  and the scan outputs are false paths outside shift, since ``test_mode``
  gates them inside the engine.

The die level must set the corner before it sources a file, and time one
corner in each session. The file stops with an error if the variable is
missing::

    set hjp_engine_corner slow
    source views/hjp_engine/hjp_engine_func.sdc

.. list-table:: Reference arrivals of engine run 11 (ps, early and late)
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_ring``
     - ``tck``
   * - slow
     - 395.92, 457.80
     - 420.17, 482.85
     - 156.22, 179.23
   * - typical
     - 284.89, 329.18
     - 304.78, 348.65
     - 113.24, 129.56
   * - fast
     - 223.05, 254.76
     - 239.53, 271.39
     - 88.88, 101.59

Read-back
~~~~~~~~~

``make check-views`` reads each engine view in the router's timer, in a
wrapper that holds one engine and passes every port out, under the func
constraints and at each corner in its own session. It compares the slack at
every port with the engine's sign-off in func mode, which
``make views-expected`` extracts into ``tests/cases/``. On engine run 11
the check passed with 26 items. No port read more than 15 ps (or 5% of its
slack) better than sign-off. Outputs read up to the spread of early and late
arrival at the reference register worse (62.7, 44.3 and 31.9 ps at slow,
typical and fast), because sign-off credits the clock tree that the launch
register shares with the reference register, which a view cannot. The
comparison is recorded in the views read-back record in ``runs/``.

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

The engine's latency tolerance at full rate is 125 ``clk_core`` cycles
between the AR and R handshakes at its pins. Up to that latency it takes two
probes a cycle when they spread evenly over the slices and each has one
bucket. Each cycle beyond it costs about 1/128 of the rate, so at 128 cycles
it takes 1.954 (1.959 measured). The figure is ``full_rate_latency`` of the bench run
``+test=workload``, which holds ``arready`` high and returns reads in order.

Constraints
-----------

The constraints of each level are in ``constraints/NAME/flow.sdc``. The file
takes the mode from the environment variable ``SIGNOFF_MODE`` (``func``,
``shift`` or ``mbist``), and gives the layout flow's set without it. The
port budgets are the interface's: 400 ps each way on the probe input, 500 ps
on the result output, 550 ps on the memory ports, 1.6 ns on the ring and
8 ns on the TAP, each with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.
The flow file relies on the sign-off command's budget reference and names
the engine's inner pins, so the die level sources the engine's files for
each mode in ``views/hjp_engine/`` instead (Views, Engine constraints).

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
