Kiln-HJP integration notes
==========================

The engine is delivered as one hardened block, ``hjp_engine``. It holds
four copies of the hardened slice ``hjp_slice``, the top's logic in the
spine between them and the four filter macros at the east end of the spine.
The accelerator places eight engines on each die. The ports, formats and
registers are specified in the Kiln-HJP interface document.

The figures are those of engine run 13 and slice run 16, the layouts from
which the views in ``views/`` were written, unless another run is named.
Release 1.2 (below) changes the engine's own layout, and its figures
replace those of the sections that it names.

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
     - LEF, Liberty (slow, typical, fast; func and shift), SDC (func, shift,
       mbist)
     - ``make engine-views``
     - LEF and SDC
   * - ``hjp_engine``
     - GDS, DEF, netlist, SPEF
     - ``make engine-final``
     - no
   * - ``hjp_slice``
     - LEF, Liberty (slow, typical, fast; func and shift)
     - ``make slice-views``
     - yes
   * - ``hjp_slice``
     - GDS, DEF, netlist, SPEF, SDC
     - ``make slice-final``
     - no

The engine's Liberty views are about 5 MB each, so they come only with
``make handoff``. The views of release 1.1 (Release 1.1 below) come the
same way from ``make eco-views`` and ``make handoff-eco``, committed in
``views/eco/`` and collected in ``build/handoff/eco/``.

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

The engine's flow constraints (``constraints/hjp_engine/flow.sdc``) take the
mode from ``SIGNOFF_MODE`` and rely on the sign-off command's budget
reference, so the die level must source the view constraints instead. It
sets the corner first and times one corner in each session. The file stops
with an error if the variable is missing::

    set hjp_engine_corner slow
    source views/hjp_engine/hjp_engine_func.sdc

.. list-table:: Reference arrivals (ps, early and late)
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_ring``
     - ``tck``
   * - slow
     - 393.38, 455.08
     - 421.14, 478.89
     - 145.07, 166.35
   * - typical
     - 283.32, 327.57
     - 306.89, 348.51
     - 104.01, 119.52
   * - fast
     - 221.49, 254.66
     - 240.00, 272.00
     - 80.96, 92.82

Read-back
~~~~~~~~~

``make check-views`` reads each engine view in the router's timer, in a
wrapper that holds one engine and passes every port out, under the func
constraints and at each corner in its own session. It compares the slack at
every port with the engine's sign-off in func mode, which
``make views-expected`` extracts into ``tests/cases/``. The scan ports are
not compared, because in func mode ``scan_en`` holds every scan multiplexer
on its functional input, and neither are the three raw resets.

A port fails when it reads more than 15 ps better than sign-off. An output
also fails when it reads worse by more than 15 ps plus the spread of early
and late arrival at the reference register (61.7, 44.2 and 33.2 ps at slow,
typical and fast). Outputs are allowed that spread because sign-off credits
the clock tree that the launch register shares with the reference register,
which a view cannot. The check also holds the abstract to the DEF in pins,
layers, edges and obstructions. On engine run 13 it passed with 26 items.
The comparison on engine run 10 is recorded in the views read-back record
in ``runs/``.

Release 1.1
-----------

Release 1.1 adds ``ENTRY_WAITS`` at address 0x0F of each slice node and
sets the slice's revision to 1 in ``ID`` (0x484A0102). The interface
specification gives the exact condition (Register ring, Entry waits).
Software can read it to see whether its tables are limited by the memory
latency: at full rate it stays at 0 up to 125 cycles of latency and counts
67 of every 131 cycles in each slice at 128. The top node and every other
register are unchanged.

The change is an ECO on the routed slice of release 1.0. The slice keeps
its outline, pins, pin order and every placed cell, and 206 cells were
added. The engine's own database is that of release 1.0, extracted and
merged again with the new slice. For the die level:

- The slice's and the engine's abstracts are the same as in release 1.0.
- The slice's and the engine's timing views are written again, in func and
  shift, and differ from release 1.0 only inside the slice.
- The engine's constraints for each mode are the same, reference arrivals
  included.
- Slice chain 1 (engine chains 5, 8, 11 and 14) holds 1,640 flops, 33 more,
  so a load or an unload takes 1,640 shift cycles. The chains hold 25,283
  flops.


Release 1.2
-----------

Release 1.2 lays out the engine's top again, from the RTL of release 1.1
and on the slice of release 1.1, with far fewer repeaters on the top's
buses (33,713 placed cells against 39,085). Nothing that the die sees at
the engine's edge changes but its timing and power:

- The abstract (``views/recovery/hjp_engine/hjp_engine.lef``) equals release
  1.1's but for its header line: the same outline, pins, layers, pin order
  and supply straps. The die's floorplan needs no change.
- The timing views are written again from the new layout, in func and
  shift, one session a corner, and come with ``make handoff-recovery``. The
  engine's sign-off reads +35.9, +9.3 ps of setup at the slow corner and
  hold at the fast corner. The worst port figures through the views are in
  ``tests/cases/hjp_engine_recovery_port_slack.tsv``.
- The constraints for each mode (``views/recovery/hjp_engine/``) are those
  of release 1.1 but for the reference arrivals, which follow the new clock
  tree. At the slow corner ``clk_core`` arrives at 410.5 to 477.2 ps (413.0
  to 476.1 in release 1.1), ``clk_ring`` at 431.6 to 490.9 ps and ``tck`` at
  174.0 to 199.8 ps.
- Power (``make recovery-check-power``, typical corner, estimate): 115.5 mW
  at full load in the workload window (54.1 mW standard cells, 61.44 mW
  macros; 116.2 mW in release 1.1), of which the top's standard cells draw
  27.370 mW (28.249 mW in release 1.1); idle 6.591 mW, with the standard
  cells at 6.5% of full load; one slice active 34.26 mW, 29.7% of full load.
- The engine's static drop at full load is 1.941%, and the sum with the
  slice's 2.255%.
- The scan chains hold the same 25,283 flops. The top's four chains are
  stitched again by location, so the order of their flops differs from
  release 1.1; their lengths are 1,466 and 1,467.

Release 1.3
-----------

Release 1.3 is slice revision 2, which fixes ``BUSY`` and ``ENTRY_WAITS``
(interface specification, Entry waits). ``ID`` of each slice node reads
0x484A0202. ``BUSY`` is the count of busy entries two cycles behind and
never reads above 64. ``ENTRY_WAITS`` counts the cycles in which the slice
has no entry to give to a new probe: every entry busy at the start of the
cycle and none released in it by the last bucket of its chain or an error
response, whatever else holds the read request. At full rate with
single-bucket probes it counts L + 3 - 64 of every L + 3 cycles for a memory
latency L of 125 or more. Software that read revision 1's count must take
the new definition, which also counts the cycles in which a read waits for
``arready`` or a re-issue goes first.

The change is an ECO on the routed slice of release 1.2 (22 cells added,
none moved or removed). The top's database is release 1.2's, extracted and
merged again with the new slice. For the die level:

- Both abstracts are the same as in release 1.2 but for their header lines.
- The slice's and the engine's timing views are written again, in func and
  shift, and differ from release 1.2 only inside the slice (``make
  handoff-errata``). The
  engine's sign-off reads +35.863 ps of setup at the slow corner and
  +9.323 ps of hold at the fast corner, as in release 1.2, and its worst
  port figures are in ``tests/cases/hjp_engine_errata_port_slack.tsv``.
- The engine's constraints for each mode are the same, reference arrivals
  included.
- The chains hold 25,287 flops. Slice chain 1 (engine chains 5, 8, 11 and
  14) holds 1,641, one more, so a load or an unload takes 1,641 shift
  cycles.
- Power (``make errata-check-power``, typical corner, estimate) and drop
  are those of release 1.2 to the digits given there: 115.5 mW at full
  load, idle cells 6.5%, one slice 29.7%, the top's cells 27.370 mW. The
  engine's drop reads 1.9409% and the slice's 0.3144%, 2.255% together.

Release 1.4
-----------

Release 1.4 mends four faults of release 1.3's RTL (interface, the rules of
Clocks and resets, Configuration writes, Replay and TAP) and lays out both
levels again inside release 1.3's outline and pins. ``make
relayout-check-pins`` compares both new abstracts with release 1.3's pin by
pin, so the die's floorplan and its pin placement stand. Inside, clock nets
run at twice the spacing on M4 to M6 in the slice and M4 to M7 at the top,
the merge's output registers stand within 31 um of the result pins, the
slice's output buffers are BUFx4, and both levels were repaired against the
crosstalk bound after routing (``doc/plan.rst``, Layouts of release 1.4).
For the die level:

- The register map, ``ID`` values and throughput are release 1.3's. The
  reset rules of the ring nodes and the BIST input lock, the bypass rule
  and the replay hold are new; the die's ring master and its power-up
  sequence must follow them (Resets, below).
- The engine's abstract is the same as release 1.3's but for its header.
- The timing views of both levels are written again, in func and shift
  (``make handoff-relayout``, committed LEF and constraints in
  ``views/relayout/``). The engine's sign-off reads +27.953 ps of setup
  at the slow corner and +7.893 ps of hold at the fast corner (release
  1.3: +35.863 and +9.323 ps), and its port figures are in
  ``tests/cases/hjp_engine_relayout_port_slack.tsv``. The views read back
  within the allowance in every mode and corner.
- Power (``make relayout-check-power``, typical corner, estimate): 115.6
  mW at full load in the workload window (54.13 mW standard cells, 61.44
  mW macros), of which the top's standard cells draw 27.074 mW (sign-off
  reads 26.315 mW); idle 6.72 mW, with the standard cells at 6.7% of full
  load; one slice active 34.38 mW, 29.8% of full load.
- The engine's static drop at full load is 1.934% and the slice's
  0.314%, 2.248% together (2.81% at 1.25 times full load).
- Flat timing across both levels (``make relayout-check-flat-timing``)
  reads +24.77 ps of setup and +9.48 ps of hold.
- The chains hold 25,550 flops, and 120 flops are on no chain.

Crosstalk
~~~~~~~~~

Sign-off times by the cells' tables with no crosstalk term, so the only
margin that covers crosstalk in its figures is the clock uncertainty of
30 ps for setup and 10 ps for hold. Release 1.4 is laid out to a bound
instead: setup at SS with every coupling capacitance doubled and hold at FF
with none, both at least 0 ps, in func, shift and MBIST, at each level
and flat, on sign-off's extractions (``make relayout-crosstalk``; record
``runs/relayout_1_4.rst``). Hold under the bound passes at every level,
with +4.05 ps in the slice, +3.57 ps at the top and +3.11 ps flat, so the
10 ps of hold uncertainty is the margin for anything that the bound leaves
out. Setup under the bound fails by 0.95 ps at the top and 2.85 ps flat,
on ``m_axi_mem0_arready`` into the AR pin registers, and by up to 23.72 ps
in the slice on paths from its ports against its own budgets, which flat
timing times from the top's registers instead.

The bound takes every neighbour as switching at the worst moment, so it is
pessimistic where timing windows would part the aggressors from the
victim. It leaves out the effect of coupling on edge rates beyond the
doubled load, glitches on quiet nets, the typical corner, and coupling
between the top's M7 wires and the slices' wires below them, which neither
level's extraction holds; the one flat extraction of the merged layout
(release 1.3, ``runs/flat_extraction_1_3.rst``) found none above the
extractor's 0.1 fF threshold. The die's own analysis, if it has one with
timing windows, should take ``m_axi_mem*_arready`` and the slices' ports
first.

Outline and pins
----------------

The outline is 330.48 by 213.57 um. The engine routes signals on M1 to M7,
and M8 and M9 carry only its supply. Pins stand on three edges and none on
the east edge. They are spread evenly over the free tracks of their region,
clear of the supply straps on their layer and of the first track beside
each strap. An M7 pin is 0.032 by 0.4 um and an M4 pin 0.4 by 0.024 um, both
at the die edge.

.. list-table:: Signal pins in R0, counted from the engine's LEF
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Usual pitch (um)
     - Ports, in order along the edge
   * - north
     - M7
     - 1,146
     - x 82.19 to 248.34
     - 0.128
     - ``m_axi_mem0_*`` (572), ``clk_core`` and ``rst_core_n`` in the
       centre channel, ``m_axi_mem1_*`` (572)
   * - south
     - M7
     - 95
     - x 157.46 to 173.07
     - 0.128
     - ``ring_in_*`` (44), ``ring_out_*`` (44), ``tms``, ``tdi``, ``tdo``,
       with ``clk_ring``, ``rst_ring_n``, ``tck`` and ``trst_n`` among them
       in the centre channel
   * - west
     - M4
     - 555
     - y 90.11 to 155.24
     - 0.096
     - scan (34: ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``),
       result output (260), probe input (261), from south to north

The usual pitch is two tracks (0.064 um on M7, 0.048 um on M4).
Wider gaps stand where a strap crosses the pin region, and on M4 some pins
are three tracks apart. The centre channel is the 4.23 um gap between the
two slices of a row, at x 163.15 to 167.38. The clock pins are at x 164.43
(``clk_core``) and 163.92 (``clk_ring``).

The abstract obstructs M1 to M7 over the whole outline and has no
obstruction on M8 or M9. The die level must route no signal over the block,
and uses M8 and M9 there only to bring the supply to the engine's straps.

Supply
------

The engine has one supply, VDD and VSS. Its grid joins the slices at their
M6 supply pins, and the die's bumps land on its M9 straps.

.. list-table:: Engine grid, from the flow's grid script
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Extent
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54 (two rows)
     - the spine's cells
   * - M5
     - vertical
     - 0.12
     - 5.4
     - the spine
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - the spine
   * - M7
     - vertical
     - 0.544
     - 12.8
     - the whole block, onto the slices' M6 pins
   * - M8
     - horizontal
     - 2.0
     - 6.4
     - the whole block, 33 VDD and 33 VSS straps
   * - M9
     - vertical
     - 2.0
     - 6.25
     - the whole block, 52 VDD and 52 VSS straps, placed on the bump grid

A slice carries its rails and straps up to M6, with its supply pins on M6.
Its M5 straps are 0.12 um wide at a 2.16 um pair pitch, and a second set
between them halves that pitch to 1.08 um over the regfiles. Its M6 straps
are 0.288 um wide at a 4.32 um pair pitch.

Sign-off assumes bumps on a 50 um pitch over the whole block, VDD and VSS
alternating in both directions. There are 7 columns and 4 rows, centred on
the outline, so 14 VDD and 14 VSS bumps, with the first (VDD) at (15.24,
31.785) um. The M9 pitch of 6.25 um divides the bump pitch, and the straps
are placed so that each 16 um square pad covers two straps of its net, 1.6
and 4.7 um from its centre. The analysis feeds each such strap at points 3
um apart over the pad's length, five to a strap, ten to a bump and 140 for
each net. A die whose bump grid falls differently on an engine must place
the engine so that its bumps keep that phase, or check the drop again: with
the M9 straps of engine run 12, which took one strap under four of the
bumps, the drop read 2.57% against 1.94%.

The IR-drop limit is 3% per rail at 1.25 times full-load power, which is
2.4% at full load because static drop scales with current. The drops of the
levels add, so the limit is shared as 2.0% for the engine's own grid and
0.4% for a slice. The die's bump and package drop comes on top of both.
Both levels take power for the drop over the steady window of bench run
``+test=workload``, in which every slice is busy and every probe passes the
filter. The macros are taken at 1.5 mW for each 1R1W and 4 mW for each
256x128, the specification's figures, so the drops are estimates.

Slice run 16 drops 0.314% on VDD and 0.265% on VSS at 26.7 mW, both worst at
the row macro ``u_row_ram``. The engine's own drop and the sum of both
levels (``make check-ir-sum``) come from the engine's whole sign-off.

Power
-----

``make check-power`` simulates the final netlists of both levels through
three bench runs, records their activity over a window that the bench
prints, and computes power at the typical corner with the engine's and the
slices' SPEF.

.. list-table:: Power of engine run 13 with slice run 16, typical corner
   :header-rows: 1

   * - Load
     - Bench run and window
     - Total (mW)
     - Standard cells (mW)
     - Share of full load
     - Limit
   * - full load
     - ``+test=workload``, ``steady_start_ns`` to ``steady_end_ns``
     - 116.0
     - 54.6
     -
     -
   * - idle, clocks running
     - ``+test=idle``, ``idle_start_ns`` to ``idle_end_ns``
     - 6.98
     - 3.89
     - 7.1% of the cells' full load
     - 15% of full load, standard cells
   * - one slice at quarter rate
     - ``+test=one_slice``, ``steady_start_ns`` to ``steady_end_ns``
     - 34.74
     - 17.06
     - 29.9% of the whole engine's full load
     - 40% of full load, whole engine

The macros take the rest of each total, 61.4 mW at full load. These are
``make check-power`` figures from the final netlists with the activity of
each run and the typical corner. The sign-off's own power figure at full
load, from which the IR drop is taken, counts each slice at the 26.7 mW of
the slice's own sign-off and each filter macro at the specification's 4 mW,
so it is higher (161 mW, engine run 13).

The figures rest on the SRAMs' typical views and on the specification's macro
power, so they are estimates.

Clocks
------

``clk_core`` (1.0 GHz), ``clk_ring`` (250 MHz) and ``tck`` (50 MHz) are
asynchronous to each other. Each has its own tree inside the block, rooted
at the centre of the spine, and ``clk_core`` and ``clk_ring`` each reach the
four slice clock pins at equal distance. The clock pins load the die's tree
with about 7.3 fF each (Liberty views).

.. list-table:: Insertion delay (ps, rising edge), engine run 13
   :header-rows: 1

   * - Corner
     - Clock
     - Slice clock pins
     - Slice registers
     - Top registers, late
     - Mean, top registers
     - Reference register, early / late
   * - slow
     - ``clk_core``
     - 143.1 to 143.5
     - 427.6 to 428.3
     - 429.1 to 487.4
     - 444.5
     - 413.0 / 476.1
   * - slow
     - ``clk_ring``
     - 146.5 to 148.7
     - 449.4 to 452.3
     - 485.6 to 487.5
     - 456.2
     - 427.1 / 486.0
   * - slow
     - ``tck``
     -
     -
     - 210.0 to 213.4
     - 198.6
     - 185.1 / 212.0
   * - typical
     - ``clk_core``
     - 101.3 to 101.6
     - 310.5 to 311.0
     - 313.0 to 345.4
     - 317.7
     - 295.1 / 340.3
   * - typical
     - ``clk_ring``
     - 105.2 to 107.1
     - 329.4 to 331.8
     - 349.5 to 354.4
     - 330.6
     - 310.8 / 352.6
   * - typical
     - ``tck``
     -
     -
     - 148.6 to 152.0
     - 140.8
     - 132.5 / 149.1
   * - fast
     - ``clk_core``
     - 78.1 to 78.2
     - 244.2 to 244.7
     - 244.9 to 267.6
     - 245.7
     - 229.5 / 261.8
   * - fast
     - ``clk_ring``
     - 81.9 to 83.7
     - 259.4 to 261.6
     - 270.7 to 277.2
     - 257.6
     - 242.9 / 275.1
   * - fast
     - ``tck``
     -
     -
     - 113.7 to 117.4
     - 108.3
     - 101.1 / 115.5

All but the last column come from the engine's route clock reports. Each
mean is taken over the midpoint of each register's early and late arrival,
so it can lie below the late figures. The last column is the arrival at the
top register nearest that mean, which the engine's sign-off and the views'
constraints take as the reference of the port budgets (``reference_arrival``
in each mode's SDC). The die's tree should therefore balance each clock pin
of the engine so that its registers on each interface see the edge when the
reference register does. The engine's port-register skew check passed in
the whole sign-off of engine run 13.

Resets
------

Each reset is active low, asserted asynchronously and released
synchronously inside the engine. The raw resets go only to reset
synchronizers and to the TAP's clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Port constraint
   * - ``rst_core_n``
     - ``clk_core``
     - 16 ``clk_core`` cycles
     - 1,000 ps maximum delay from the port, no hold
   * - ``rst_ring_n``
     - ``clk_ring``
     - 8 ``clk_ring`` cycles
     - 4,000 ps, no hold
   * - ``trst_n``
     - ``tck``
     - 20 ns, with or without ``tck`` edges
     - 20,000 ps, no hold

Resets may be applied in any order and with any overlap. What each one
clears alone is given in the interface document, section "Clocks and
resets".

A ring access should reach its node from the fourth ``clk_ring`` edge
after ``rst_core_n`` rises. An access that reaches it earlier, or that a
node holds when ``rst_core_n`` is asserted, may be answered with ``ack``
set and no effect, because the engine cannot tell it from a node's
power-up state, and the master cannot tell the two answers apart. At
power-up ``clk_ring`` must run for at least 8 cycles while ``rst_core_n``
is low, and ``trst_n`` must be pulsed: a TAP reset by TMS alone leaves a
BIST run that its power-up state started, and the probe input closed, until
the next ``rst_core_n``.

``rst_core_n`` is also ARESETn of both memory ports and both streams. The
memory network and the stream partners must be reset with it, because the
engine drops every read in flight on this reset and no read may be
outstanding after it. From the assertion of ``rst_core_n``,
``s_axis_probe_tready``, ``m_axis_result_tvalid``, ``m_axi_mem*_arvalid``
and ``m_axi_mem*_rready`` are low. ``rready`` rises within four
``clk_core`` cycles after the reset ends.

Port budgets
------------

Each budget is the die's share of a path, as a delay counted from the
reference arrival (Engine constraints). An input delay is the time from the
clock edge to the data at the engine's pin, and an output delay is the time
from the pin to the die's capturing edge. The inputs are driven by a
``BUFx2_ASAP7_75t_R`` and the outputs drive 4 fF. Minimum delays are 0 on
all interfaces.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - func and mbist
     - shift
   * - probe input
     - ``s_axis_probe_*``, in and out
     - ``clk_core``
     - 400
     - 400
   * - result output
     - ``m_axis_result_*``, out and in
     - ``clk_core``
     - 500
     - 500
   * - memory ports
     - ``m_axi_mem0_*``, ``m_axi_mem1_*``, both ways
     - ``clk_core``
     - 550
     - 550
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 1,600
     - 1,600
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 8,000
     - 8,000
   * - scan
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk_core``
     - 400
     - 4,000

In shift ``clk_core`` and ``clk_ring`` both have a 10 ns period, and
``tck`` is 20 ns in every mode. Each ``clk_core`` path has 30 ps of setup
uncertainty, so the engine's share of a probe input path at 1.0 GHz is
570 ps.

The modes differ in their test controls:

- func and mbist hold ``scan_en`` and ``test_mode`` at 0. The scan outputs
  are not timed, and the scan inputs are timed for hold only.
- shift holds ``scan_en`` and ``test_mode`` at 1 and times every path
  between ``clk_core`` and ``clk_ring``.

Memory latency
--------------

The engine's latency tolerance at full rate is 125 ``clk_core`` cycles
between the AR and R handshakes at its pins. Up to that latency it takes two
probes a cycle when they spread evenly over the slices and each has one
bucket. Each cycle beyond it costs about 1/128 of the rate, so at 128 cycles
it sustains 1.954. The 125 cycles are ``full_rate_latency`` of the bench run
``+test=workload``, which holds ``arready`` high and returns reads in order.

Test
----

Scan
~~~~

``scan_en`` and ``test_mode`` are low in functional use. With both high the
flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain's
``clk_core`` flops come first, and where a chain changes to ``clk_ring`` a
lockup latch on ``clk_core`` follows the last of them. Within a clock the
flops are stitched by clock gate, so the flops behind one gate stand
together. The TAP's flops and the reset synchronizers are on no chain.

.. list-table:: Scan chains, from the chain records
   :header-rows: 1

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Partition
     - Flops
     - ``clk_core`` flops, then ``clk_ring`` flops
     - Lockup latches
   * - 0
     - top
     - 1,466
     - 1,466
     - 0
   * - 1, 2
     - top
     - 1,467 each
     - 1,467
     - 0
   * - 3
     - top
     - 1,467
     - 1,291, then 176
     - 1
   * - 4+3k, 5+3k (slice k, k = 0 to 3)
     - slice k
     - 1,607 each
     - 1,607
     - 0
   * - 6+3k
     - slice k
     - 1,607
     - 1,519, then 88
     - 1

The chains hold 25,151 flops. The longest holds 1,607, so a load or an
unload takes 1,607 shift cycles. The scan flops pass data on from their
inverting output, so a chain gives out its input or its complement, and the
scan check (``make check-scan``) reports which.

Shift protocol:

- Hold ``scan_en`` and ``test_mode`` high for the whole shift.
- Run ``clk_core`` and ``clk_ring`` at 100 MHz from one source and in phase
  at the engine's pins, because the shift constraints time every path
  between them. ``tck`` is not used by the chains.
- ``test_mode`` holds every clock gate open, including each slice's root
  gate, so the chains shift from any state.
- Shift takes priority over the synchronous resets, and the scan check
  shifts with the resets released and with them asserted.
- Each ``scan_out`` bit is an AND with ``test_mode`` and reads 0 in
  functional use.

Memory BIST
~~~~~~~~~~~

The TAP starts the memory BIST of all 24 macros with the MBIST instruction.
Five March C- controllers run at ``clk_core``, one at the top for the four
filter macros and one in each slice for its five macros. The sequence is:

#. Bring the TAP to Test-Logic-Reset.
#. Load the MBIST instruction (0x8). Its level reaches the controllers
   through a two-stage synchronizer into ``clk_core``. From the start of
   the run until the next ``rst_core_n`` or ``trst_n`` the probe input
   accepts nothing.
#. Read the 10-bit data register through Capture-DR and Shift-DR until
   all five done bits are set. The status reaches ``tck`` through a
   synchronizer, so a Capture-DR sees it three to four ``tck`` edges late.
#. The run passes when done is 0x1F and fail is 0.
#. Load another instruction, which stops the controllers and clears their
   status, and then apply ``rst_core_n`` before traffic.

.. list-table:: MBIST data register
   :header-rows: 1

   * - Bits
     - Meaning
   * - [4:0]
     - done, bit 0 the top's controller and bit k+1 slice k's
   * - [9:5]
     - fail, in the same order, set only with its done bit

Bit 0 is shifted out first. A run takes less than 20,000 ``clk_core``
cycles, and the testbench fails a run that takes longer. Bench run
``+test=mbist`` on the RTL found all done bits set at its second status
read, about 3,640 ``clk_core`` cycles after the instruction was loaded.

A run that ends with done set and fail clear leaves every filter block at
0, so with ``CTRL.bypass`` at 0 no probe passes until keys are inserted. A
run stopped before done leaves the filter unknown, and it must be cleared.
A ``rst_core_n`` while MBIST is the instruction clears the status and starts
a new run when the reset ends. The MBIST decode of the TAP powers up at
random, so a power-up that releases ``rst_core_n`` before ``trst_n`` can
start a run that nobody loaded. ``trst_n`` stops it and opens the probe
input again, and the filter is then unknown, as after any power-up.

TAP
~~~

The TAP is an IEEE 1149.1 port on ``tck``. The instruction register is
4 bits, captures 0b0001 in Capture-IR and holds IDCODE after
Test-Logic-Reset. ``tdo`` changes on the falling edge of ``tck`` and is
driven at all times.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x04A50001
   * - 0x8
     - MBIST
     - 10 bits, status above
   * - 0xF and every other code
     - BYPASS
     - 1 bit

Known weaknesses
----------------

The design is not signed off. These are the misses and thin margins that
the die level should know:

- Throughput at 128 cycles of memory latency is 1.954 probes a cycle
  against 2.0 (Memory latency), because the 64-entry scoreboard holds an
  entry for 131 cycles. It stands in ``signoff/pending``.
- Margins are thin. Release 1.4's engine sign-off has +27.953 ps of setup
  at the slow corner and +7.893 ps of hold at the fast corner, and its
  slice +3.919 ps of setup, on ``ar_ready`` into the read gate of the
  bucket register file, and +10.396 ps of hold. A die whose tree misses
  the reference arrival, or whose inputs change before the edge, loses
  these first.
- Flat timing across the levels of release 1.4 has +24.77 ps of setup at
  the slow corner and +9.48 ps of hold at the fast corner.
- The engine's full-load drop of 1.934% leaves 0.07 points of its 2.0%
  share, and the sum with the slice's is 2.248% against 2.4%.
- A ring access that reaches its node in the second or third ``clk_ring``
  cycle after ``rst_core_n`` ends may be answered with no effect, and its
  ``ack`` does not say so. At power-up ``clk_ring`` must run for 8 cycles
  within ``rst_core_n`` and ``trst_n`` must be applied (Resets).
- The engine's shift read-back is compared with the routed engine's own
  shift timing, not with sign-off, until ``make views-expected`` writes
  sign-off's shift figures. Those own figures give outputs no credit for
  the clock tree shared with the reference register, so outputs may read up
  to that spread better (78 ps at slow).
- The engine's sign-off times the slices by their functional views in
  every mode, shift included, because a block's entry takes one Liberty per
  corner. The slices' shift views serve ``make engine-views`` and the
  read-back.
- The thinnest scan figure through the views is the ``scan_in`` hold at the
  fast corner, +22.7 ps. A die whose shift clock misses the reference
  arrival loses that first.
- MBIST is timed with the functional views. This holds while the mbist and
  func constraints match command for command, which ``make engine-views``
  and ``make check-views`` both check.
- No die-level tool has read the views.
- ``BUSY`` and ``ENTRY_WAITS`` of slice revision 2 are known at the pins
  only between two ends, because the pins do not show when a read was
  taken (interface, Entry waits). The bench judges every read between
  them. The ends meet while ``arready`` is high and the port serves one
  slice at a time. The ring read's window alone leaves up to 13 counts,
  ``arready`` held low up to 33 in the bench's runs, and replays on both
  slices of a port about 200, so the runs that judge replays use one slice
  a port. Revisions 0 and 1 (releases 1.0 to 1.2) count by earlier rules,
  and revision 1 can read 65 in ``BUSY``.
- Mutants survive the bench. Slice run 16 keeps two (the row macro's read
  gate held open and a probe-queue gate's reset term), which change only
  the macro's clock and the storage of a free place. The engine's sign-off
  of engine run 13 keeps one, the issue stage's idle term for a waiting
  read, which a busy entry covers while the memory port keeps the
  protocol. The arguments are in the Design review.
