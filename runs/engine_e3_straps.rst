Engine run e3: M5 and M6 strap pitch in the spine
==================================================

Run e2 left the spine's M5 and M6 straps at one VDD and VSS pair every
10.8 um, to keep M5 and M6 open for the spine's east-west wiring. Our own
static IR estimate of that run dropped 3.58% on VDD, against the top's share
of 2.0% at full load (2.5% at the 1.25 times full load that the estimate
uses). The worst nodes were the M1 rails of clock gates in ``u_delay``, at
x = 99.7, y = 131.5, and the average drop was only 3.25 mV, so the loss lay in
the rails and not in the upper grid.

The estimate feeds each bump's 16 um pad as a source of 0.7 V
(``flow/hjp_engine/bumps.py``, 14 VDD and 14 VSS bumps on a 50 um pitch). It
charges each slice 25 mW, which is our guess until the slice's own power run
exists, each filter macro the requirement's 4 mW, and the top's cells their
power at an activity of 0.2, all times 1.25. The figures are estimates.

Fix
---

The M5 and M6 pairs now repeat every 5.4 um, which halves the longest M2 rail
run to a via stack. They cost 7.4% of the M5 tracks in the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - M5 and M6 pitch (um)
     - VDD worst
     - VSS worst
     - VDD average
     - Setup WNS (ns)
     - Overflow
   * - e2
     - 10.8
     - 25.0 mV, 3.58%
     - 18.7 mV, 2.67%
     - 3.25 mV
     - 0.023
     - 4
   * - e3
     - 5.4
     - 11.4 mV, 1.63%
     - 10.9 mV, 1.56%
     - 2.53 mV
     - 0.020
     - 5

In run e3 the worst VDD nodes are a clock gate in ``u_probe_in`` (0.6886 V)
and the slice ``u_slice0`` (0.6887 V). The voltage file lists each slice as
one node at its centre, so the drop inside a slice is left to the slice's own
analysis (0.4% of the limit). Current density was not checked.
