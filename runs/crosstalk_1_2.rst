Crosstalk estimate of release 1.2
=================================

Sign-off times the slice and the top by the cells' tables on the extracted
wires, with every coupling capacitance grounded as it stands (Miller factor
1) and no crosstalk term. The 512-bit R data buses from the memory ports
into the slices, the steering outputs and the result buses run long and
side by side on M4 to M7 at the top, and the slices route M1 to M6. This
record bounds what crosstalk can cost on the layouts of release 1.2, for
the functional mode:

- setup at SS with every coupling capacitance taken as switching against
  its net (factor 2 on both nets of each capacitance),
- hold at FF with every coupling capacitance switching with its net
  (factor 0),
- and both corners at factor 1, as a check of the set-up against
  sign-off.

Each level was timed alone, the top with the slices' Liberty views, and
both levels flat, as the project's flat timing check sets them up (both
netlists, the slice SPEF once per copy, the port budgets from the engine's
reference registers). The slacks and exposure tables below come from
``make -f Makefile -f flow/crosstalk.mk crosstalk``, which ran from 16:14
to 16:34 with 4 threads. It wrote ``build/crosstalk/release_1_2/summary.tsv``
and the logs and exposure tables under the same folder. The breakdowns of
single paths and nets come from runs by hand, which are listed under
Commands.

Set-up
------

The netlists and DEFs are the final ones of the slice's ECO
(``build/eco/hjp_slice/final``) and of the new top
(``build/recovery/hjp_engine/final``). The SPEFs are sign-off's
extractions. Its SS, FF and TT files are equal byte for byte, so both
corners read one extraction. The extraction grounds every coupling below
0.1 fF and keeps the rest as two-node ``*CAP`` entries: 844,924 in the
slice's SPEF and 1,348,154 in the top's.

The extraction under ``build/signoff/hjp_engine_recovery`` is of the top
before its output-port buffers. ``scripts/coupling_exposure.py`` stops on
it with the final DEF::

  coupling_exposure: the SPEF is not of this DEF: 1408 routed nets without
  parasitics (such as _08000_, _10090_, _19408_), 1165 extracted nets not
  in the DEF (such as net125903, net125904, net125905)

The top's figures therefore use the extraction of sign-off's slack run of
the final layout (``build/signoff/try/recovery_slack/parasitics``), whose
DEF equals the final DEF but for its header. That run gave the +35.9 ps
and +9.3 ps of release 1.2.

``read_spef -coupling_reduction_factor`` does not apply factors above 1 in
the open timing engines installed here. On a two-net netlist with 1 fF to
ground and 2 fF of coupling on each net, ``sta`` (OpenSTA 3.1.0) and
``openroad`` (26Q2) both read a wire load of 1.000 fF at factor 0 and
3.000 fF at factors 0.5, 1, 1.5, 2 and 3. On the slice, the first run at
factor 2 read 2.5202 fF on the net of ``r_data[100]`` as at factor 1, with
the same worst setup slack (+12.61 ps), and the summary script stopped on
it. The router's timing engine (``$(FLAT_STA_EXE)``) applies the factor
(1, 3 and 5 fF at factors 0, 1 and 2). The targets therefore write each
factor other than 1 into a copy of the SPEF (``scripts/scale_coupling.py``,
which scales every two-node capacitance and each net's total) and read it
with factor 1. Every run reports the wire load of one probe net, and the
summary fails if a bound run reads the same load as its factor-1 run.

We checked the copies against the engine that applies the factor itself:
``make -f Makefile -f flow/crosstalk.mk crosstalk-slice
'CROSSTALK_STA=$(FLAT_STA_EXE)' CROSSTALK_SCALING=reader
CROSSTALK_WORK=build/crosstalk/release_1_2_reader``. The probe net read
3.3958 fF at factor 2 and 1.6445 fF at factor 0 in both ways, and the slice
read -45.87 ps (setup at SS, factor 2) and -2.89 ps (hold at FF, factor 0)
against -45.75 ps and -3.24 ps, with the same worst endpoints. Setup at
FF, which is no part of the estimate, differs by 18 ps between the two
engines (+136.45 ps against +154.87 ps). We did not look into it.

At factor 1 the set-up comes within 1 ps of sign-off at every level, on
the same endpoints:

.. list-table:: Factor 1 against sign-off (ps)
   :header-rows: 1

   * - Level and class
     - Sign-off
     - Factor 1
     - Worst endpoint in both
   * - slice, setup at SS
     - +12.97
     - +12.61
     - ``ar_ready`` to ``u_regs.wait_q``
   * - slice, hold at FF
     - +7.86
     - +7.86
     - ``u_compare.arrival_next[28]`` to ``arrival_next[29]/SI``
   * - top, setup at SS
     - +35.86
     - +35.06
     - ``m_axi_mem0_arready`` to ``u_mem_port0.araddr_q[26]``
   * - top, hold at FF
     - +9.32
     - +8.36
     - ``ring_in_data[26]`` to ``u_regs.ring_delay_packet[0][26]``

The project's flat check read +34.45 ps and +9.37 ps on the flow's own
SPEFs (``build/*/final/*.spef``). Our set-up read +34.54 ps and +9.34 ps on
those files (``flow/common/crosstalk.tcl`` run by hand at factor 1), and
+35.63 ps and +7.86 ps on sign-off's. With sign-off's extraction the flat
hold is the slice's own worst path, at the slice sign-off's +7.86 ps.

Results
-------

::

  slice   SS  factor  2  setup   -45.75 ps,    87 failing  hold    19.45 ps,     0 failing  (setup bound)
  slice   FF  factor  0  setup   173.06 ps,     0 failing  hold    -3.24 ps,     2 failing  (hold bound)
  engine  SS  factor  2  setup     0.28 ps,     0 failing  hold    35.74 ps,     0 failing  (setup bound)
  engine  FF  factor  0  setup   224.72 ps,     0 failing  hold    -9.84 ps,   379 failing  (hold bound)
  flat    SS  factor  2  setup   -45.75 ps,   102 failing  hold    34.19 ps,     0 failing  (setup bound)
  flat    FF  factor  0  setup   222.51 ps,     0 failing  hold    -8.79 ps,   320 failing  (hold bound)

.. list-table:: Worst slack at factor 1 and under the bound (ps)
   :header-rows: 1

   * - Level
     - Class
     - Factor 1
     - Bound
     - Change
     - Failing endpoints
     - TNS under the bound
   * - slice
     - setup, SS, factor 2
     - +12.61
     - -45.75
     - -58.36
     - 87
     - -848.98
   * - slice
     - hold, FF, factor 0
     - +7.86
     - -3.24
     - -11.10
     - 2
     - -4.68
   * - top
     - setup, SS, factor 2
     - +35.06
     - +0.28
     - -34.78
     - 0
     - 0
   * - top
     - hold, FF, factor 0
     - +8.36
     - -9.84
     - -18.20
     - 379
     - -1,226.30
   * - flat
     - setup, SS, factor 2
     - +35.63
     - -45.75
     - -81.38
     - 102
     - -1,339.90
   * - flat
     - hold, FF, factor 0
     - +7.86
     - -8.79
     - -16.65
     - 320
     - -865.45

The change is between the worst paths of each run, which are not always
the same path.

Setup under the bound fails inside the slices. The worst path is the same
in each copy, ``u_probe_queue.read_ptr[2]`` to ``u_issue.ar_addr_q[23]``,
which has +66.55 ps at factor 1 and -45.75 ps at factor 2. Its launch clock
comes 31.8 ps later and its capture clock 22.9 ps later (with the
reconvergence credit), and its data 103.2 ps later. Half of the data's
change is in two stages: the XOR2x2 ``_29736_``, whose net ``_15732_``
grows from 20.6 fF to 34.0 fF (+27.9 ps), and the AO222 after it, which
takes the slower edge (212 ps against 136 ps) and adds 29.5 ps. That net
runs 99 um (44 um on M6, 29 um on M4) and 96.5 um of it beside other
nets, two clock nets among them, and 13.4 fF of its 20.6 fF is coupling.
The 102 failing endpoints of the flat run are, over the four copies:
``read_ptr`` to ``u_issue.ar_addr_q`` (64) and ``u_issue.pend_addr`` (16),
``u_core_reset.stage`` to ``u_compare.result_match`` (12), ``result_match``
to ``u_regs.wait_q`` (4), and at the top ``m_axi_mem0_arready`` to six
registers of ``u_mem_port0`` (worst -1.70 ps, +0.28 ps in the top's own
run with the slice views). The slice alone fails also on paths from its
ports (``ar_ready``, ``r_id``, ``r_valid``), which the flat run passes.

Hold under the bound fails only on paths from the top's input ports. The
flat run's 320 failing endpoints are the memory R data (177 of
``m_axi_mem1_rdata``, 96 of ``m_axi_mem0_rdata``), the ring inputs (38),
``m_axi_mem1_rid`` and ``rresp`` (4), ``s_axis_probe_tdata`` (4) and one
``scan_in``. The worst is ``m_axi_mem1_rdata[278]`` to
``u_mem_port1.r_data_q[278]``, at -8.79 ps flat and -9.84 ps at the top.
These paths are short, and about half of their change is on the wire from
the pin to its input buffer (-15.6 ps of -32.6 ps on bit 278 in the top's
own run, the rest on the input buffer and the gate after it). That wire
carries 15.8 fF on bit 278 over 88 um (57.5 um on M7), of which 11.2 fF is
coupling, 7.0 fF of it to bit 277.
Over the R data ports the pin wires are 67 um to 70 um long at the median
and up to 100 um, with 57% to 59% of their load in coupling. At the slice
alone the hold bound fails at ``scan_in[1]`` (-3.24 ps) against the slice's
own input budget. No hold path inside the slices fails in the flat run.

Exposed buses
-------------

``scripts/coupling_exposure.py`` joins nets through buffers and inverters
into signals and names each signal by the block or macro pins it reaches,
else by the level's ports, else by a bus-named net or register. Parallel
length is the length over which a net's routed wire lies beside a wire of
another net on the same layer and direction, with centre lines at most
one track pitch apart (the widest gap between neighbouring tracks of that
layer in the DEF). Each side counts on its own. Share is coupling over the
nets' total capacitance. Within is the part of the coupling that goes to
other bits of the same bus. Both tables are from sign-off's SS extraction.

.. list-table:: Most exposed buses of the top
   :header-rows: 1

   * - Bus
     - Bits
     - Parallel (um)
     - Coupling (fF)
     - Share
     - Within
   * - R data to ``u_slice0`` and ``u_slice1``
     - 512
     - 48,566
     - 6,795
     - 64.5%
     - 79.9%
   * - R data to ``u_slice2`` and ``u_slice3``
     - 512
     - 30,257
     - 5,822
     - 61.1%
     - 86.4%
   * - ``m_axi_mem0_rdata`` (pins to ``u_mem_port0``)
     - 512
     - 25,224
     - 5,515
     - 58.7%
     - 66.1%
   * - ``probe_row`` to all slices
     - 128
     - 36,984
     - 5,130
     - 60.5%
     - 45.7%
   * - ``probe_key`` to all slices
     - 128
     - 33,818
     - 4,567
     - 61.3%
     - 44.9%
   * - ``m_axi_mem1_rdata`` (pins to ``u_mem_port1``)
     - 512
     - 10,996
     - 4,274
     - 52.7%
     - 82.8%
   * - ``m_axis_result_tdata``
     - 256
     - 9,511
     - 2,238
     - 49.4%
     - 83.9%
   * - ``probe_hash`` to all slices
     - 64
     - 13,807
     - 1,902
     - 59.5%
     - 34.0%
   * - ``s_axis_probe_tdata``
     - 256
     - 3,703
     - 1,225
     - 47.0%
     - 80.4%
   * - write data of the high filter macros
     - 128
     - 5,099
     - 1,055
     - 60.4%
     - 35.0%
   * - ``u_slice2/res_row`` (result bus, worst of the slices)
     - 64
     - 2,807
     - 715
     - 43.8%
     - 62.3%

.. list-table:: Most exposed buses of the slice
   :header-rows: 1

   * - Bus
     - Bits
     - Parallel (um)
     - Coupling (fF)
     - Share
     - Within
   * - ``r_data``
     - 512
     - 23,751
     - 3,200
     - 61.7%
     - 47.5%
   * - ``probe_row``
     - 128
     - 6,535
     - 786
     - 61.1%
     - 25.8%
   * - ``u_row_ram`` read data
     - 64
     - 3,358
     - 544
     - 60.4%
     - 45.5%
   * - ``probe_key``
     - 128
     - 4,288
     - 518
     - 60.4%
     - 39.8%
   * - ``res_row``
     - 64
     - 4,075
     - 500
     - 63.5%
     - 19.2%
   * - ``probe_hash``
     - 64
     - 3,978
     - 494
     - 62.9%
     - 14.2%
   * - ``scan_en`` (one net)
     - 1
     - 2,551
     - 395
     - 43.6%
     - 1.7%
   * - ``res_payload``
     - 64
     - 2,918
     - 348
     - 64.1%
     - 16.7%
   * - ``u_compare.result_payload`` registers
     - 380
     - 2,290
     - 342
     - 49.0%
     - 43.6%
   * - ``u_result_fifo`` payload write data
     - 64
     - 2,072
     - 338
     - 61.8%
     - 50.2%

The R data and steering buses couple mostly to their own bits, so adjacent
bits switching against each other (factor 2) and together (factor 0) are
both ordinary data patterns for them.

Fixes we propose
----------------

- Slice, ``_15732_``: a buffer at the output of the XOR2x2 ``_29736_`` and a
  route with double spacing away from the two clock nets. The XOR then
  drives one pin, and the AO222 gets a sharp edge, which should remove most
  of the 57 ps that these two stages add under the bound. The fanout nets of
  ``read_ptr`` (``_06090_``, 11.9 fF, and ``net5773``, 9.7 fF, each about
  half coupling) need the same check. This belongs in an ECO of the slice
  database, as the frozen design's scripts stay as they are.
- Slice, ``u_core_reset.stage``: the reset fanout runs 2,276 um beside
  other nets with half of its load in coupling. Spacing its trunk or
  splitting it with a buffer is aimed at the 12 failing ``result_match``
  endpoints.
- Top, input pins: placing each input buffer next to its pin shortens the
  60 um to 100 um of pin wire, mostly on M7 beside the next bit, that
  carries the hold loss of the R data and ring inputs and the setup loss
  of ``m_axi_mem0_arready`` (59.5 um on M7 between ``m_axi_mem0_arid[6]``
  and ``m_axi_mem0_arvalid``, 4.7 fF of its 8.3 fF in coupling). Where a
  pin wire stays long, the hold repair of the input ports needs about
  20 ps more margin, since the bound took 16.7 ps to 23 ps from them.

None of these was tried, so their effect is not measured.

Not covered
-----------

- Timing windows: every neighbour is taken to switch at the worst moment,
  which makes the bound pessimistic.
- The slew effect of coupling: the bound scales grounded capacitance on
  the victim only. A fast aggressor on a slow victim can act beyond a
  factor of 2, and the aggressors' own edges are not changed by it.
- Noise glitches on quiet nets (resets, clock-gate enables, ``scan_en``)
  were not analysed.
- Shift and MBIST modes, and the typical corner, were not run. Hold at SS
  and setup at FF under the bound are in the summary but not judged.
- The clock nets take the same factor as the data. The common part of the
  launch and capture clocks cancels through the reconvergence credit, and
  the rest counts against the path.
- Coupling below the extraction's 0.1 fF threshold stays grounded and is
  not scaled.
- The top runs 69,358 um of its 164,943 um of M7 over the slices. Coupling
  between those wires and the slices' own wires is in neither SPEF.
- The top's own runs time the slices by views written at factor 1, so only
  the flat runs carry the factor inside the slices. The port budgets of
  each level, and the world outside the top, are not scaled.

Commands
--------

- ``make -f Makefile -f flow/crosstalk.mk crosstalk``: every figure of the
  results and the exposure tables.
- ``make -f Makefile -f flow/crosstalk.mk crosstalk-slice
  'CROSSTALK_STA=$(FLAT_STA_EXE)' CROSSTALK_SCALING=reader
  CROSSTALK_WORK=build/crosstalk/release_1_2_reader``: the check of the
  scaled copies.
- By hand: the two-net test of the factor in ``sta`` and ``openroad``, and in
  the router's engine, the flat run on the flow's SPEFs, the full clock
  reports of the worst setup path at factors 1 and 2 and of the worst hold
  paths at factors 1 and 0, the failing hold endpoints of the flat run
  listed to 400, the length of the top's M7 over the slices, and the
  per-net figures of ``_15732_`` and of the pin
  wires, read from the DEF and SPEF with the functions of
  ``scripts/coupling_exposure.py``.

Each script was seen to fail on a bad input:
``scripts/coupling_exposure.py`` on a slice DEF with a diagonal point
added to one wire (``net _00001_: diagonal wire on M2``), on a SPEF line
with five fields, and on a missing DEF. ``scripts/crosstalk_summary.py``
stopped on a log whose slack read ``worst slack max twelve``, and on the
open engine's factor-2 run noted above. ``scripts/scale_coupling.py``
stopped on the same bad SPEF line and left no output.
