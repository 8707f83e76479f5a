Closure record
==============

The first whole sign-off of the engine read engine run r6 on slice run 7
(engine sign-off run 1). The slice first passed its whole sign-off on slice
run 8. Every violation that a sign-off run or a project check reported from
then on is listed here by class, with its cause, its fix and the run that
closed it. The records named hold the report lines.

Violations by class
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 18

   * - Class
     - Violation and cause
     - Fix
     - Closed in
   * - setup
     - Slice input paths from ``probe_valid`` and ``ar_ready`` into the
       probe queue and the issue stage, with 400 ps inside the slice, met by
       0.1 ps and missed by 3.9 ps in the flow after the core was sized for
       56% and after the chains were stitched by clock gate. They lost up
       to 10 ps between the global-route estimate and extraction.
     - The floorplan's growth allowance measured on the layout, and every
       setup repair of the slice aimed 10 ps past the clock.
     - slice runs 11 and 14 (``slice_route_11.rst``, ``slice_route_14.rst``)
   * - setup
     - Flat timing: func-mode paths from ``scan_in`` into the slices' scan
       muxes, worst -62.7 ps, because the setup cut sat at the slices' pins,
       which holds with their views only.
     - The cut starts at the ports.
     - engine run 8 (``engine_route_8.rst``)
   * - hold
     - Hold buffers on most scan links (3,389 in the top, 1,454 a slice),
       from chains stitched by place across clock gates and the functional
       hold margin applied to scan inputs.
     - Chains stitched by clock gate, scan inputs repaired to 6 ps.
     - slice run 14 and engine run 11 (``slice_route_14.rst``,
       ``engine_route_11.rst``)
   * - electrical
     - Clock-pin slew of 0.482 ns against 0.32 ns at the four filter
       macros, each driven by its wrapper's ICGx1 alone.
     - The tree hook swaps these gates for ICGx4.
     - engine run 9 (``engine_signoff_4.rst``)
   * - DRC and routing
     - Global routes of the engine overflowed (75 to 6,434 edges) and a
       detailed route lost pin access, from the filter block, narrow strips
       beside the slices and repair at global route buffering against
       crosstalk.
     - Routing blockages over the slices ending short of their pin bands,
       the filter macros at the spine's east end, repair at global route
       limited to setup and hold.
     - engine run r6 (``engine_e14_route.rst``)
   * - LVS
     - Four shorts, one per slice, joining the top's nets on each slice's
       tied ``ar_addr`` bits through one shared tie cell.
     - Every constant output of the slice has a tie cell of its own.
     - slice run 8 (``engine_signoff_1.rst``)
   * - equivalence
     - The filter macros' clock pins hung on the clock root, ungated,
       because the tree hook took them off their wrappers' gates.
     - The hook takes the gates' clock inputs off instead and balances the
       macros through them.
     - engine run 8 (``engine_route_8.rst``)
   * - netlist read
     - Every check that reads the engine's final netlist stopped on a cell
       named as its net (``clk_core_root``).
     - The tree hooks' buffers carry names of their own.
     - engine run 7 (``engine_signoff_1.rst``)
   * - crossings
     - The slices' raw reset pins, their BIST status pins, the tied address
       bits and, after the setup cut at the ports, the scan inputs were
       reported without a scheme.
     - Each has an entry with its reason in the engine's sign-off
       configuration.
     - engine runs 8 and 9 (``engine_route_8.rst``, ``engine_signoff_4.rst``)
   * - crossings
     - With the request buffer's pass-through, the slices' tied address
       bits also reached the AR pin registers (``u_mem_portN.araddr_q``)
       without a scheme.
     - The static entry for the tied bits names those registers too.
     - engine run 13 (``engine_route_13.rst``)
   * - hold
     - Flat timing read -2.85 ps of slow-corner hold from
       ``m_axi_mem1_rdata`` into ``u_mem_port1.r_data_q``, because it counted
       the port budgets from the mean over every register of the flat
       design, the slices' included, 89 ps before the port registers.
     - Flat timing counts them from the engine's own reference register, as
       the engine's sign-off and views do (+14.92 ps).
     - engine run 13 (``engine_route_13.rst``)
   * - IR
     - The slice read 0.42% against 0.4% and the engine 2.40% against 2.0%
       once the workload held full rate for longer. Sign-off had taken power
       over the whole run, about 72% of full load.
     - Power over the steady window; the slice's M5 straps every 2.16 um
       and every 1.08 um over the regfiles; each bump fed over its pad.
     - slice run 16 (``slice_route_16.rst``)
   * - IR
     - The engine read 2.57% against 2.0% at full load (161.5 mW). Four of
       the 14 bumps of each net fed the grid through one M9 strap, because
       the 8 um strap pitch did not divide the 50 um bump pitch.
     - M9 every 6.25 um, placed so that every pad covers two straps of its
       net; M8 and M9 straps 2.0 um wide.
     - engine run 13 (``engine_route_13.rst``)
   * - test
     - Mutants 83.3% against 85%; surviving mutants that broke the idle
       SRAM enables, the ring latency and the BIST status reset unseen.
     - New bench tests (idle enables, ring latency, reset before capture,
       clock gates open in test mode) and written arguments for the rest.
     - ``design_review.rst``, mutant rows
   * - test
     - The TAP captured a slice's BIST fail bit before its done bit.
     - The TAP captures each fail bit with its done bit.
     - engine run 10 (``engine_route_10.rst``)
   * - throughput
     - 1.939 probes a cycle, an entry held 132 cycles.
     - The memory port's request buffer passes a read through when empty.
     - engine run 11; the goal stays open at 1.959 (1,024-cycle window) against 2.0

Final figures
-------------

Slice run 16 and engine run 13, as the release run of commit 5bb844c gave
them (``release_1_0.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 16
     - Engine run 13
   * - verdict at the release bars
     - SIGNOFF PASS, 31 checks
     - SIGNOFF FAIL on the throughput goal alone, 31 checks passed
   * - setup at SS, hold at FF (ps)
     - +15.5, +7.9
     - +33.2, +6.9
   * - flat timing, setup at SS, hold at FF (ps)
     -
     - +31.66, +7.30
   * - static IR drop at full load
     - 0.314% (26.7 mW)
     - 1.939% (161.4 mW), sum of both 2.254% against 2.4%
   * - placed cells
     - 22,217
     - 39,085 at the top, 127,953 with the slices
   * - DRC, LVS
     - pass
     - pass
   * - mutants, all and control
     - 93.3%, 100%
     - 100%, 95%
   * - probes a cycle at 128 cycles of latency
     -
     - 1.959 (1,024-cycle window) against 2.0, open
