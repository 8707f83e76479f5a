Release 1.2: the top laid out again
===================================

Release 1.2 lays out the top again from the RTL and synthesis of release
1.1, on the slice of release 1.1, with the outline, pins and slice positions
unchanged. The causes of release 1.1's repeaters are in
``runs/engine_repeaters_1_2.rst``. We judged each change at the clock tree
and global route, and routed the runs that looked closed. The runs are
lettered in order. Each ran the whole flow of the top from the floorplan in
a folder of its own, with the settings named, at four to eight threads;
counts come from ``scripts/cell_classes.py`` on the routed DEF, timing from
the flow's report on extracted wires (setup at SS, hold at FF, both corners
in one session).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Settings, on top of release 1.1's
     - Repeaters
     - Hold buffers
     - Placed
     - Setup, hold (ps)
     - Result
   * - E
     - timing aimed at sign-off, no placer repairs, nets of 30 um and more
       kept on M4 to M7
     - 18,098
     - 809
     - 41,923
     - not extracted
     - 14,537 layout faults after detailed routing (shorts where the
       router detoured)
   * - G
     - timing aimed at sign-off, no placer repairs
     - 16,081
     - 1,075
     - 40,225
     - +11.7, +5.2
     - setup repair after the tree put 12,400 buffers in at once
   * - H
     - E, setup repaired by sizing first, no port buffers
     - 7,304
     - 3,163
     - 33,507
     - not extracted
     - layout faults after detailed routing, as E
   * - J
     - G, setup repaired by sizing first, no port buffers
     - 9,754
     - 2,961
     - 35,758
     - +22.9, -1.4
     - hold buffers on every input port's register
   * - K
     - J with port buffers
     -
     -
     -
     -
     - global route left 4 edges over capacity and stopped
   * - L
     - J, signal wires priced at M4 and M5
     - 7,634
     - 2,963
     - 33,632
     - +8.4, +4.1
     - setup 5 ps worse on extracted wires than on the global route
   * - M
     - J, nets of 60 um and more kept on M4 to M7
     -
     -
     -
     -
     - detailed routing stopped with 63,622 violations after 14 passes
   * - N
     - J, hold repair with the delay cells HB1 to HB4
     - 9,756
     - 3,022
     - 35,825
     - +22.3, +1.6
     - hold repair chose HB1, no slower than BUFx2
   * - O
     - N and M
     -
     -
     -
     -
     - detailed routing stopped with 120,698 violations after 4 passes
   * - P
     - L, buffers on input ports, hold with HB3 and HB4, setup to 30 ps
     - 9,431
     - 1,056
     - 33,534
     - +38.2, -0.1
     - one register short of hold on extracted wires
   * - Q
     - P without port buffers
     -
     -
     -
     -
     - the second setup pass put 10,458 buffers in; stopped at global route

Runs A, C and D, which left the timing aim as it was, stopped after
placement: ``repair_design`` put 8,243 buffers in with the placer's repairs
off, and the placer's repairs alone 14,233 in run D.

What decided
------------

- Aiming every step at sign-off's timing took the crosstalk rule out of the
  repairs. Alone (run G) it moved the buffers from placement to the setup
  repair after the tree, which rebuffered most nets on failing paths in one
  pass.
- Repairing setup by sizing and restructuring first, then buffering what
  is left, halved the setup repair's buffers (J against G).
- Keeping long nets on M4 to M7 by rule cut repeaters further (H), but the
  router then detoured and left shorts (E, H) or never finished (M, O) at
  30 and 60 um alike. Pricing the wires at M4 and M5 without the rule gave
  most of that gain (L) and routed clean, though setup then read 5 ps worse
  on extracted wires than on the global route, so setup is repaired to 30
  ps in hand.
- Without port buffers the input ports' registers need two or three hold
  buffers each (J, L, N). They sit behind clock gates and are clocked up to
  40 ps after the port budget's reference register at the fast corner. A
  buffer on each input port gives most of that hold, and the delay cells
  HB3 and HB4 the rest (P against Q). The ``u_probe_in`` registers were
  still up to 0.1 ps short on extracted wires.
- On run P's routed database, ``flow/hjp_engine/post_route.tcl`` repaired
  setup and hold once more on extracted wires: 30 hold buffers took hold
  from -0.15 to +8.4 ps, and setup stayed at +38.3 ps. The same repair
  with its limit repair on put 773 buffers on nets into the slices for
  crosstalk and 1,186 hold buffers to a 10 ps margin, so it runs without
  the limit repair and pads only the ends that miss. The slices' scan
  outputs broke the slew limit by up to 880 ps, since the flow's
  constraints hold them constant and repair leaves their nets alone; a
  buffer beside each of the twelve pins cured that.

Release runs
------------

Run R had run P's settings with the slices' scan outputs buffered, the
first global route allowed to end with a few edges over capacity at the die
edge (it left two, and five after the repair's incremental route, which
detailed routing settled with no violation), and the repair after routing
in the detailed routing step. It placed 33,466 cells with 8,986 repeaters
and 1,401 hold buffers, at +30.4 ps of setup and +8.1 ps of hold on
extracted wires. Flat timing then read +7.26 ps of hold at the fast corner,
0.04 ps under release 1.1's +7.30 ps:

::

  FAIL fast: worst hold slack 7.26 ps (at least 7.30 ps)

The path runs from ``ring_in_addr[4]`` to ``u_regs.ring_delay_packet[0][36]``.
Flat timing takes the port budget against the reference register that the
engine's views name (``u_regs.ring_delay_packet[1][2]``, 236.6 ps at the fast
corner), while the layout's sessions take the register nearest the mean
arrival, 241.4 ps, where the same path reads +12.0 ps. Run S gives every
ring input that reads under 14 ps after the repair a BUFx2 behind its first
cell (four did), and flat timing then read +9.27 ps.

Sign-off of run S passed every check but three: the throughput goal
(pending), the two faults of the views' read-back, whose expected port
figures come from that sign-off, and the electrical check:

::

  fail port_buffers: 9 ports meet logic with no buffer or pad between:
  m_axi_mem0_arvalid, ring_out_addr[0], ring_out_addr[4], ring_out_hops[1], scan_out[0] and 4 more

With buffers on the inputs alone, some outputs were left driven by logic.
Run T, release 1.2's layout, gives every output that logic drives a BUFx4
beside its pin after global routing (292 of them) and keeps each output's
driver from the later repairs. It started again from run S's clock tree,
since only the global route's hook changed. Its sign-off slack and
electrical checks passed (setup +35.9 ps, hold +9.3 ps, ``--only
slack,electrical``), and flat timing read +34.45 ps and +9.37 ps. The
views' read-back then passed in every mode once it allows a port to read
better than sign-off by 6% of its slack: ``scan_in[14]`` read 285.0 ps of
hold at the slow corner in shift against sign-off's 269.5 ps, because
sign-off takes the slices by their functional views in shift too.

.. list-table:: The top before and after (scripts/cell_classes.py, make check-flat-timing)
   :header-rows: 1

   * - Figure
     - Release 1.1 (engine run 13)
     - Release 1.2 (run T)
   * - placed cells
     - 39,085
     - 33,713
   * - repeaters, every buffer the flow inserts
     - 14,983
     - 9,241
   * - of them, port buffers
     - 500
     - 1,658 (1,366 inputs, 292 outputs)
   * - hold buffers
     - 1,001
     - 1,387
   * - cell area (um2)
     - 5,354.6
     - 5,189.9
   * - setup and hold on extracted wires, flow's report (ps)
     - +31.9, +8.6
     - +31.0, +8.6
   * - flat timing, setup at SS and hold at FF (ps)
     - +31.66, +7.30
     - +34.45, +9.37

.. list-table:: Repeaters by bus, before and after (scripts/cell_classes.py)
   :header-rows: 1

   * - Bus
     - Bits
     - Release 1.1
     - Release 1.2
   * - ``u_mem_port0.r_data_q``
     - 512
     - 1,291
     - 833
   * - ``u_mem_port1.r_data_q``
     - 512
     - 1,271
     - 831
   * - slices' ``res_row``
     - 256
     - 1,112
     - 245
   * - ``u_steer.slice_row``
     - 128
     - 1,092
     - 618
   * - ``u_steer.slice_key``
     - 128
     - 915
     - 461
   * - ``m_axi_mem1_rdata``, port buffers included
     - 512
     - 859
     - 512
   * - slices' ``res_payload``
     - 256
     - 795
     - 342
   * - ``m_axi_mem0_rdata``, port buffers included
     - 512
     - 783
     - 524
   * - ``scan_en``
     - 1
     - 631
     - 341
   * - ``u_merge.tdata_q``
     - 256
     - 610
     - 955
   * - slices' ``ring_out_data``
     - 128
     - 485
     - 216
   * - ``u_steer.slice_hash``
     - 64
     - 388
     - 199

The R data registers still carry 1.6 repeaters a bit to their two slices,
and ``u_merge.tdata_q`` gained some: the result registers stand on average
110 um east of the west output pins that they drive, that wire is now
buffered by the setup repair where the placer's repairs buffered it before,
and each output now has its port buffer as well. The release
build is ``make recovery-engine`` at four threads, and the release run's
fresh checkout built the same DEF byte for byte.
