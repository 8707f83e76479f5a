Engine runs e6 to e10: a region for the filter logic, rejected
==============================================================

In run e5 the filter's bit select failed by 258 ps. The placer had put the
pass registers ``u_filter.f_pass`` at x = 131 um, about 105 um west of the
filter macros, so the whole lookup from the macro outputs ran along the spine
before it reached them. The plan wants the filter's logic beside its macros,
with only the hashes going east and a pass bit coming back.

We tried to hold that logic at the east end with placement regions
(``odb::dbRegion_create`` with a group). Each group took the filter's
registers and every cell in the fan-in of their data pins and of the macros'
inputs, found by ``get_fanin``.

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Cells held
     - Worst non-scan slack (ps)
     - Overflow
   * - e5
     - none
     - 0
     - -258 (filter)
     - 7
   * - e6
     - filter and MBIST, 15 um strip, pin channels and macros
     - 3061
     - -218 (MBIST compare)
     - 12841
   * - e7
     - filter only, same box
     - 2340
     - -147 (MBIST compare)
     - 27795
   * - e8
     - filter only, 40 um strip
     - 2340
     - -162 (MBIST compare)
     - 28200
   * - e9
     - one region per lane, its 12 um pin channel
     - 1140 and 23
     - -250 (scan), filter met
     - 28878
   * - e10
     - one region per lane, 24 um pin channels, cells of both lanes left free
     - 21 and 23
     - -293 (scan)
     - 49763

The regions fixed the filter paths but overflowed global routing thousands of
times, mostly on M2, M4 and M6 over the western filter pair, at x = 235 to
255 um. Over a filter macro M6 is the only horizontal layer, so every wire
that the regions send across a macro lands there. Run e10 held only 44 cells
and still overflowed most, which points at the region boxes themselves
keeping other cells out of the pin channels, as a fence would. We did not
confirm this in the placer.

Runs e9 and e10 also show that the two lanes have almost all of their fan-in
in common. Only 21 and 23 cells came out as belonging to one lane alone. Part
of the overlap is the insert path, which reads copy A and writes the same
block into both copies. Why lane B's own bit select was not claimed by lane B
alone was not found.

We took the regions out (run e12). Without them, and with the slice abstract
written again, the filter path fails by 28.8 ps at most and global routing
overflows 5 times. The MBIST compare of all 512 read bits into one
``u_mbist.mismatch`` register (-95 to -218 ps in these runs) meets in run
e12. It is still a single cycle across four macros and 100 um, and it stays
the first candidate for a pipeline register in the RTL.
