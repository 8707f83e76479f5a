Repeaters of the top in release 1.1: where they come from
=========================================================

The routed top of release 1.1 (engine run 13, unchanged by the ECO) places
39,085 cells, of which 22,737 came from synthesis. ``scripts/cell_classes.py``
counts every buffer or inverter that the layout flow put in as a repeater or
a hold buffer, whatever its name, so the 500 port buffers and 18 inverters of
rebuilt logic now count as repeaters too:

::

  top: 39085 placed cells (build/hjp_engine/final/hjp_engine.def)
    logic                      16770
    flops                       5960
    clock tree                   330
    repeaters                  14983
    hold buffers                1001
    of the repeaters, 500 buffer ports

We read the flow's logs stage by stage and then took the repeaters out of
the final placement and repaired it again, for limits and then for setup,
to see which rule puts each one in (``make recovery-cause``, which runs
``flow/hjp_engine/repeater_cause.tcl`` on the routed top with the slice
views of the ECO, and ``scripts/repeater_causes.py`` on the DEFs it writes).
Nothing in the flow was changed before this record.

The step that put them in
-------------------------

The instance name tells the step. ``rebuffer`` cells first appear after
global placement, 14,233 of them. The placer's timing-driven mode ran
``repair_design`` twice, at density overflows of 0.30 and 0.18, and kept
the result, which added 29.6% and then 0.9% of cell area in buffers and
sizes for the slew, load and fanout limits (the placer's message is quoted
in ``tools/logs/engine_repeaters_1_2.rst``). At that overflow the cells are
still spread, so every net looks longer than it will be. The
setup repair after the tree took 2,660 buffers out and put 1,923 in under
the same prefix, and nothing after it takes a repeater out.

.. list-table:: Repeaters of release 1.1 by the step that inserted them
   :header-rows: 1

   * - Step
     - Name
     - Count
   * - placer's repairs, then setup repair after the tree
     - ``rebuffer``
     - 13,360
   * - ``repair_design`` after placement, wire length
     - ``max_length``
     - 884
   * - ``repair_design`` after placement, slew and load
     - ``load_slew``
     - 221
   * - ``buffer_ports`` (1,781 inserted, the rest removed by repairs)
     - ``input``, ``output``
     - 500
   * - rebuilt logic
     - ``remap``
     - 18

Why a bus of 40 to 75 um takes two repeaters a bit
--------------------------------------------------

With every repeater out of the final placement (hold and port buffers
stay), ``repair_design`` reports 1,223 slew and 386 capacitance misses and
3,926 wires over its length rule, and inserts 8,921 buffers in 3,813 nets.
That rule is no limit of the specification or of the libraries. Unless
told otherwise, the router's timing aim assumes the crosstalk of a routed
block, so its repairs cut long nets and sharpen slow edges against it, and
take nets into or over hardened blocks to need sharper edges (649 such
nets here). Sign-off times the layout by the cells' tables on the
extracted wires with 5% OCV and no crosstalk term. With the router's
timing aimed at sign-off by tables alone (the hook of release 1.2 in
``tools/``), the same repair on the same placement inserts 3,539 buffers
in 2,254 nets and finds no wire over the length rule.

.. list-table:: Placement repair on the stripped top, before and after (make recovery-cause)
   :header-rows: 1

   * - Figure
     - Flow's default
     - Aimed at sign-off
   * - buffers inserted by ``repair_design``
     - 8,921
     - 3,539
   * - nets repaired
     - 3,813
     - 2,254
   * - wires over the length rule
     - 3,926
     - none reported
   * - worst setup slack after it, estimated (ps)
     - -375.6
     - -243.9

The placer's repairs follow the same rule, at an overflow where the wires
are longer still. That is the main cause of the count.

Wire estimates price every signal net at the platform's average
(32 ohm/um, 0.173 fF/um), which M2 and M3 set. The routed top puts long
nets high: of the wire on nets of 50 to 100 um, 51% is on M7 and 18% on M6
(12 to 13 ohm/um), while nets under 20 um run 62% on M2 and M3. Priced at
M4 to M7 (the layers that ``flow/hjp_engine/long_nets.tcl`` gives each
long net), the stripped placement needs only slightly fewer buffers from
``repair_design`` (8,854 against 8,921), and
the setup repair after it adds 113 in place of 339 (M6 to M7: 8,771 and
53). The price of the wire is a second-order cause, and it only works
where the router then keeps those layers, which costs tracks (below).

Buses
-----

``scripts/repeater_causes.py`` traces each repeater back through other
repeaters, hold and port buffers and inverters to the register, port or
block output that drives it. For each bus: the repeaters as built, by
step; the share of its wire on each pair of layers; the slew and load
misses on its nets with the repeaters out; and the repeaters that
``repair_design`` and the setup repair put back on the stripped placement,
at the flow's default and aimed at sign-off. The setup repair aimed at
sign-off added none: on a fixed placement it took the miss to be out of
reach and stopped.

.. list-table:: Buses of release 1.1 (make recovery-cause)
   :header-rows: 1

   * - Bus
     - Bits
     - Repeaters
     - M2-M3 / M4-M5 / M6-M7 %
     - Slew, load misses
     - Back, default
     - Back, aimed
   * - ``u_mem_port0.r_data_q``
     - 512
     - 1,291
     - 27 / 47 / 26
     - 446, 46
     - 1,071
     - 538
   * - ``u_mem_port1.r_data_q``
     - 512
     - 1,271
     - 34 / 42 / 24
     - 372, 37
     - 1,086
     - 527
   * - slices' ``res_row``
     - 256
     - 1,112
     - 38 / 50 / 13
     - 355, 0
     - 458
     - 134
   * - ``u_steer.slice_row``
     - 128
     - 1,092
     - 27 / 41 / 31
     - 657, 124
     - 854
     - 419
   * - ``u_steer.slice_key``
     - 128
     - 915
     - 27 / 40 / 33
     - 658, 78
     - 730
     - 312
   * - ``m_axi_mem1_rdata``
     - 512
     - 859
     - 13 / 22 / 65
     - 0, 0
     - 682
     - 28
   * - slices' ``res_payload``
     - 256
     - 795
     - 30 / 50 / 19
     - 346, 56
     - 446
     - 202
   * - ``m_axi_mem0_rdata``
     - 512
     - 783
     - 13 / 21 / 66
     - 0, 0
     - 787
     - 174
   * - ``scan_en``
     - 1
     - 631
     - 80 / 19 / 1
     - 46, 1
     - 234
     - 160
   * - ``u_merge.tdata_q``
     - 256
     - 610
     - 23 / 47 / 30
     - 71, 0
     - 376
     - 257
   * - slices' ``ring_out_data``
     - 107
     - 485
     - 28 / 44 / 28
     - 76, 0
     - 327
     - 160
   * - ``u_steer.slice_hash``
     - 64
     - 388
     - 31 / 38 / 31
     - 302, 3
     - 297
     - 148

The R data registers each drive two slices, one across the spine, and the
steering registers drive all four. On every such bus the repeaters were
put in for slew and load at the placer's overflow and for the crosstalk
rule, not for setup: with the repeaters in, the paths from
``u_mem_port1.r_data_q`` and ``u_steer.slice_row`` to the slices' pins
have 425 ps and 315 ps of slack after the tree. ``scan_en`` reaches every
scan flop; its slew sets its tree, and its setup is not timed outside
shift.

What does need time is a handful of control nets from late ports. With the
repeaters out, the failing ends group by start point: ``m_axi_mem*_rvalid``
(550 ps input delay) to the 512 enables of each R register and to its clock
gate, ``m_axis_result_tready`` (500 ps) to the merge's skid buffers,
``m_axi_mem*_arready`` to the request buffers, the slices' ``probe_ready``
to the steering registers, and the core reset's synchronizer to every
register with a synchronous reset. These need buffer trees, not chains on
every data bit.

Ports
-----

The flow's constraints drive every input with ``BUFx2_ASAP7_75t_R`` and
load every output with 4 fF, which is what the specification's port table
gives, so repair assumed neither a kinder nor a harsher port. The flow
also puts a ``BUFx3`` on every port (1,781), and repairs keep 500 of them.
At the memory ports' pins those buffers stand over the north slices, where
M7 is the only layer of the top.

What this leaves for release 1.2
--------------------------------

- Aim every step at sign-off by tables (the router's timing aim), so
  that no repair buffers against crosstalk that no limit asks for.
- Keep none of the placer's repairs: buffering starts from the settled
  placement.
- Repair setup after the tree first by sizing and restructuring, and buffer
  only what that leaves failing, so that the trees go where the control
  nets need them.
- Give long nets the layers that they take only where the router keeps
  them without detours.

The first placements and routes of release 1.2 are in
``runs/engine_recovery_1_2.rst``.
