Releases
========

Kiln-HJP has had four releases of one design, and a fifth is laid out. Release 1.0 built both
levels from the RTL. Release 1.1 is an ECO of the slice that adds the
entry-wait counter, and it left the top's database as it was. Release 1.2
lays out the top again on the slice of release 1.1. Release 1.3 is an ECO
of release 1.2's slice that fixes its status registers, and it leaves the
top's database as it was. Release 1.4 mends four faults of release 1.3's
RTL and lays out both levels again. Each release keeps its sign-off
configurations and a make target that rebuilds it from a clean checkout and
signs it off:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Configurations
     - Make target
   * - 1.4
     - no release run yet
     - ``signoff/hjp_slice_relayout.toml``, ``signoff/hjp_engine_relayout.toml``
     - ``make signoff``
   * - 1.3
     - 1a344f0
     - ``signoff/hjp_slice_errata.toml``, ``signoff/hjp_engine_errata.toml``
     - ``make signoff-1.3``
   * - 1.2
     - e706588
     - ``signoff/hjp_slice_eco.toml``, ``signoff/hjp_engine_recovery.toml``
     - ``make signoff-1.2``
   * - 1.1
     - b0d2b92
     - ``signoff/hjp_slice_eco.toml``, ``signoff/hjp_engine_eco.toml``
     - ``make signoff-1.1``
   * - 1.0
     - 5bb844c
     - ``signoff/hjp_slice.toml``, ``signoff/hjp_engine.toml``
     - ``make signoff-1.0``

Every figure below comes from the release run, commit or run named with it.
The run records are in ``runs/``.

Release 1.4 (laid out, not released)
------------------------------------

Release 1.4 mends four faults of release 1.3's RTL and lays out both levels
again inside release 1.3's outlines and pins. The mends are in
``eco/rtl_1_4.patch`` and their tests in ``eco/tb_1_4.patch``, applied
after the patches of releases 1.1 and 1.3 (record ``runs/faults_1_4.rst``).
The layouts follow the plan for the crosstalk bound (``doc/plan.rst``,
Layouts of release 1.4; record ``runs/relayout_1_4.rst``). Its
configurations are ``signoff/hjp_slice_relayout.toml`` and
``signoff/hjp_engine_relayout.toml``, and ``make signoff`` builds it. It has
no release run yet, so the figures below come from the working checkout.

Function:

- ``trst_n`` ends the probe input's lock after a BIST run, which a TAP that
  powers up holding MBIST starts when ``rst_core_n`` ends.
- A ring node answers a packet that it holds or takes during ``rst_core_n``
  with ``ack`` set and no access, and the core never carries out a request
  that is high when its reset ends, so the ring side's power-up state
  cannot write a register.
- ``CTRL.bypass`` is taken with each beat at acceptance.
- A slice issues no new probe while a dropped bucket waits for its replay,
  so at most 65 other probes of the slice finish ahead of it.
- ``ID`` and every register keep release 1.3's values, and the rates
  stand: 2.0 probes a cycle up to 125 cycles of memory latency and 1.954
  sustained at 128 (the bench's window reads 1.959).

Layout:

- Clock nets at twice the spacing on M4 to M6 in the slice and M4 to M7 at
  the top, and a repair against the bound after routing at both levels.
- The merge's output registers in a region beside the result pins (30.1
  um from them at most).
- The slice's output buffers held at BUFx4, and the request register's
  clock gate clocked by a buffer of its own near the flops' mean.
- Every output port of the top on a net of its own, a delay cell on every
  ring input, and the setup repair on the global routes by sizing alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
   * - slice, ``hjp_slice_relayout``
     - SIGNOFF PASS, setup +3.919 ps and hold +10.396 ps (release 1.3:
       +13.235 and +7.863), drop 0.314%, slice run 10
   * - top, ``hjp_engine_relayout``
     - SIGNOFF FAIL on ``faults`` alone, top run v25: every check of the
       layout passes, setup +27.953 ps and hold +7.893 ps (release 1.3:
       +35.863 and +9.323), standard cells 26.315 mW, drop 1.934%, 33,880
       placed cells and 8,549 repeaters; all 13 planted faults caught, and
       four pending rows that named faults earlier layouts could not judge
       are removed; goals open on the throughput alone
   * - flat timing and project checks
     - flat +24.77 ps setup and +9.48 ps hold; power, IR sum, scan, BIST,
       X-propagation, idle SRAM enables, views' read-back and pins pass
   * - crosstalk bound
     - hold passes at every level (slice +4.05, top +3.57, flat +3.11 ps
       at FF with no coupling); setup at SS with every coupling doubled
       misses by 23.72 ps in the slice on paths from its ports, by 0.95 ps
       at the top and by 2.85 ps flat, on ``m_axi_mem0_arready``

Open: the throughput goal, as in every release; the crosstalk bound's
setup at both levels and flat; global routing ending with edges over
capacity (slice 222, top 19); the port-buffer distances; and the release
run. The figures come from the working checkout after commit ff7a0b3.

Release 1.3
-----------

Release 1.3 is slice revision 2 (plan in ``doc/plan.rst``, Status registers
of slice revision 2; record ``runs/errata_1_3.rst``). ``BUSY`` reads at most
64, ``ENTRY_WAITS`` counts the cycles in which the slice has no entry to
give, whatever else holds the read request, and ``ID`` reads 0x484A0202
(interface specification, Entry waits). The RTL and bench changes are
``eco/rtl_1_3.patch`` and ``eco/tb_1_3.patch``, applied after release 1.1's.
The slice's ECO adds 22 cells to release 1.2's routed slice and moves or
removes none. The top's database is release 1.2's, extracted and merged
again with the new slice, and equals it byte for byte.

The same release also moves the router's own timing aim into ``tools/``
(``tools/hooks/``). Both tops were built again with the hook, and their
DEFs and netlists equal those of release 1.2 byte for byte.

Release 1.3 is commit 1a344f0. Later commits add records and documents,
and move the router's other own commands (its repair after routing, its
layer setting of long nets and its report of failing paths) into
``tools/`` hooks, after which release 1.2's top, built again, equals its DEF
and netlist byte for byte.

The release run began on a fresh clone of commit d90981b with ``build/``
empty, which built every level from the RTL (``make synth slice-final
engine-final eco-synth eco-slice eco-slice-views recovery-engine
errata-synth errata-slice errata-slice-views errata-engine
errata-engine-views``). The clone was then brought to 1a344f0, whose
changes touch no input of those builds, and ran ``make signoff
SIGNOFF_FLAGS=--release``, which found every build up to date and went on
to sign-off. Every final DEF of the clone equals the working checkout's
byte for byte. Record ``runs/release_1_3.rst``, excerpts
``runs/release_1_3_make_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Step (UTC)
     - Result
   * - 16:16 to 17:11, builds at d90981b
     - synthesis, slice of release 1.0, top of release 1.1, slice ECO of
       release 1.1 and its views, top of release 1.2, slice ECO of release
       1.3 and the views of both levels
   * - 17:27 to 17:49, ``hjp_slice_errata --release``
     - SIGNOFF PASS, 31 checks (lock not applicable in the clone, which
       stands outside the folder of the locked limits), record 28 of 28
   * - 17:49 to 19:39, ``hjp_engine_errata --release``
     - SIGNOFF FAIL on the items in ``signoff/pending`` alone: the
       throughput goal, and the frozen check with its four figure goals
       (``tool:``); 30 checks passed, 15 of 15 faults with the release
       faults, record 29 of 29
   * - 19:39 to 20:07, ``make checks-errata``
     - 13 checks with 151 items passed and none failed: SLVT share, clock
       gating, power (top 27.370 mW, idle cells 6.5%, one slice 29.7%),
       sum of the static drops (2.255%), flat timing (+34.45 ps setup,
       +9.37 ps hold), scan flush of slice and engine, X-propagation,
       memory BIST, views read-back, idle macro enables, the top's DEF and
       netlist against release 1.2's, repeaters and placed cells

``make signoff`` ended at 20:07 with exit status 2, from the top's
sign-off FAIL on its pending items; no other step failed.

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - slice ``ID``; ``BUSY`` at most
     - 0x484A0102; 65
     - 0x484A0202; 64
   * - slice placed cells; all levels
     - 22,425; 123,413
     - 22,447; 123,501
   * - slice setup at SS, hold at FF (sign-off)
     - +12.968 ps, +7.862 ps
     - +13.235 ps, +7.863 ps
   * - engine setup at SS, hold at FF (sign-off)
     - +35.863 ps, +9.323 ps
     - +35.863 ps, +9.323 ps
   * - flat timing, setup at SS, hold at FF
     - +34.45 ps, +9.37 ps
     - +34.45 ps, +9.37 ps
   * - static drop, slice; engine; sum at full load
     - 0.31443%; 1.94071%; 2.255%
     - 0.31443%; 1.94086%; 2.255%
   * - power at full load, idle cells, one slice (typical, estimate)
     - 115.5 mW, 6.5%, 29.7%
     - 115.5 mW, 6.5%, 29.7%
   * - mutants, slice and engine (all, control)
     - 93.3% and 100%, 100% and 95%
     - 93.3% and 100%, 100% and 95%

Closed in release 1.3: both errata, with the specification changed first
and runs that fail on release 1.2 and pass on release 1.3; the ECO's
bounds (22 cells added against 25, none moved or removed, 110 nets
rerouted against 115); every margin of release 1.2.

Open in release 1.3:

- The throughput goal, as in every release (1.954 against 2.0).
- The frozen check of the top and its figure goals stay ``tool:`` rows, as
  in release 1.1's engine ECO; ``make errata-engine-same`` stands in.
- Both registers are known at the pins only between two ends where reads
  wait in the port (interface, Entry waits): up to 13 counts from the ring
  read alone, 33 in the bench's runs with ``arready`` low, about 200 with
  replays on both slices of a port.
- The crosstalk bound fails inside the slices (setup -46.87 ps) and on the
  top's input ports (hold -9.84 ps), listed with its fixes for the next
  layouts of each level (``runs/crosstalk_1_3.rst``).

Release 1.2
-----------

Release 1.2 is a new layout of the top on the slice of release 1.1, from
the same RTL and synthesis (plan in ``doc/plan.rst``, Area and power
recovery at the top; cause in ``runs/engine_repeaters_1_2.rst``; runs in
``runs/engine_recovery_1_2.rst``). The outline, pins, pin order, slice
positions and channels are those of release 1.1, which the frozen check of
``signoff/hjp_engine_recovery.toml`` holds against release 1.1's DEF. What
changed, all in ``flow/hjp_engine/settings_1_2.mk`` and its hooks:

- Every step aims at sign-off's timing, by tables with no crosstalk term,
  so no repair buffers against crosstalk. That rule had put in most of
  release 1.1's repeaters, through the placer's repairs at a placement that
  was still spread.
- The placer keeps none of its repairs, and signal wires are priced at M4
  and M5 until global routing.
- Setup is repaired by sizing and restructuring first, then in full to 30
  ps in hand.
- Input ports get a buffer each, for the hold that their gated registers
  need, and outputs that logic drives get one after global routing. Hold
  repair may use the delay cells HB3 and HB4.
- After routing, setup and hold are repaired once more on extracted wires,
  and ring inputs that read under 14 ps of hold get a delay cell.

.. list-table:: Release 1.1 against release 1.2 (release runs of each)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - top's placed cells
     - 39,085
     - 33,713
   * - top's repeaters (every buffer the flow inserts), hold buffers
     - 14,983, 1,001
     - 9,241, 1,387
   * - top's cell area
     - 5,354.6 um2
     - 5,190.2 um2
   * - top's standard-cell power at full load (typical, estimate)
     - 28.249 mW
     - 27.370 mW
   * - engine setup at SS, hold at FF, sign-off (ps)
     - +33.2, +6.9
     - +35.9, +9.3
   * - flat timing, setup at SS, hold at FF (ps)
     - +31.66, +7.30
     - +34.45, +9.37
   * - engine's static drop, sum of the levels at full load
     - 1.943%, 2.257%
     - 1.941%, 2.255%
   * - power at full load, idle cells, one slice (typical, estimate)
     - 116.2 mW, 7.1%, 29.9%
     - 115.5 mW, 6.5%, 29.7%

Release 1.2 is commit e706588. Its run began on a fresh clone of commit
9feaa80 with ``build/`` empty: ``make signoff SIGNOFF_FLAGS=--release``,
which builds release 1.2 from the RTL and runs sign-off with the release
bars on its two configurations and then ``make checks-recovery``. The run
was stopped twice after its builds and before its first sign-off, while
the working checkout found a flat-timing hold miss at the ring inputs and
then an output without a buffer, and started again in the same clone after
each fix was pulled (commits 1f42899 and e706588). Each stage runs again
only when the content of its inputs changes, so the restarts rebuilt the
top from the stage that each fix touched. The clone's top DEF equals the
working checkout's byte for byte. Record ``runs/release_1_2.rst``, excerpts
``runs/release_1_2_make_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Step (UTC)
     - Result
   * - 06:06 to 06:40, builds at 9feaa80
     - synthesis, slice of release 1.0, top of release 1.1, slice ECO and
       views, top of release 1.2 and views; stopped before sign-off
   * - 06:44 to 07:00, builds again at 1f42899
     - the top of release 1.1 from its global route (its hooks changed,
       with no effect on it), the top of release 1.2 from its floorplan
       (the ring inputs' delay cells); stopped before sign-off
   * - 08:48 to 09:03, builds again at e706588
     - the same two steps again: release 1.1's top from its global route,
       release 1.2's from its global route (output-port buffers)
   * - 09:03 to 09:18, ``hjp_slice_eco --release``
     - SIGNOFF PASS, 32 checks (lock, frozen and record included)
   * - 09:18 to 10:31, ``hjp_engine_recovery --release``
     - SIGNOFF FAIL on the throughput goal alone, which stands in
       ``signoff/pending``; 32 checks passed, the frozen check against
       release 1.1's DEF (pins, pin order, outline), 15 of 15 faults with
       the release faults, record 29 of 29
   * - 10:31 to 10:55, ``make checks-recovery``
     - 12 checks, 150 items passed and none failed by 10:55: SLVT share,
       clock gating, power (top 27.370 mW below 28.249), sum of the
       static drops, flat timing (+34.45 ps setup, +9.37 ps hold), scan
       flush of slice and engine, X-propagation, memory BIST, views
       read-back, idle macro enables, repeaters and placed cells

``make signoff`` ended at 10:55 with exit status 2, from the engine's
sign-off FAIL on the pending goal; no other step failed.

Closed in release 1.2: every target of the release but the
throughput goal of every release: the top's repeaters (9,241 against at
most 9,600) and placed cells (33,713 against 34,000), its standard-cell
power below release 1.1's, engine setup +35.9 ps and hold +9.3 ps, flat
timing +34.45 ps and +9.37 ps, the engine's drop 1.941% against 1.943%.

Open in release 1.2:

- The throughput goal, as in releases 1.0 and 1.1 (1.954 against 2.0).
- The frozen check of release 1.1's engine ECO stays a ``tool:`` row: run
  again with sign-off 1.6d, it still refuses a start equal to the final
  layout.
- The weaknesses listed in the README (Known weaknesses) and in the
  integration notes.

Release 1.1
-----------

Release 1.1 is the ECO of the entry-wait counter (record
``runs/eco_1_1.rst``, plan in ``doc/plan.rst``, Entry-wait counter). What
changed:

- ``ENTRY_WAITS`` at 0x0F of each slice node, and the slice's ``ID`` reads
  0x484A0102 (revision 1). The RTL patch is ``eco/rtl.patch`` and the bench
  patch ``eco/tb.patch``, with three runs of its own (``entry_waits``,
  ``entry_idle``, ``entry_resets``).
- The slice: 204 cells synthesized alone from ``eco/entry_waits.sv``, placed
  in free sites beside the registers they tap with every cell of release 1.0
  locked, plus a clock buffer, a tap buffer and two hold buffers, 208 in all
  against a bound of 235. 256 nets were routed again.
- The engine: its database of release 1.0, extracted and timed again with
  the new slice views and merged again with the new slice GDS.
- Views in every mode: the slice's and the engine's Liberty in shift mode,
  read back with the scan ports; MBIST shares the functional views.
- Flat timing names every driver without parasitics by class and fails on
  one that carries timing.

Release 1.1 is commit b0d2b92. A fresh clone with ``build/`` empty ran
``make signoff`` once (release 1.0 and the ECO of both levels, four
sign-offs and every project check of both releases, 3 hours, exit 0) and
``--release`` on each ECO configuration (record ``runs/release_1_1.rst``,
excerpts ``runs/release_1_1_make_signoff.txt`` and
``runs/release_1_1_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
   * - ``hjp_slice`` (1.0)
     - SIGNOFF PASS, 30 checks
     - not run again (1.0: PASS)
   * - ``hjp_engine`` (1.0)
     - SIGNOFF OPEN, 30 passed, goal open
     - not run again (1.0: FAIL on the goal alone)
   * - ``hjp_slice_eco``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``hjp_engine_eco``
     - SIGNOFF OPEN, 30 passed; open the goal and the frozen check (tool)
     - SIGNOFF FAIL on the items in ``signoff/pending`` alone (the throughput goal, the frozen check and its four goals); 30 checks passed, 13 of 13 faults caught with the release fault of the power check, record 28 of 28

The lock check was N/A in the clone, which stood outside the folder of the
locked limits; ``signoff lock`` in the project's checkout of the same commit
passes.

.. list-table:: Release 1.0 against 1.1 (release builds)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - placed cells, slice and all levels
     - 22,217 and 127,953
     - 22,425 and 128,785
   * - slice setup at SS, hold at FF (ps)
     - +15.5, +7.9
     - +13.0, +7.9
   * - engine setup at SS, hold at FF (ps)
     - +33.2, +6.9
     - +33.2, +6.9
   * - flat timing, setup at SS, hold at FF (ps)
     - +31.66, +7.30
     - +31.66, +7.30
   * - power at full load (typical, estimate)
     - 116.0 mW
     - 116.2 mW
   * - idle cells, one slice, against full load
     - 7.1%, 29.9%
     - 7.1%, 29.9%
   * - static IR drop, sum of the levels at full load
     - 2.254%
     - 2.257% (engine 1.943%, slice 0.314%)
   * - scan flops, flops behind a clock gate
     - 25,151, 96.49%
     - 25,283, 96.51%

Open in release 1.1:

- The throughput goal, as in release 1.0 (1.954 against 2.0).
- The engine's frozen check and its four figure goals, which sign-off
  refuses because the ECO leaves the engine's database byte for byte as in
  release 1.0 (``tool:`` rows in ``signoff/pending``). ``make
  eco-engine-same`` stands in and passes.
- The weaknesses listed in the README (Known weaknesses) and in the
  integration notes.

Release 1.0
-----------

Release 1.0 is commit 5bb844c. Its figures come from one run on a fresh
checkout of that commit with ``build/`` empty: ``make signoff`` once, then
``signoff run --release`` on each level. Later commits change documents
only. The excerpts are in ``runs/release_make_signoff.txt``,
``runs/release_hjp_slice.txt`` and ``runs/release_hjp_engine.txt``, and the
record is ``runs/release_1_0.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Verdict
   * - ``make signoff`` (both levels from RTL, both sign-offs, every
       project check)
     - 47 min
     - slice SIGNOFF PASS (31 checks), engine SIGNOFF OPEN (31 checks
       passed, the goal open), every project check passed
   * - ``signoff run signoff/hjp_slice.toml --release``
     - 9 min
     - SIGNOFF PASS (31 checks)
   * - ``signoff run signoff/hjp_engine.toml --release``
     - 51 min
     - SIGNOFF FAIL on the throughput goal alone (31 checks passed, every
       fault caught, the release fault of the power check included)

Closed: the slice, at every target of its own. The engine passes every
check of its sign-off but the throughput goal, and every project check.

Open: the throughput goal, 2.0 probes a cycle at 128 cycles of memory
latency. It is limited by the 64-entry scoreboard, which the requirements
fix: 4 x 64 / 129 = 1.984 is the most that any design can reach, and this
design's 131-cycle hold sustains 1.954. The bench run ``+test=workload``
reads 1.959 over its 1,024-cycle window, which starts in a fixed phase of
the entries' reuse. At the release bars an open item fails, so the engine's
release run ends SIGNOFF FAIL on that goal alone.

Every view is rebuilt from the repository alone: ``make handoff`` builds
both levels from the RTL and writes all views of both into
``build/handoff/``, and ``make views`` copies the committed ones into
``views/``.

RTL freeze
----------

The RTL was frozen at commit f39d990. The outlines at the freeze are given
in ``doc/plan.rst`` (RTL freeze): the slice is 162.00 by 56.16 um (9,097.9
um2) and the engine 330.48 by 213.57 um (70,580 um2). Two RTL changes have
been made since, each with its reason:

- The TAP captures each BIST fail bit only with its done bit, because a
  slice's controller raises fail before done (commit 6349d68).
- The memory port's request buffer passes a read through when it is empty,
  which cut a cycle from every entry's hold (engine run 11).
