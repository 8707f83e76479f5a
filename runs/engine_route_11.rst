Engine run 11: the port's pass-through, and placed cells by class
=================================================================

Run 11 is the engine with two changes since run 10, on the slices of slice
run 14.

- RTL: the request buffer of each memory port hands a read from an empty
  buffer to the arbiter in the cycle that the slice offers it (plan,
  Throughput and sizing). The workload's accounting showed an entry held 132
  cycles where three registers give 131. Synthesis gives 22,737 cells for
  the top, 175 more than before, from the buffer's bypass multiplexers.
- Flow: hold on the scan inputs is repaired to 6 ps after the functional
  endpoints are repaired to 15 ps, and the chains are stitched by clock gate
  (27 groups in the top), as in the slice (``runs/slice_route_14.rst``).

Cells by class
--------------

``scripts/cell_classes.py`` counts the final DEFs by class. Fill, taps and
decaps are left out of the placed count.

.. list-table::
   :header-rows: 1

   * - Class
     - Top, run 10
     - Top, run 11
     - Slice, run 11
     - Slice, run 14
   * - logic
     - 16,637
     - 16,748
     - 14,149
     - 14,046
   * - flops and lockup latches
     - 5,960
     - 5,960
     - 4,826
     - 4,826
   * - clock gates
     - 29
     - 29
     - 56
     - 56
   * - clock tree
     - 280
     - 283
     - 254
     - 302
   * - repeaters
     - 14,180
     - 15,194
     - 1,398
     - 1,295
   * - hold buffers
     - 3,389
     - 928
     - 1,454
     - 493
   * - tie cells
     - 9
     - 8
     - 331
     - 331
   * - port buffers
     - 543
     - 571
     - 979
     - 973
   * - scan output gates
     - 4
     - 4
     - 3
     - 3
   * - placed
     - 41,031
     - 39,725
     - 23,450
     - 22,325

The engine places 4 x 22,325 + 39,725 = 129,025 cells, down from 134,831.
The hold buffers of both levels went from 9,205 to 2,900.

The top's repeaters carry these buses (run 11; the wire is that driven by
the repeaters):

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Repeaters
     - Wire (um)
   * - ``u_mem_port0.r_data_q`` to slices 0 and 1
     - 512
     - 1,305
     - 38,521
   * - ``u_mem_port1.r_data_q`` to slices 2 and 3
     - 512
     - 1,298
     - 38,698
   * - ``m_axi_mem1_rdata`` pins to the R register
     - 512
     - 1,104
     - 21,546
   * - ``u_steer.slice_row`` to four slices
     - 128
     - 1,099
     - 45,387
   * - ``m_axi_mem0_rdata`` pins to the R register
     - 487
     - 1,097
     - 22,635
   * - slices' ``res_row`` to the result merge
     - 254
     - 1,042
     - 21,806
   * - ``u_steer.slice_key`` to four slices
     - 128
     - 944
     - 40,118
   * - slices' ``res_payload`` to the result merge
     - 254
     - 741
     - 20,685
   * - ``scan_en`` to the top's scan flops and the slices
     - 1
     - 649
     - 6,480
   * - slices' ``ring_out_data`` to the next node
     - 128
     - 481
     - 14,400
   * - ``u_merge.tdata_q`` to the west pins
     - 256
     - 449
     - 20,034
   * - ``u_steer.slice_hash`` to four slices
     - 64
     - 401
     - 16,331

The R data comes down 60 um from the north pins over slices 0 and 2 to its
pin register in the spine, and goes on to the pins of two slices about 100
um apart, at 1 GHz with 450 ps behind the port budget. The probes and
results cross the 165 um from the west pins to the slices' pins at the
centre channel. Both follow from the pin edges that the specification fixes
and from the slices' pins standing together at the centre. The ring's pins
lie 50 um from each slice's centre end, so each hop crosses the spine, and
the hop from slice 1 to slice 2 also crosses the centre channel, about 200
um of wire.

We checked whether the timing-driven placement had put in more repeaters
than timing needs. A copy of run 11 placed with the placer's repairs left
out (``GPL_KEEP_OVERFLOW = 0``) had 8,583 repeaters after placement, at a
worst slack of -218 ps against -52 ps. Repair after the clock tree put
7,489 back, 14,743 in all, at +9.8 ps against run 11's -0.5 ps at the same
step. The repeaters are needed at these lengths, so the flow keeps them.
That copy was not routed.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - setup, flow at route (ps)
     - +40.0
     - +10.4
   * - hold, flow at route (ps)
     - +5.4
     - +10.0
   * - setup, sign-off (ps)
     - +32.9
     - +15.0
   * - hold, sign-off (ps)
     - +8.5
     - +7.8
   * - router violations
     - 0
     - 0

The worst setup path of run 11 runs from ``m_axi_mem0_rvalid`` through the
load enable of the 512 R data registers, where run 10's ran from
``m_axi_mem0_arready`` into the request buffer. The global route after the
last repair left one gcell edge over its tracks, as in run 10, and detailed
routing finished with no violation. The sign-off figures here are from a
timing-only run (``--only slack,electrical,clocks``).
