Engine runs 7 to 9: the top's chains, gated filter clocks, flat timing
=====================================================================

Run 7 was the first engine run with the slices of slice run 11 and with
the top's own scan chains. The flow swaps every top flop for its scan twin
after the floorplan, except the 77 flops on ``tck``, so that the TAP stays
off the chains, and stitches the other 5,867 after a first placement::

    [INFO FLW-0921] Swapped 5867 flops for scan flops, left 77 on tck as they are.
    [INFO FLW-0925] Stitched 5867 scan flops into 4 chains with 1 lockup latches.

Run 7 routed with 0 overflow and 0 router violations, setup +22.3 ps and
hold +7.1 ps in the flow's report. Its sign-off (run 2, stopped once drc
and mutants were the only checks left, so not recorded) and our own checks
found four faults.

- Equivalence and rtl: the four filter macros' clock pins differed from the
  synthesized netlist. The tree hook took each macro's clock pin off its
  wrapper's clock gate and hung it on the root, so the macros ran ungated.
  The hook now takes the gates' clock inputs off instead and balances the
  macros through them (run 8: 12 clock pins off the tree, the filter macros
  8.9 ps ahead of the registers after one balance buffer).
- Crossings: the search stopped at the slices' raw reset pins, did not match
  the slices' BIST status pins under the names listed, and found the six
  tied address bits of each slice without a clock, since the slice's timing
  view has no arc on a constant output. Each is now an entry with its reason
  in the engine's sign-off configuration.
- Structure: the engine's ``m_axi_memN_araddr[5:0]`` are no longer seen as
  constant, since they come from registers fed by the slices' pins, so their
  entry and the pending row of the tied scan outputs went.
- Flat timing (``make check-flat-timing``) failed on five func-mode paths
  from ``scan_in`` into slice scan muxes, worst -62.7 ps. The engine's
  constraints cut setup to the slices' ``scan_in`` pins, which holds with
  the slices' views only. The cut now starts at the ports.

Run 8 carries both layout fixes. The flow's clock-tree report still lists
setup misses from ``test_mode`` and ``scan_en`` into the slices and the
filter clock gates, worst -32.8 ps, in the flow's own mode where both are
left free with a functional 400 ps budget. Repair cleared them by the
routed report, and every sign-off mode holds both constant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
     - Run 9
   * - Setup, flow, after routing
     - +22.3 ps
     - +11.7 ps
     - +7.2 ps
   * - Hold, flow, after routing
     - +7.1 ps
     - +8.4 ps
     - +11.5 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Flat timing, setup at slow
     - -62.7 ps
     - +15.5 ps
     - +24.3 ps
   * - Flat timing, hold at fast
     - +6.9 ps
     - +2.0 ps
     - +6.6 ps
   * - Scan check, 16 chains
     - 33 passed
     - not run
     - 33 passed

Run 9 gives each filter clock gate the drive of an ICGx4, after sign-off
run 3 found 0.48 ns of slew on the gated macro clocks (record
``runs/engine_signoff_4.rst``), and cuts setup from ``scan_en`` and
``test_mode`` in the flow's own mode. Its tree report's worst path was then
a real one, ``m_axi_mem0_arready`` into the port's request buffer at
-4.8 ps, which repair cleared by the routed report.

Flat timing of run 8 has its least hold margin on the ring input
(``ring_in_data[22]`` into ``u_regs.ring_delay_packet``, +2.0 ps at the
fast corner), a path of the top alone. The die of all three runs is 330.48
by 213.57 um.
