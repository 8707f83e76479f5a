Flat extraction of release 1.3
==============================

Sign-off extracts the slice and the top each on its own, so the top's wiring
above the slices is in neither SPEF. Over the slices the top runs its M7
power stripes (544 nm wide, VDD and VSS in turn every 6.4 um) and its M8 and M9 straps, and
69,359 um of signal wire on M7, north to south. The signal wire is made of
the pin wires of the ports on the north and south edges:

.. list-table:: Top M7 signal wire over each slice copy
   :header-rows: 1

   * - Copy
     - Orientation
     - M7 over it (um)
     - Nets
     - Main buses
   * - ``u_slice0``
     - N
     - 32,124
     - 572
     - ``m_axi_mem0_rdata`` 28,754 um, ``araddr`` 2,246 um
   * - ``u_slice1``
     - FS
     - 2,640
     - 47
     - ``ring_in_data`` 1,797 um
   * - ``u_slice2``
     - FN
     - 32,124
     - 572
     - ``m_axi_mem1_rdata`` 28,754 um, ``araddr`` 2,246 um
   * - ``u_slice3``
     - S
     - 2,471
     - 44
     - ``ring_out_data`` 1,797 um

We merged the final layouts of release 1.3 (``build/errata/hjp_slice/final``
and ``build/errata/hjp_engine/final``) into one flat layout, extracted it
with the platform's rules, compared every net with the per-level
extractions of sign-off (``build/signoff/hjp_slice_errata`` and
``build/signoff/hjp_engine_errata``) and timed it with the flat set-up of
the crosstalk estimate of release 1.3 in functional mode.

Flat layout and extraction
--------------------------

``scripts/flatten_def.py`` writes the flat DEF, a flat netlist and a map
of each flat net to the per-level nets that it joins:

- Every cell, net, wire, via and supply wire of each slice copy is moved
  into the top's frame by the copy's origin and orientation. Names become
  ``u_sliceN/<name>``.
- A slice net that reaches a port is joined to the top's net on that pin and
  keeps the top's name. The pin's shape becomes a patch of the joined net,
  since it is metal of the slice's layout. 4,129 nets cross a boundary
  (4,504 slice nets, as some top nets reach several copies).
- Slice wiring under another rule than its new net keeps its own widths
  through ``TAPERRULE``. This happens on 8 parts, the clock inputs.
- Every top wire to a slice pin must touch the pin's shape in its new place,
  or the script stops. This catches a wrong origin or orientation.

The flat DEF holds 340,636 components and 127,049 nets. The masters are the
R and L cells and three macros: ``fakeregfile_64x64`` and
``fakeregfile_128x64`` in the slices and ``fakeram_256x128`` at the top.
``scripts/flat_extraction.tcl`` reads the tech LEF, the R, L and SL cell
LEFs and those three macro LEFs, sets the cut resistances of the platform's
RC settings, and runs ``extract_parasitics`` with ``rcx_patterns.rules``
and its default coupling threshold of 0.1 fF.

The same script on each level's own DEF gives sign-off's SPEF of that level
again, line for line after the date, so the per-level SPEFs and the flat one
differ only by the merge. The flat netlist, read in ``sta`` with the flat
SPEF, links 127,049 nets with no SPEF warning and 252 unannotated drivers,
the same unrouted dangling outputs as in the hierarchical runs.

.. list-table:: Extraction runs (``openroad`` with 4 threads, one busy)
   :header-rows: 1

   * - Layout
     - Nets
     - RC segments
     - Coupling capacitances
     - Time
     - Peak memory
   * - slice alone
     - 23,700
     - 253,298
     - 423,401
     - 20 s
     - 0.23 GB
   * - top alone
     - 36,753
     - 384,032
     - 674,077
     - 37 s
     - 0.31 GB
   * - flat
     - 127,049
     - 1,396,515
     - 2,306,912
     - 3 min 8 s to 3 min 52 s, with other jobs on the machine
     - 0.76 GB
   * - four slice copies in place, no top
     - 94,800
     - 1,107,060
     - 1,633,848
     - 2 min 7 s
     - 0.58 GB

Flattening takes 35 to 57 s and 1.4 GB. The extractor raised only the
warning that the top alone raises too (a loop on ``scan_out[8]``).

The extractor depends on where a block lies
--------------------------------------------

Before reading the change on the slices' nets, we extracted one slice copy
alone at several origins in the top's die. At (0, 0) and at (1152, 0) it
gives the slice's own SPEF (-0.9 fF over the whole slice, all on the port
nets, which lose their pins). At (0, 1080), (0, 156330) and (167382, 0) it
gives 399 to 457 fF more, about 1.2% of the slice's 35,347 fF, with single
nets up to 1 fF apart. The slice's own tracks in place of the top's change
little (457 against 431 fF). An offset of 1152 nm is a whole number of the
36, 48 and 64 nm pitches of M1 to M7, and 1080 nm and 167382 nm are not, so
OpenRCX's result depends on the layout's position against a grid of its
own.

The four copies alone in their places (``hjp_slice_placed.spef``) read
+433, +103, +765 and +432 fF against the slice's own SPEF. We therefore
compare the slices' nets in the merged extraction with these copies in
place, and the top's nets with the top's own SPEF.

What the merge changes
----------------------

No pair of a top net and a slice net reaches the 0.1 fF threshold, so the
extractor grounds all of their coupling. The top's wires over the slices
show up as more grounded capacitance, and the wires above the slices take
part of the slices' lateral coupling to ground.

.. list-table:: Capacitance summed by origin (fF, sign-off's SS extraction and flat)
   :header-rows: 1

   * - Nets
     - Count
     - Before
     - Flat
     - Change
     - Coupling change
   * - top alone
     - 32,380
     - 73,781.4
     - 74,606.8
     - +825.4 (+1.12%)
     - -1,008.3
   * - across a boundary
     - 4,129
     - 54,902.7
     - 54,740.9
     - -161.8
     - -331.2
   * - ``u_slice0``
     - 22,572
     - 31,148.2
     - 31,122.8
     - -25.4
     - -531.0
   * - ``u_slice1``
     - 22,572
     - 30,842.7
     - 30,749.5
     - -93.3
     - -373.9
   * - ``u_slice2``
     - 22,572
     - 31,441.4
     - 31,370.1
     - -71.3
     - -515.8
   * - ``u_slice3``
     - 22,572
     - 31,133.2
     - 31,044.5
     - -88.6
     - -351.4

"Before" is the top's own SPEF for the top's nets and parts, and the copies
in place for the slices' nets and parts (``change_placed.tsv``). Against
the slice's own SPEF the copies read +375, +2, +622 and +297 fF
(``change.tsv``), which is mostly the extractor's offset above.

The top's nets that gain most are the port pin wires over the slices: 956
top nets gain more than 0.5 fF, 862 of them R data. For example
``m_axi_mem0_rdata[162]`` goes from 11.11 to 12.47 fF (+1.36 fF, ground
from 6.91 to 8.85 fF and coupling from 4.21 to 3.63 fF),
``m_axi_mem0_araddr[30]`` from 12.94 to 14.12 fF and
``m_axi_mem0_arready`` from 8.30 to 9.03 fF. The slices' nets that gain
most lie under the memory ports' wires in ``u_slice0`` and ``u_slice2``:
``clknet_0__05156_`` (+1.0 fF on 22.3 fF), ``_06846_`` (+0.8 fF),
``clknet_0_clk_core`` (+0.5 to +0.6 fF) and ``_04958_``, the read data of
``u_row_ram`` (+0.5 fF). Against the copies in place, 33 slice nets in the
two north copies and 7 in the south ones gain more than 10%.

With a coupling threshold of 0.001 fF (a run by hand) the flat extraction
keeps 94 fF of coupling between top and slice nets, in 6,715 capacitances.
The most on one net is 0.64 fF on ``m_axi_mem1_rdata[54]`` and 0.55 fF on
``clknet_0_clk_core`` of ``u_slice2`` and ``u_slice3``. Summed over all
nets, that run keeps 6,229 fF more coupling than the default one.

Timing
------

``make flat-extraction`` runs ``flow/common/crosstalk.tcl`` with both
netlists, the Liberty sets of ``flow/checks.mk``, the engine's constraints
with ``SIGNOFF_MODE=func`` and the port budgets from the reference
registers in ``build/errata/hjp_engine/views.work``, as the flat runs of the
crosstalk estimate do, with the flat SPEF read once in place of the top's
SPEF and the slice's SPEF under each copy. Factors 2 and 0 are read from
scaled copies (``scripts/scale_coupling.py``). The probe net on
``u_slice1/r_data[100]`` reads 13.94 fF at factor 1, 22.55 fF at factor 2
and 5.33 fF at factor 0. Each run took 3 to 3.4 minutes and 1.9 GB.

.. list-table:: Worst slack, functional mode (ps; failing endpoints; TNS)
   :header-rows: 1

   * - Run
     - Per-level SPEFs
     - Flat SPEF
   * - setup at SS, factor 1
     - +35.63
     - +32.46
   * - setup at SS, factor 2
     - -46.87 (102, -1,369.4)
     - -42.13 (76, -859.3)
   * - hold at FF, factor 1
     - +7.86
     - +7.99
   * - hold at FF, factor 0
     - -8.79 (320, -865.5)
     - -8.68 (98, -240.7)

The per-level figures are those of the crosstalk estimate of release 1.3
(``build/crosstalk/release_1_3/flat/func/summary.tsv``), which gave the
same values in its first run. The flat ones are in
``build/flatx/release_1_3/timing/summary.tsv``.

- Setup at factor 1 loses 3.17 ps on the same endpoint,
  ``m_axi_mem0_arready`` to ``u_mem_port0.araddr_q[26]``. The pin wire of
  ``arready`` runs 56 um on M7 over ``u_slice0`` and gains 0.73 fF of
  grounded capacitance.
- Setup under the bound still fails on ``u_probe_queue.read_ptr[2]`` to
  ``u_issue.ar_addr_q[23]``, now -42.13 ps in ``u_slice3`` and -39.78 to
  -41.80 ps in the other copies, against -46.87 ps in every copy. The XOR
  output ``_15732_`` keeps its total (20.50 to 20.80 fF against 20.66 fF)
  but has 12.06 to 12.91 fF of coupling against 13.55 fF, so doubling it
  adds less.
- Hold under the bound: the worst endpoint is now ``s_axis_probe_tdata[137]``
  (-8.68 ps, as in the per-level runs, whose wire the merge does not
  change). ``m_axi_mem1_rdata[278]`` goes from -8.79 to -6.55 ps. The 98
  failing endpoints are R data (55), ring inputs (37), probe data (4), one
  ``rresp`` and one ``scan_in``. The R data pin wires over the north slices
  have more of their load grounded, which the hold bound keeps.

The flat extraction therefore makes the bound less pessimistic, not more,
and costs about 3 ps at factor 1 on paths through pin wires over the
slices. It does not show coupling between the levels as coupling, because of
the threshold. The runs by hand below bound how much that and the
extractor's offset weigh.

.. list-table:: The bound with other extractions (ps; failing endpoints), runs by hand
   :header-rows: 1

   * - Extraction
     - Setup at SS, factor 2
     - Hold at FF, factor 0
   * - per level, threshold 0.1 fF
     - -46.87 (102)
     - -8.79 (320)
   * - top per level, slice copies in place, 0.1 fF
     - -47.35 (101)
     - -8.79
   * - flat, threshold 0.1 fF
     - -42.13 (76)
     - -8.68 (98)
   * - per level, threshold 0.001 fF
     - -54.48 (168)
     - -11.30 (356)
   * - flat, threshold 0.001 fF
     - -49.39 (115)
     - -11.30 (140)

The copies in place alone move the setup bound by 0.5 ps, so the gain of
the flat extraction comes from the top's wiring above the slices and not
from the extractor's offset. In that run the boundary nets are read from two
files, and the slice's part has lost its pin, so paths across the boundary
read about 4 ps less hold than in the other two (for example
``u_slice1/u_issue.ar_id_q[2]`` to ``u_mem_port0``, +5.19 ps at factor 1).
Its hold failures are not compared for that reason.

The threshold weighs more than the merge. With every coupling above
0.001 fF kept and scaled, the setup bound is 7.3 to 7.6 ps worse and the
hold bound 2.5 to 2.6 ps worse on ``s_axis_probe_tdata[137]``, whose wire
the merge does not touch. The merge then gains 5.1 ps of setup (4.7 ps with
the default threshold) and removes 61% of the failing hold endpoints (69%).

Commands
--------

- ``make -f Makefile -f flow/flat_extraction.mk flat-extraction``: the flat
  DEF, netlist and net map, both extractions, ``change.tsv``,
  ``change_placed.tsv`` and the four timing runs, under
  ``build/flatx/release_1_3``. Its last run went from 22:43 to 23:04 and
  gave the same DEF, SPEF, tables and timing as the first, from 21:35 to
  21:54.
- ``make -f Makefile -f flow/flat_extraction.mk flat-extraction-levels``:
  each level extracted alone and compared with sign-off's SPEF (1 min 42 s).
- By hand: the flat netlist read in ``sta`` with the flat SPEF; the M7 length
  over each copy from the top's DEF; one slice copy extracted at six
  origins; the flat and per-level extractions with
  ``-coupling_threshold 0.001`` and their bound runs; a flat DEF without the
  top's wires on M7 to M9 of the supplies (the slices then read +405, +95,
  +659 and +386 fF against their own SPEF, close to the copies in place);
  and the bound runs with the top's SPEF and the copies in place, for which
  the 428 nets of the copies that have no pin left (unused inputs whose pin
  is gone) were taken out, because ``sta`` stops on an empty ``*CONN``.

The make targets take the layouts as variables (``FLATX_TOP_DEF``,
``FLATX_TOP_NETLIST``, ``FLATX_BLOCK_DEF``, ``FLATX_BLOCK_NETLIST``,
``FLATX_TOP_SPEF``, ``FLATX_BLOCK_SPEF``, ``FLATX_REFERENCE``,
``FLATX_RELEASE``), so the next release runs with new paths.

Checks seen to fail
-------------------

- ``scripts/flatten_def.py`` with ``u_slice1`` moved by 2 um in the top's
  DEF: ``1126 of the top's wires to block pins miss them, so the copies are
  not where their pins are``, with no DEF written. With ``u_slice1`` rotated
  to E: ``rotated orientation E is not handled, only N, S, FN and FS``. With
  a missing slice DEF: ``missing DEF``.
- ``scripts/compare_extraction.py`` with one net taken out of the net map:
  ``1 extracted nets are not in the net map (such as net74776)``. With one
  resistor of ``net74776`` taken out of the flat SPEF: ``1 nets that cross
  a block boundary have pins apart in the flat extraction``.
- ``flat-extraction-levels`` against the flow's own top SPEF, which has no
  cut resistance: ``differs from ... so the set-up is not the per-level
  one``. With a time limit of 5 s: ``extracting ... failed or timed out``.

Not done
--------

- OpenROAD's hierarchical ``read_def -child`` and a KLayout route were not
  tried, since the flat DEF extracted at the first attempt.
- The per-net stand-in (top M7 over each slice by net, and the slice's M5 and
  M6 wire under it) was not written, since the flat extraction ran. Only the
  M7 length over each copy was measured, by hand.
- The offset dependence of OpenRCX was not traced into its code, and the
  extraction was not checked against another extractor. The flat timing
  carries it on the slices' nets.
- Shift and MBIST modes, the typical corner, setup at FF and hold at SS
  under the bound, timing windows, edge-rate effects and glitches, as in the
  crosstalk estimate.
