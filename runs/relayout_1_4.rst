Release 1.4: both levels laid out again
=======================================

Release 1.4 lays out the slice and the top again from release 1.3's RTL
(the patched copy) so that the crosstalk bound holds (plan, Layouts of
release 1.4). This record covers eight slices and twenty-three tops, each
from the floorplan in a folder of its own, at four threads. The slice of
run 7 and the top of run v16 are the layouts of release 1.4.

Figures named "flow" come from the layout flow's own reports, those named
"sign-off" from ``signoff run signoff/hjp_slice_relayout.toml``, and the
bound figures of the final slice from ``make crosstalk-slice`` with the
release 1.4 settings of ``flow/relayout.mk`` on sign-off's extraction
(``build/crosstalk/release_1_4/slice``). Edges over capacity are the
entries of the router's congestion report after the global route's repair.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Bound after routing (setup, hold, ps)
     - Result
   * - 1
     - clock nets at twice the spacing on M1 to M7
     - 40.9% of tracks, 415 edges over, setup -8.7 ps
     - -9.9, n/a, router's extraction
     - rule too costly on the pin layers
   * - 2
     - the rule on M4 to M6 only
     - 37.5%, 191 edges over, +3.5 ps
     - not routed
     - kept (release 1.0's slice: 35.9%, 212 edges)
   * - 3
     - repair against the bound after routing, margins 5 and 3 ps
     - as run 2
     - flow +3.8, +3.5; sign-off's extraction -6.87 (29 endpoints), +1.46
     - the two extractions disagree
   * - 4
     - margins 15 and 6 ps
     - as run 2
     - flow +2.1 to +2.6 in every round
     - the repair stops on its area weight (RSZ-9933)
   * - 5
     - every repair before routing aims 20 ps past the clock
     - 470 edges over
     - flow +5.6
     - dropped: congestion more than doubled
   * - 6
     - bound rounds read the open extractor, margins 5 and 4 ps, area
       weight 40
     - as run 2
     - -8.3, -6.1 in round 1; -2.5, +4.1 after it
     - setup repair finds no step that pays
   * - 7
     - every repair step allowed, changed nets found by their pins
     - as run 2
     - -8.3, -6.1 in round 1; -2.6, +4.1 after it; sign-off's extraction
       -10.17 (56 endpoints), +3.61
     - release candidate
   * - 8
     - area weight 100
     - as run 2
     - -3.0, +4.1
     - no gain over run 7

The first three runs used the router's own extraction in the bound rounds.
On one layout it put 28% of the wire load in coupling (10.9 of 38.5 pF),
and the open extractor that sign-off runs put 53% (18.9 of 35.4 pF), with
the same rules file. Neither the coupling threshold nor the neighbour reach
of the router's extractor changed its figure. From run 6 on, each bound
round writes the routed design as a DEF, extracts it with the open
extractor (``flow/common/extract_open.tcl``) and reads that.

Run 7 still reads -2.6 ps in the flow and -10.17 ps on sign-off's
extraction of the finished layout. The flow extracts before fill and with
the LEF's via resistances, and sign-off after fill with its own, and we
have not traced which of the two makes the 7.6 ps.

Sign-off of run 7 (``signoff run signoff/hjp_slice_relayout.toml``, 22:46
to 23:18) passed 30 checks and failed ``rebuilt``, because the committed
views did not exist when it started, and ``record``. Run again with
``--record`` at commit f832640 (23:44 to 00:26, six cores beside other
runs), it read SIGNOFF PASS with 31 checks passed and the same figures,
which ``runs/signoff.csv`` holds::

  SIGNOFF PASS hjp_slice_relayout: 31 passed; not applicable: antenna, levels, record

.. list-table:: Slice, release 1.3 and release 1.4 (run 7)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup at SS, factor 1 (sign-off)
     - +13.235 ps
     - +14.644 ps
   * - hold at FF, factor 1 (sign-off)
     - +7.863 ps
     - +8.044 ps
   * - setup at SS, factor 2, func and MBIST
     - -46.87 ps, 92 endpoints
     - -10.17 ps, 56 endpoints, all from ports
   * - the same, internal paths only
     - -46.87 ps
     - +4.30 ps (``u_probe_queue.write_ptr[0]`` to ``g_item[0].value[52]``)
   * - setup at SS, factor 2, shift
     - +877.47 ps
     - +747.77 ps
   * - hold at FF, factor 0, every mode
     - -2.82 ps on two scan links
     - +3.61 ps, scan links included
   * - static drop (sign-off)
     - 0.31443%
     - 0.31457%
   * - placed cells
     - 22,447
     - 23,213 (821 hold buffers against 343)
   * - edges over capacity after global routing
     - 212 (release 1.0)
     - 191

The endpoints that still miss setup under the bound all start at the
slice's ports (45 of the 56 worst at ``ar_ready``, 7 at ``r_data``, 3 at
``probe_valid``, 1 at ``r_valid``). The worst is ``ar_ready`` to
``u_bucket_ram.u_macro/raddr_in[1]``: the input's 600 ps budget, six cells
to the register file's read address and a 15 fF wire to its pin. In run 8
the register file is clocked 72 ps before the budget's reference register,
and its read address has 30 to 39 ps of hold at factor 0, so a later read
clock is the next thing to try. Flat timing of release 1.3 passed these
endpoints by at least 3.9 ps under the bound, so the slice's budget is the
stricter view.

Top
---

Runs 1 to 3 read the slice views of slice run 3, the rest those of slice
run 5. Setup and hold are the flow's after routing, at factor 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - merge output region made after the floorplan
     - stopped: the pins are placed only with the grid
   * - 2
     - region after the grid, port buffers in the spine's first row
     - output registers 16.8 um from their pins (median), R data buffers
       59.8 um; the result pins' buffers pushed 11 um away by the region
   * - 3
     - as 2
     - global route stopped on 32 edges over capacity at x 127 to 153 um
       under ``u_slice0``, where the first rows hold the port buffers and
       the buses into the slice's pins
   * - 4, 5
     - skid region
     - the first counted the filter macros as slices (placement stopped);
       the second spanned the spine and pushed port buffers up to 87 um
       from their pins
   * - 6
     - port buffers 10 um from the slice, skid region x 95 to 135 um and 20
       um clear of the slices
     - factor 1 -2.7, +9.0 ps; bound -33.9, +7.5 ps; 6 edges over; 38,398
       placed, 13,973 repeaters; after routing the R data pins' first
       cells 60.0 to 65.1 um from their pins (the repairs had replaced the
       port buffers with their own in the first row) and the merge's
       output registers 18.6 um at the median and 27.2 um at most
   * - v1
     - run 6 without the clock rule
     - -13.3, +9.6 ps; bound -56.3, +6.1 ps; 37,946 placed
   * - v2
     - run 6 with both regions empty
     - +9.1, +8.4 ps; bound -19.8, +6.1 ps; 36,552 placed, 10,135
       repeaters, 3,296 hold buffers; 3 edges over
   * - v3
     - output region only
     - global route stopped on 21 edges over capacity
   * - v4
     - no regions, R data and other M7 port wires at twice the spacing
     - +2.4, +11.3 ps; bound -22.1, +6.1 ps; 40,286 placed; 3 edges over
   * - v5
     - output region and the port spacing, 40 edges allowed
     - -4.1, +10.8 ps; bound -28.4, +4.8 ps; 43,761 placed; 2 edges over
   * - v6
     - release 1.2's ports (inputs buffered at placement, outputs after
       global routing, no placement of the buffers), no regions, no port
       spacing; the clock rule and the bound repair kept; slice views of
       slice run 7
     - +27.6, +9.7 ps; bound -34.6, -10.2 ps in round 1 (filter write
       data), then +0.4 ps and -5.2 ps on one endpoint
       (``u_mem_port0.r_data_q[217]``), which the hold repair could not
       mend; 34,601 placed, 9,178 repeaters, 2,349 hold buffers; 4 edges
       over; R data first cells up to 95.0 um and the merge's output
       registers 122.2 um (median) from their pins, as in release 1.3
   * - v7
     - v6 with a hold margin of 3 ps in the bound rounds
     - +31.6, +9.7 ps; bound +4.0 ps and -5.3 ps on the same endpoint;
       34,514 placed (2,262 hold buffers); 4 edges over

What the runs show:

- The bound's hold at the top is met in every routed run after one repair
  round, at the price of hold buffers (up to 3,296 against release 1.3's
  1,387).
- Setup under the bound fails in every run on one class of paths:
  ``m_axi_mem0_arready`` into the request buffers and AR registers of
  ``u_mem_port0`` (-19.8 to -56.3 ps). The pin stands at x 88.8 um and its
  loads near x 160 um, with the 550 ps budget counted from the mean clock
  arrival. Release 1.3 kept +0.28 ps on the same class.
- The clock rule helps the top: without it the bound's setup was 22 ps
  worse (v1 against run 6).
- With the merge's registers in their regions, the mean clock arrival,
  from which the port budgets count, came 22 ps later (479 against 457 ps
  at the tree), and the request registers of ``u_mem_port0`` 82 ps before
  it. Every input path lost that much (run 6 against v2).
- Run v6, which keeps release 1.2's way with the ports and adds only the
  clock rule and the repair against the bound, comes nearest: setup under
  the bound +0.4 ps, one endpoint 5.2 ps short in hold, 601 cells over the
  bound. It gives up the port-buffer and merge distances. The next runs
  start from it. A hold margin of 3 ps in the bound rounds (v7) took 87
  hold buffers out and gave setup +4.0 ps, with the same endpoint left.
  Next are a delay cell on that endpoint, fewer cells elsewhere, and a way
  to keep the merge's registers in the west spine without moving the
  clock's mean arrival.
- Every top is over the bound of 34,000 placed cells and most are over
  9,600 repeaters. The port buffers at their pins, the output ports'
  buffers at placement and the hold buffers of the bound each add to
  release 1.3's 33,713.

Top, second session
-------------------

Every run below reads the slice views of slice run 7. Setup and hold at
factor 1 are the flow's after routing, before the bound rounds; the bound
figures are the flow's last reading on the open extractor's parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - v8
     - v7 with a buffer in front of each register input that the bound
       rounds leave short of hold (``flow/hjp_engine/bound_hold_cells.tcl``),
       a BUFx2 in RVT
     - the endpoint of v7 to +6.6 ps of hold, but its setup to -1.0 ps:
       the buffer took 33 ps at SS with the doubled coupling and added 6 ps
       to the AO32 before it
   * - v8b
     - the same buffer in LVT, chosen by timing five cells in place on
       v8's database (setup +7.0 and hold +4.7 ps on that endpoint)
     - +31.8, +8.5 ps; bound +4.0 and +3.1 ps; 34,515 placed, 9,179
       repeaters, 2,262 hold buffers; 4 edges over. Sign-off (stopped
       after its first twelve checks) failed ``electrical``: 26 pins over
       the 320 ps slew limit at SS, worst ``u_slice1/ar_id[4]`` at 409 ps
   * - v9
     - v8 with the hold margin of the repairs before routing at 10 ps in
       place of 15
     - 34,383 placed (132 fewer); bound setup +1.9 ps, and -6.7 ps after
       two RVT hold buffers
   * - v10
     - v8b with the merge's output stage in a region 30 um wide beside the
       result pins, the skid registers free
     - +32.7, +8.2 ps; bound +2.9 and +3.0 ps; 36,063 placed, 11,181
       repeaters, 1,853 hold buffers; 1 edge over. The skid registers
       followed the output stage to x 1 to 35 um, and the slices' result
       buses took 1,724 repeaters against 586. 36 result pins had their
       register over 44 um away (at most 48.2 um)
   * - v11
     - region 22 um wide, and the skid registers in a region at x 95 to
       135 um
     - stopped: 29 gcell edges over capacity after global routing, all but
       four at the skid region's west edge (x 95 um, y 96 to 134 um), which
       every bus from the skid registers to the output stage crosses
   * - v12
     - as v11 with the output region 12 um wide, as the plan has it
     - stopped: 102 edges over capacity
   * - v13
     - v10 with the output region 12 um wide
     - +31.8, +8.5 ps; bound +11.0 and +1.6 ps; 34,816 placed, 10,115
       repeaters, 1,647 hold buffers; 8 edges over; result registers 18.4
       um from their pins at the median and 31.0 um at most
   * - v14
     - v13 with a buffer beside each slice output pin whose edge at SS
       exceeds 280 ps on the open extractor's parasitics
       (``flow/hjp_engine/slice_pin_slew.tcl``); 13 ``ar_id`` pins
     - bound +10.98 and +1.57 ps; 34,829 placed, 10,128 repeaters; 8
       edges over
   * - v15
     - v14 with a delay cell on every ring input under 20 ps of hold at
       factor 1 (14 before)
     - 20 ring inputs given a delay cell, but not ``ring_in_data[22]``;
       34,829 placed, 10,146 repeaters, 1,629 hold buffers; 8 edges over
   * - v16
     - v15 with a delay cell on every ring input
     - 44 ring inputs given a delay cell; bound +11.0 and +1.8 ps in the
       flow; 34,833 placed, 10,170 repeaters, 1,609 hold buffers; 8 edges
       over. The top of release 1.4

Sign-off of run v14 (``signoff run signoff/hjp_engine_relayout.toml``,
02:36 to 03:20, stopped in its mutants and faults when run v15 began)
passed every check that it reached, ``electrical`` with 19 of 19 items and ``frozen`` with pins,
pin order and outline equal to release 1.3's, and failed the goal of
34,000 placed cells (34,829). ``make relayout-crosstalk`` on its extraction
read the top alone at +31.01 ps of setup and +10.16 ps of hold at factor 1,
and under the bound +1.82 ps of setup and -1.04 ps of hold on one endpoint
in func and MBIST, ``ring_in_data[22]`` into
``u_regs.ring_delay_packet[0][22]``, where the flow's extraction had read
more than 5 ps. That input's register is clocked 32 ps after the budget's
reference register, and its wire loses 11 ps from factor 1 to 0. The ring
inputs' delay cells, which the flow gives every ring input under a hold
target at factor 1, came at 20 ps in place of 14 in run v15. Its sign-off
(03:48 to 04:13, stopped before ``drc`` when run v16 began) passed every
check that it reached, 24 of them. ``ring_in_data[22]`` got no delay
cell, so the flow read at least 20 ps there at factor 1, and the estimate
read the same -1.04 ps. The flow and sign-off count the ring
inputs' budgets from different registers of the clock's mean arrival, and
the registers behind the ring's clock gate are clocked up to 32 ps apart.
Run v16 gives every ring input its delay cell.

What these runs show:

- The slice of release 1.4 drives ``ar_id[3]`` to ``ar_id[5]`` from
  buffers up to 130 um inside it (release 1.3: 42 um), so its timing view
  gives slow edges at those pins under the top's load. The top's repairs
  before routing left those nets as they were, so the top buffers them
  after routing.
- The output stage beside the result pins pulls the merge's skid registers
  after it, and holding the skid registers in the spine closes global
  routing at the edge of their region. With the skid registers free the
  slices' result buses carry about 1,140 more repeaters and the output
  stage about 470 fewer. The input ports needed 615 fewer hold buffers and
  setup under the bound read +11.0 against +4.0 ps (v13 against v8b),
  with the views' reference arrivals of v8b and v14 within 2 ps; we
  have not traced where the hold buffers were saved. Run v14 keeps this
  stage and misses the repeater bound by 528 and the cell bound by 829.
- A smaller hold margin before routing saves few cells, because the
  bound's hold at factor 0 needs the buffers anyway (v9).

The slice's ports under the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice misses the bound only on paths from its ports, against the
budgets of its constraints. On the routed top of run v9, under the bound
(SS at factor 2, FF at factor 0), the top brings the slices' inputs to
their pins, counted from the top's mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Budget
     - Latest at SS
     - Earliest at FF
   * - ``ar_ready``
     - 600 ps
     - 385.6 ps (``u_slice1``)
     - 42.2 ps
   * - probe bus
     - 600 ps
     - 646.3 ps (``u_slice3/probe_row[122]``)
     - 38.0 ps
   * - R channel
     - 450 ps
     - 592.6 ps (``u_slice1/r_data[217]``)
     - 25.5 ps (``u_slice2/r_data[433]``)
   * - ``res_ready``
     - 600 ps
     - 500.2 ps
     - 52.0 ps

The budgets therefore hold for none of the classes in both directions.
``ar_ready`` arrives 214 ps inside its budget, where the slice's paths
fail, and some probe and R data bits arrive after theirs, where the
slice's paths from them are short; the earliest R data bit comes 4.5 ps
before the 30 ps that the slice's hold assumes. A single figure per bus
cannot hold both, so we did not change the budgets. Flat timing, which
times each slice under the top's own arrivals, is the judge of these
paths (below).

Sign-off and the bound of release 1.4
-------------------------------------

Sign-off of run v16 (``signoff run signoff/hjp_engine_relayout.toml
--record``, 04:36 to 05:18 at commit 075fb72) ended::

  SIGNOFF FAIL hjp_engine_relayout (not signed off): 30 passed; failed: faults; open: goals; not applicable: antenna, record

The routed top is in ``runs/relayout_engine_route.png`` (written by the
flow's picture step of ``make relayout-engine``), with the merge's output
stage at the west edge and the R data wires on M7 across the north slices.

Every check of the layout passed, ``frozen`` (pins, pin order and outline
of release 1.3), ``electrical``, ``slack`` (63 items), ``ir``, ``drc``
and ``lvs`` among them. The goals left open are the throughput and the
34,000 placed cells (34,833). ``faults`` could not judge three of its
faults, because their commands fail on the clean design: the repeater
count is over its bound, and the views' read-back finds
``m_axi_mem1_rready`` 426 ps worse in setup in the timing views than in
sign-off, because the repair at placement drives it from a buffer on
``m_axi_mem0_rready``'s port net, so the view also gives it an arc through
that port's wire, and four probe inputs 15 to 18 ps better in hold. Those stand in
``signoff/pending``.

.. list-table:: Top, release 1.3 and release 1.4 (run v16), sign-off
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup at SS, factor 1
     - +35.863 ps
     - +31.028 ps
   * - hold at FF, factor 1
     - +9.323 ps
     - +10.309 ps
   * - standard-cell power at full load (sign-off)
     - 27.370 mW (project check)
     - 26.843 mW, against the goal of 27.448 mW
   * - static drop at full load
     - 1.941%
     - 1.938%
   * - placed cells
     - 33,713
     - 34,833

The setup loss of 4.8 ps is on the worst path, ``m_axi_mem1_rvalid`` into
``u_mem_port1.r_data_q[131]``: the R data registers now carry the hold
buffers that the bound's hold at factor 0 needs (an HB2 of 54 ps on this
one), and the path from ``rvalid`` through the enable's fan-out tree ends
there.

``make relayout-crosstalk`` (04:39 to 05:38, beside the sign-off) read each level on sign-off's
extraction, and flat timing with both:

.. list-table:: Worst slack in ps, release 1.4, with the endpoints failing under the bound
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS, factor 1
     - Setup SS, factor 2
     - Scan links, hold FF, factor 0
     - Other hold FF, factor 1
     - Other hold FF, factor 0
   * - slice
     - func, mbist
     - +14.77
     - -10.17 (56, all from ports)
     - +3.61
     - +17.59
     - +4.22
   * - slice
     - shift
     - +797.46
     - +747.77
     - +3.61
     - +17.59
     - +4.22
   * - top
     - func, mbist
     - +31.42
     - +1.83
     - +6.76
     - +10.21
     - +0.69
   * - top
     - shift
     - +387.67
     - +385.94
     - +6.76
     - +10.21
     - +0.69
   * - flat
     - func, mbist
     - +31.39
     - +1.12
     - +7.90
     - +10.19
     - +1.82
   * - flat
     - shift
     - +649.21
     - +583.78
     - +7.90
     - +3.23
     - +1.28

Against release 1.3 (``runs/crosstalk_modes_1_3.rst``), where 19 of 27
classes failed, only the slice's setup in func and MBIST fails, on paths
from its ports against its budgets. Flat timing, which times the same
paths from the top's own registers, passes them.

Project checks of release 1.4
-----------------------------

The checks of ``make checks-relayout`` ran one by one on the final layouts
of slice run 7 and top run v16, after its sign-off, ending at 05:48:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT, clock gating
     - 0% SLVT at both levels; 96.51% of flops behind a clock gate
   * - power (typical corner, estimate)
     - top standard cells 27.627 mW at full load (limit 28.249 mW;
       release 1.3 27.370 mW); idle cells 6.2%; one slice 29.5%
   * - sum of the static drops
     - 2.253% at full load, 2.816% at 1.25 times (engine 1.938%, slice
       0.3146%)
   * - flat timing
     - +27.64 ps setup, +8.43 ps hold (release 1.3: +34.45 and +9.37 ps);
       setup on ``m_axi_mem1_rvalid`` into ``u_mem_port1.r_data_q[131]``,
       as in the top's sign-off, with 3.4 ps less from the die's reference
       arrival; hold on the slice's scan link ``ar_addr_q[13]`` to
       ``ar_addr_q[18]``, the slice's own worst
   * - scan flush, X-propagation, BIST and TAP, idle SRAM enables
     - pass at both levels (16 chains, 25,287 flops)
   * - crosstalk bound
     - 25 of 27 classes pass; the slice's setup in func and MBIST fails
   * - global routing
     - fails: slice 191 edges, top 8
   * - port distances
     - fails: 575 ports have their first cell beyond the port-buffer
       bounds; every result register within 44 um (31.0 um at most)
   * - views' read-back
     - fails: ``m_axi_mem1_rready`` setup 426 ps worse in the views than in
       sign-off, four probe inputs' hold up to 18 ps better
   * - repeaters and placed cells
     - fails: 10,170 repeaters and 34,833 placed cells

Layouts of the mended RTL
-------------------------

Release 1.4's RTL mends four faults of release 1.3 (``runs/faults_1_4.rst``),
in the top and in every slice, so both levels were laid out again from the
same settings at commit d044e9d and later. The first slice of the mended
RTL (slice run 8) read setup +9.876 ps and hold +5.639 ps in sign-off. The
tops on it are runs v17 and v18.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - v17
     - release 1.4's settings on the mended top and slice run 8, every
       output port given a buffer of its own (``ENGINE_OUTPUT_PORTS_APART``)
     - stopped: 14 gcell edges one track over capacity after global
       routing, 13 of them in a column at x 142 um, 3 to 26 um below
       ``u_slice0``'s pin edge
   * - v18
     - v17 with up to 16 edges let through
     - routed with no violation; 40,225 placed cells and 15,400 repeaters
       (v16: 34,833 and 10,170), 1,490 of them on ``res_payload``; bound
       -9.4 ps setup at factor 2
   * - slice 9
     - the buffers of the slice's outputs set to BUFx4 after the placement
       resize and kept from later repairs
     - the placement repair had sized 80 of them down to HB1xp67 delay
       cells (23 fF at most) against the slice's own 4 fF port load, which
       left the top's long wires to its repeaters; sign-off setup -9.747 ps
       on ``ar_ready`` into the request register's clock gate, clocked 129
       ps before the port budget's reference
   * - v19
     - v18 on slice 9
     - stopped: 21 edges over capacity, in the columns at x 123 to 143 um
       under ``u_slice0``'s R data pins (512 pins in x 137 to 158 um) and
       probe pins
   * - v20
     - v19 with up to 24 edges let through
     - 34,019 placed cells, 8,087 repeaters, 2,838 hold buffers; sign-off
       setup +9.63 ps and hold +9.916 ps, but a slew of 341 ps at SS at the
       far end of ``u_slice2/res_payload[56]``, 120 um of wire behind a
       pin that read 272 ps in the flow (its check looked at the pin alone)
   * - v21
     - v20 with the slice outputs' check on the worst edge of the whole net
       and a BUFx12f beside the pin
     - ``res_payload[56]`` (304 ps in the flow) buffered; not signed off,
       since slice 10 followed
   * - slice 10
     - slice 9 with the request register's gate clocked by a buffer of its
       own in front of its clock pin (``SLICE_LATE_GATES``), nearest the
       mean arrival
     - gate clocked at 250.3 ps from 217.4 ps (flops 285.5 ps); sign-off
       setup +3.9 ps on ``ar_ready`` into the bucket register file's read
       gate, hold +10.4 ps
   * - v22
     - v21 on slice 10
     - 40,077 placed cells, 15,618 repeaters: the setup repair on the
       global routes kept 7,711 buffers of one pass that worked to 30 ps in
       hand on 532 ends and gained 3 ps on the worst,
       ``m_axi_mem0_arready`` into the AR pin registers; v20 had taken the
       same kind of pass back (9,422 buffers)
   * - v23
     - v22 with that pass held to 2% of the instances
     - the cap did not hold within the pass (7,711 again); stopped
   * - v24
     - v22 with the repair on the global routes sizing only, the repair
       after routing buffering what is left
     - 33,100 placed cells, 7,986 repeaters, 5 edges over; sign-off setup
       +1.497 ps on ``m_axi_mem0_arready`` into ``u_mem_port0.arid_q[3]``,
       hold +10.157 ps, top cells 25.981 mW; flat timing -1.65 ps; bound
       -44.38 ps setup at factor 2 on 466 endpoints, +3.42 ps hold. The AR
       pin registers are clocked 61 ps before the port budget's reference,
       behind gates that hang on a short branch of the tree.
   * - v25
     - v24 with one RVT BUFx2 in front of each AR gate's clock pin
       (``ENGINE_LATE_GATES``), which moves those registers 27 ps later
     - 33,880 placed cells, 8,549 repeaters, 2,265 hold buffers, 19 edges
       over; flow bound +9.0 ps setup at factor 2 and +3.1 ps hold at
       factor 0 (v24: -28.3 and +3.1); signed off below

Global routing of the mended top ends over capacity where v16 ended with
eight edges: the slice's 512 R data pins stand in 21 um of its edge, and
the wires from both memory ports' R registers turn into them. Every edge is
one track over, and the detailed router settled them with no violation in
each run that went on. The project's check of global routing (zero edges)
fails on them.

Sign-off of the layouts of the mended RTL
-----------------------------------------

Slice run 10 and top run v25 are the layouts of release 1.4. Each was
signed off in the working checkout with ``--record``: the slice at 16:30 to
16:41 (its GDS written again by an unchanged rebuild, DEF equal byte for
byte), the top at 17:13 to 17:49 in the working checkout of commit ff7a0b3,
with the views and port figures of that layout::

  SIGNOFF PASS hjp_slice_relayout: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF FAIL hjp_engine_relayout (not signed off): 29 passed; failed: faults; open: goals; not applicable: frozen, antenna, record

The top's ``faults`` check passed all 13 of its planted faults. It failed
only on four rows of ``signoff/pending`` that named faults which could not
be judged on earlier layouts (the views' read-back and flat timing now pass
on the clean design); those rows are removed, and ``signoff run
signoff/hjp_engine_relayout.toml --only goals,faults`` ran the faults again
without them. The goals left open are the throughput alone.

.. list-table:: Sign-off, release 1.3 and release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - slice setup at SS, hold at FF
     - +13.235 ps, +7.863 ps
     - +3.919 ps, +10.396 ps
   * - top setup at SS, hold at FF
     - +35.863 ps, +9.323 ps
     - +27.953 ps, +7.893 ps
   * - top standard-cell power at full load (sign-off)
     - 27.370 mW (project check)
     - 26.315 mW, goal 27.448 mW
   * - static drop at full load
     - slice 0.314%, top 1.941%
     - slice 0.314%, top 1.934%
   * - placed cells of the top, repeaters
     - 33,713, 9,241
     - 33,880, 8,549
   * - mutants, slice and top
     - 93.3% and 100%, 100% and 95%
     - 93.3% and 100%, 100% and 95%

``make relayout-crosstalk`` (17:20 to 18:04) read both levels and
flat timing on sign-off's extractions:

.. list-table:: Worst slack in ps under the bound, func and MBIST (shift passes by over 400 ps in setup)
   :header-rows: 1

   * - Level
     - Setup SS, factor 1
     - Setup SS, factor 2
     - Hold FF, factor 1
     - Hold FF, factor 0
   * - slice
     - +3.76
     - -23.72 (136, all from ports)
     - +10.40
     - +4.05
   * - top
     - +27.95
     - -0.95 (4)
     - +10.82
     - +3.57
   * - flat
     - +25.06
     - -2.85 (23)
     - +8.66
     - +3.11

The top's and flat misses are the same paths, ``m_axi_mem0_arready`` into
the AR pin registers, which the flow's own extraction read at +9.0 ps. The
slice's 136 start at its ports, ``ar_ready`` into the read gate of the
bucket register file and the request register, against budgets that count
from the slice's own mean clock arrival. Top run v16 of the unmended RTL
had kept +1.83 ps at the top and +1.12 ps flat; the slice of the mended RTL
lost 13.6 ps against it on the same paths.

The project's checks (``make checks-relayout``, one by one, 17:12 to 17:44,
and the light ones after the sign-off) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT, clock gating
     - 0% SLVT; 96.50% of flops behind a clock gate (24,772 of 25,670)
   * - power (typical corner, estimate)
     - 115.6 mW at full load; top standard cells 27.074 mW (limit 28.249);
       idle cells 6.7%; one slice 29.8%
   * - flat timing
     - +24.77 ps setup, +9.48 ps hold
   * - scan flush, X-propagation, BIST and TAP, idle SRAM enables
     - pass (16 chains, 25,550 flops)
   * - views' read-back
     - pass in every mode and corner
   * - pins and outlines against release 1.3
     - pass at both levels
   * - sum of the static drops
     - 2.248% at full load, 2.810% at 1.25 times
   * - crosstalk bound
     - 21 of 27 classes pass; setup under the bound fails in func and
       MBIST at every level (six classes)
   * - global routing
     - fails: slice 222 edges, top 19
   * - port distances
     - fails: 548 ports beyond the port-buffer bounds; every result
       register within 30.1 um of its pin

Not done
--------

- The release run of release 1.4 from a fresh checkout has not been made.
- The crosstalk bound's setup at both levels and flat, both levels' global
  routing, and the port-buffer distances miss their targets and stand in
  ``signoff/pending``.
- Holding the slice's bucket read gate like its request gate, or moving the
  answer window of the ring nodes to a counter (Design review, RTL of
  release 1.4), is left for a later layout.
- No flat extraction of release 1.4's merged layout was made.
