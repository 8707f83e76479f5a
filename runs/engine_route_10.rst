Engine run 10: the TAP's status capture after freeze
====================================================

Two new bench tests came from the mutants that the engine's bench left
alive. The first times every result of a lone bucket at the pins, from its
R handshake to its handshake on the result output. The interface first
said 10 cycles, and the test measured 9, 10 and 11 cycles for the three
results of a bucket, the same in every slice and with the slice idle or
busy::

    result latency from the R handshake (cycles:results) 9:24 10:16 11:8

The figure in the interface was wrong, not the design, so the statement now
says 11 cycles. With it the test catches the two mutants that ignore the
compare stage in a slice's idle detection, which take 12 cycles for the
last result of a lone bucket.

The second applies ``rst_core_n`` after a BIST run's done and in mid-run.
With ``+mbist_stuck`` a status read in the new run showed::

    fail 11110 done 00000

A slice's controller raises fail at its first differing read, and the top's
only with done, while the interface has fail set together with done. The
TAP now captures each fail bit only with its done bit. This is the one RTL
change since the freeze, in the top alone, so the slice was not built
again.

Engine run 10 is the layout with that change. Its flow reports and flat
timing (``make check-flat-timing``, with slice run 11):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Setup, flow, after routing
     - +7.2 ps
     - +40.0 ps
   * - Hold, flow, after routing
     - +11.5 ps
     - +5.4 ps
   * - Router violations
     - 0
     - 0
   * - Flat timing, setup at slow
     - +24.3 ps
     - +43.6 ps
   * - Flat timing, hold at fast
     - +6.6 ps
     - +6.9 ps
   * - Engine mutants, all and control
     - 93.3%, 75%
     - 96.7%, 80%

The bench's function checks (``--only lock,design,bench,mutants,coverage``)
passed on the RTL of this run before the layout was built.

``make signoff`` then ran every level and both sign-offs in turn. The
slice gave SIGNOFF PASS with 28 checks, its record compared with the
figures of its last recorded run. The engine passed 28 checks with setup
+32.9 ps and hold +8.5 ps, and failed record only::

    fail setup_slack_ns: 0.032934, recorded as 0.011007 (within 0.02)

The recorded figure was engine run 9's, and run 10 is a new layout, so the
engine's sign-off ran once more with ``--record``.

That run (``signoff run signoff/hjp_engine.toml --record``) ended::

    SIGNOFF OPEN hjp_engine (not signed off): 28 passed; open: goals

with setup +32.9 ps, hold +8.5 ps and an IR drop of 1.73% on VDD. The
project's checks of ``make signoff`` passed on the final netlists: SLVT 0%,
96.5% of flops gated, idle cell power 7.2% and one-slice power 30.2% of full
load, flat timing, 16 chains shifting, no unknown control output after
reset, and the BIST and TAP runs. Its IR sum stopped on a missing engine
report, because the recorded run had emptied the report folder while the
checks ran; run again after it, the sum is 2.04% at full load (2.55% at 1.25
times, against 3%).
