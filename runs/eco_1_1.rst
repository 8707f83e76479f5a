ECO of release 1.1: the entry-wait counter
==========================================

Release 1.1 adds ``ENTRY_WAITS`` to each slice node and sets the slice's
revision in ``ID`` (interface specification, Register ring). It was made as
an ECO on the routed slice of release 1.0: ``make eco`` applies the patches
in ``eco/`` to copies of ``rtl/`` and ``tb/``, synthesizes the added logic
alone (``eco/entry_waits.sv``) and runs ``flow/eco/slice_eco.tcl`` on the
slice's 1.0 database. The engine's own database is taken as it is,
extracted and merged again with the new slice. The plan of the change is in
the plan (Entry-wait counter) and its review in the Design review.

Runs
----

Five ECO runs were needed before sign-off passed. Each took about three
minutes to the routed, extracted slice, and was judged by the flow's timing
report and then by sign-off.

#. The added logic was first synthesized against a 1,000 ps clock with
   500 ps on each side of every tap. Synthesis met that with a ripple
   incrementer, and the counter's 32 flops hung on the new gate's output
   with a slew of 377 ps. The routed slice missed setup by 451 ps from
   ``wait_count[0]`` to ``wait_count[31]``. We built the logic for 650 ps,
   since nothing repairs it after placement, with its taps at their real
   arrival, and gave the gated clock a BUFx8 as each 1.0 counter has.
#. The fan-out of the read select broke the slew limit on 40 pins (374 ps
   against 320). Synthesis now holds fan-out to 8 and slew to 150 ps. The
   worst path was then ``ar_ready`` through the grant into ``wait_q``,
   -118.7 ps: ``wait_q`` sat on the counters' leaf, whose clock comes
   about 115 ps before ``alloc_q``'s. ``wait_q`` now takes ``alloc_q``'s
   clock, and its D is one NOR2 after the grant.
#. ``u_pend_gate``'s enable, which the ECO taps for the issue request,
   missed setup by 5.1 ps, because the stub to the new logic loaded a net
   driven across the slice. The request is now tapped through a BUFx2
   placed beside the gate. The flow's report then read +6.4 ps of setup
   and +9.4 ps of hold (slice run 16: +10.0 and +9.4 in the same report).
#. Sign-off failed parasitics, power and IR: the 33 new flops had been
   created with bare brackets in their names, where the database escapes
   them, so the extracted parasitics of 68 nets on their pins were not
   found again. Routing, LVS, equivalence and the gate-level bench passed
   on that layout. The names are now escaped. Its worst hold, +2.1 ps at
   FF, was on the scan link from the last counter flop into
   ``u_node.snapshot[7]``, and +4.3 ps on the link into ``wait_q``: the
   counter's flops are clocked one gate and one buffer later than either.
   Each such link now has a BUFx2 beside the flop that it feeds.
#. The fifth run added 208 cells and moved or removed none.

The ECO's report (``build/eco/hjp_slice/eco_report.txt``) lists every added
cell with its place and its distance from its target, every tap, the
removed fill, the chain link and every rerouted net:

.. code-block:: text

   START 54188 cells
   ADDED 206 cells, 33 of them flops
   FILL REMOVED 653
   SCAN 33 flops after u_node.snapshot\[24\]$_DFFE_PP_, before u_node.snapshot\[7\]$_DFFE_PP_
   HOLD BUFFERS 2, ADDED 208 cells in all
   REROUTED 256 nets
   MOVED 0 cells, REMOVED 0 cells besides fill

The counter lies in a block of about 13 by 9 um beside the ring node's
snapshot registers at the slice's spine edge, and the tap buffer beside the
issue unit 55 um to the east. The picture (``runs/eco_slice_area.png``,
written by ``make eco-slice`` as ``eco_area.png``) shows every placed cell of
that part of the slice and only the wires of the nets that reach an added
cell: the dense cluster at the lower left is the counter and its read
select, and the long wires run to the tapped registers and the issue unit.

Engine
------

The engine's ECO copies the routed database of release 1.0 into a flow
variant of its own and runs the flow's last step on it with the new slice
views, which extracts and times it again and merges its GDS with the new
slice. Its DEF and netlist came out equal to release 1.0's byte for byte
(``make eco-engine-same``). Sign-off's frozen check cannot judge that: it
stops with "frozen.start is the final layout itself", and the goals on its
figures (cells added, moved and removed, nets rerouted) then have no figure.
These stand in ``signoff/pending`` with reasons that start with 'tool:',
and ``make eco-engine-same`` stands in for them. It failed on a copy of the
DEF with one line added.

The first whole sign-off of the engine's ECO also failed the planted fault
of an SRAM enable held high: the patch damages ``rtl/``, while the ECO's
bench reads the patched copies under ``build/eco/src``. The fault now makes
those copies again, and the faults check then caught 12 of 12.

Sign-off of the ECO
-------------------

Both runs below are of this session's ECO build, with ``--record``.

.. code-block:: text

   SIGNOFF PASS hjp_slice_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF FAIL hjp_engine_eco (not signed off): 29 passed; failed: frozen, goals, faults; not applicable: antenna, record

The slice's frozen check passed with 208 cells added and none moved,
removed or resized, and its goals (cells added at most 235, none moved or
removed, die area) passed. The engine's goals failed on the pending
throughput goal and on the four figures of the frozen check.

.. list-table:: Before and after (sign-off of release 1.0 and of the ECO)
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Engine 1.0
     - Engine 1.1
   * - placed cells
     - 22,217
     - 22,425
     - 39,085 (127,953 in all)
     - 39,085 (128,785 in all)
   * - setup, SS / TT / FF (ps)
     - +15.5 at SS
     - +13.0 / +107.4 / +154.6
     - +33.2 at SS
     - +33.2 / +144.5 / +201.0
   * - hold, SS / TT / FF (ps)
     - +7.9 at FF
     - +23.4 / +17.6 / +7.9
     - +6.9 at FF
     - +15.5 / +11.5 / +6.9
   * - power at full load (sign-off, typical)
     - 26.7 mW
     - 26.8 mW
     - 161.4 mW
     - 161.6 mW
   * - static IR drop at full load
     - 0.314%
     - 0.314%
     - 1.939%
     - 1.943% (sum 2.257%)

The 1.0 figures are those of slice run 16 and engine run 13 as the release
1.0 run reproduced them; sign-off recorded only the worst corner then. The
idle and one-slice shares of power come from the project's power check in
the release run (``doc/releases.rst``, Release 1.1).
