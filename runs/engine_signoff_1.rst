Engine sign-off run 1: the first whole run
==========================================

We ran ``signoff run signoff/hjp_engine.toml`` once on the routed engine of
run r6 with the slice views of slice run 7. Eighteen checks passed, among
them bench, slack (setup +17.0 ps), clocks, electrical, routing, DRC,
coverage, sdc, constrained and exceptions. The excerpt is in
``runs/signoff_hjp_engine_1.txt``.

Every check that reads the final netlist stopped on one line::

    ERROR: Cannot add cell `\clk_core_root' because a signal with the same
    name was already created

The engine's clock-tree hooks named each root buffer, and each slice
driver, after the net that it drives. That took out rtl, equiv, structure,
crossings, gatesim, power and ir, and left the eight nets of those buffers
without parasitics. The buffers now carry their own names
(``clk_core_root_buffer``, ``clk_core_slices_north`` driving
``clk_core_slices_north_clock``).

LVS found four shorts, one per slice, each joining four top nets::

    fail shorts: 4 shorts: _05962_ to _05963_ to _05964_ to _05965_, ...

They are the nets on each slice's ``ar_addr`` pins for the aligned address
bits. Placement inside the slice removes the port buffers, so one tie cell
drove all six constant outputs, and the slice's metal joined the top's
nets. The slice now gives every constant output its own tie cell before
the clock tree.

Also failing: mutants (25 of 30 caught, 83.3% against 85%), the goal
``bench_probes_per_cycle`` (1.939 against 2.0) and record (no earlier row).
These stand in ``signoff/pending``.

Not done in this session: the engine was not routed again with both fixes,
so no whole engine run has checked them yet.

After both fixes the slice was built again (slice run 8: five constant
outputs given their own tie cells) and its whole sign-off passed again::

    SIGNOFF PASS hjp_slice: 27 passed

with setup +3.9 ps, hold +7.7 ps, IR drop 0.28% and utilization 53.6%.
