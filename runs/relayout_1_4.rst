Release 1.4: both levels laid out again (first session)
=======================================================

Release 1.4 lays out the slice and the top again from release 1.3's RTL
(the patched copy) so that the crosstalk bound holds (plan, Layouts of
release 1.4). This record covers the runs of the first session: eight
slices and ten tops, each from the floorplan in a folder of its own, at
four threads. The slice of run 7 is the release candidate and has passed
sign-off. No top has met the bound yet, and none is under the top's cell
bounds, so the top of release 1.4 is open.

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

Not done
--------

- No top of release 1.4 has been extracted by sign-off or signed off, and
  no flat timing or flat bound of the new levels exists.
- The slice's port paths under the bound (-10.17 ps) and its global
  routing (191 edges) miss their targets.
- The views of the top, the hand-off and the release run wait for a top.
