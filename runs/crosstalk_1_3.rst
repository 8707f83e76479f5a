Crosstalk estimate of release 1.3
=================================

This is the estimate on the final layouts of release 1.3: the slice after
its ECO (``build/errata/hjp_slice/final``) and the top of release 1.2
extracted again with it (``build/errata/hjp_engine/final``), each level
alone and both flat, with the extractions of their sign-off runs
(``build/signoff/hjp_slice_errata/parasitics`` and
``build/signoff/hjp_engine_errata/parasitics``). ``make errata-crosstalk``
ran from 16:53 to 17:20 with 4 threads and wrote
``build/crosstalk/release_1_3/summary.tsv``. The method, the check of the
set-up against sign-off and what the timing engines do with the coupling
factor are in the record of release 1.2's estimate (``runs/crosstalk_1_2.rst``):

- setup at SS with every coupling capacitance switching against its net,
  taken as twice its value to ground on both nets,
- hold at FF with every coupling capacitance switching with its net, taken
  as none,
- both corners with the capacitance grounded as it stands (factor 1), as
  sign-off times it.

The bound takes every neighbour as switching at the worst moment of the
cycle, so it is an upper bound on the cost and not an expected figure.

Results
-------

.. list-table:: Worst slack, functional mode (ps; endpoints failing)
   :header-rows: 1

   * - Level
     - Setup at SS, factor 1
     - Setup at SS, factor 2
     - Hold at FF, factor 1
     - Hold at FF, factor 0
   * - slice
     - +12.96
     - -46.87 (92)
     - +7.86
     - -2.82 (2)
   * - top, slices by their views
     - +35.06
     - +0.28
     - +8.36
     - -9.84 (379)
   * - flat
     - +35.63
     - -46.87 (102)
     - +7.86
     - -8.79 (320)

At factor 1 the figures lie within 1 ps of sign-off's for the slice
(+13.235 and +7.863 ps) and within 1 ps for the top's hold and setup
(+35.863 and +9.323 ps), on the same endpoints.

The worst paths under the bound:

- Setup, inside each slice: ``u_probe_queue.read_ptr[2]`` to
  ``u_issue.ar_addr_q[23]``, -46.87 ps at factor 2, from about +66 ps at
  factor 1 in release 1.2's estimate. About half the loss is on one XOR output that runs 99 um with two
  clock nets among its neighbours, and on the AO222 that it then drives
  with a slow edge. The other failing endpoints are the rest of the AR
  address bits and the pending address from the same pointer, the reset
  fan-out into ``u_compare.result_match``, and ``m_axi_mem0_arready`` into
  six registers of ``u_mem_port0`` (-1.70 ps flat).
- Hold, on the top's input ports: ``m_axi_mem1_rdata[278]`` to
  ``u_mem_port1.r_data_q[278]``, +8.36 ps at factor 1 and -9.84 ps at
  factor 0. The failing endpoints are R data and ring inputs (273 and 38 of
  the 320 flat in release 1.2's estimate, on the same top). Each runs 67 to 100 um from its pin to its input buffer,
  mostly on M7 beside the next bit, and 57 to 59% of its load is coupling.
- The slice's two hold misses at factor 0 are scan links (``SI`` pins),
  which functional mode does not use.

The top alone keeps +0.28 ps of setup under the bound: its paths through
the slices' pins carry no crosstalk inside the slices, which their views
leave out.

Buses most exposed
------------------

From ``scripts/coupling_exposure.py`` on each level's final DEF and its
extraction. Parallel length is the length over which a net's wire runs
beside a wire of another net on the same layer at the next track.

.. list-table:: Top
   :header-rows: 1

   * - Bus
     - Wire (um)
     - Parallel (um)
     - Coupling (fF)
     - Share of the load
   * - R data into ``u_slice0`` and ``u_slice1``
     - 54,288
     - 48,566
     - 6,795
     - 64.5%
   * - R data into ``u_slice2`` and ``u_slice3``
     - 53,513
     - 30,257
     - 5,822
     - 61.1%
   * - ``m_axi_mem0_rdata``
     - 55,503
     - 25,224
     - 5,515
     - 58.7%
   * - steering outputs ``probe_row``
     - 43,282
     - 36,984
     - 5,130
     - 60.5%
   * - steering outputs ``probe_key``
     - 37,409
     - 33,818
     - 4,567
     - 61.3%
   * - ``m_axi_mem1_rdata``
     - 54,045
     - 10,996
     - 4,274
     - 52.7%

In the slice, ``r_data`` leads with 3,200 fF of coupling, 61.7% of its
load, over 23,755 um of parallel wire. About 80 to 86% of the R data
coupling is to other bits of the same bus, which switch on the same edge,
so the bound is nearer the truth there than for unrelated neighbours.

Decision
--------

No path was fixed in this release. The ECO of release 1.3 keeps every cell
and wire of release 1.2 but the nets that it changes, and the failing paths
are on nets that it does not touch: the probe queue's read pointer and
the reset fan-out in the slice, and the input ports' wires at the top.
Each fix moves or adds cells on release 1.2's layouts:

- in the slice, a buffer on the read pointer's XOR output and a route
  away from the two clock nets, and a buffered trunk for the reset
  fan-out,
- at the top, the input buffers of the R data and ring ports beside their
  pins, or 20 ps more hold margin in the input ports' repair where a pin's
  wire stays long.

These stand as the next changes of each level (integration notes,
Crosstalk), with the figures above. The bound was not tried against a
timing engine with timing windows, since none is installed here.

Left out
--------

Timing windows, the effect of coupling on edge rates (a fast aggressor can
cost more than factor 2), glitches, the shift and MBIST modes, the typical
corner, and coupling between the top's M7 wires and the slices' wires
below them, which neither level's extraction holds.
