Engine run e1: memory-port pins and M7 over the north slices
=============================================================

The first placements of the engine ran before its netlist existed, on a test
netlist with the engine's ports, four ``hjp_slice`` instances and the four
filter macros, and on a provisional slice abstract of 156 x 53 um. They tested
the layout scripts, and their timing means nothing. Their congestion does,
because it comes from the pins and the slices, which the real netlist shares.

Cause
-----

In run e1a the pin placer put the 572 pins of each memory port at one track
apart and packed them toward their loads at the spine centre, instead of over
the east half of ``u_slice0`` and the west half of ``u_slice2``. Over a slice
M7 is the only signal layer, so every one of those wires takes an M7 track
straight down to the spine. The global-route estimate overflowed there::

    Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
    M7       1032422  223939    21.69%       0 /  3 / 33228
    Total    4277352  975426    22.80%       4 /  4 / 33898

An earlier try of the same run also sent the memory buses sideways through
the 1.08 um margin between the north slices and the die edge, where M2, M4 and
M6 were open.

Fix
---

- ``flow/hjp_engine/pins.tcl`` places every pin itself, evenly over the free
  tracks of its region, after the grid, so that no pin lands under a strap.
  The memory ports now take every second free M7 track.
- ``flow/hjp_engine/blockages.tcl`` carries the M1 to M6 blockage over each
  slice out to the die edge where the slice meets the core edge.
- ``flow/hjp_engine/fastroute.tcl`` keeps 90% of M7 for the router (0.10
  adjustment), against 75% on M2 to M6.

The pin change and the M7 adjustment were made together, so their shares of
the improvement are not separated.

.. list-table::
   :header-rows: 1

   * - Run
     - Memory-port pins
     - M7 overflow
     - Total overflow
   * - e1a
     - pin placer, packed toward loads
     - 33228
     - 33898
   * - e1b
     - script, every second free track
     - 0
     - 9
