Engine runs c1 to c3: clock tree of the engine
==============================================

The engine's tree has three parts. The tree builder makes the register trees
of ``clk_core``, ``clk_ring`` and ``tck``. The slices and the filter macros
come off the tree before it is built (``flow/hjp_engine/pre_cts.tcl``) and
get drivers of their own after it (``flow/hjp_engine/post_cts.tcl``). Timing
is then repaired at both corners against the constraints read again with the
tree in place. These runs used the slice views of the routed slice at the
time and the floorplan of run e12. All figures are at SS unless named.

Balance against the slices
--------------------------

A slice's registers are clocked its own insertion delay after its clock pin.
The hook takes that delay from the slice's timing view, as the mean of the
min and max clock tree paths at the pin's slew (286 ps for ``clk_core`` and
276 ps for ``clk_ring`` at SS). It then compares the slice registers with the
mean arrival at the top's registers and delays the early side by a chain of
BUFx4 buffers behind the root at the spine centre. In every run the slices
came out late, by 125 to 190 ps on ``clk_core`` and about 245 ps on
``clk_ring``, whose top tree is small. The chains of 4 to 6 and 9 buffers
therefore go on the register side.

Cause and fix
-------------

Run c1 put the slice drivers on the output of a root buffer placed at the
spine centre. The tree builder took that buffer for one of its own and moved
it to (139.4, 132.8), so the ``clk_ring`` slice driver ended 133 to 204 um
from the slice pins, which lie at the far ends of the slices::

    slice clock pin u_slice2/clk_ring    arrival  272.2 ps  slew 364.3 ps   204.4 um from clk_ring_slices

Run c1 also hung each filter macro on the net above the nearest ungated leaf.
That net was 26 to 87 um long, and the macros were clocked 125 ps after the
registers (584 against 459 ps), which cost the read paths::

    u_filter.f_pass[*]$_SDFF_PP0_/D    -89.6
    u_mbist.mismatch$_SDFFE_PP0P_/D    -35.0

For run c2 the roots are fixed and marked dont_touch before the tree is built.
``clk_core`` gets one driver for each row of slices beside the root, at 51 um
from each of the four pins. ``clk_ring`` gets one driver for each column of
slices, on the spine between its two pins. The filter macros still came 83 ps
late on a leaf's parent net, and their clock pins saw 175 to 190 ps of slew.
In run c3 each filter copy gets a driver between its two clock pins, fed from
the root through a chain that stops within half a buffer of the register mean.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice registers against top registers, clk_core (ps)
     - Filter macros against registers (ps)
     - Worst clock pin slew, SS (ps)
     - Setup WNS / TNS (ps)
     - Hold (ps)
   * - c1
     - balanced, slice drivers far from the pins
     - +125
     - 364 (slice ``clk_ring``)
     - -209.8 / -1913
     - +7.6
   * - c2
     - +10
     - +83
     - 190 (filter macro)
     - -175.9 / -1549
     - +14.8
   * - c3
     - +12
     - -7
     - 57 (slice ``clk_ring``, 50 at TT)
     - -171.9 / -1492
     - +15.0

After run c3 every failing endpoint but two lies on a scan or ``test_mode``
path that only the flow's constraint mode times. The two are these:

- ``u_filter.f_pass[1]`` at -65.6 ps, from ``u_filter.l_hash`` through the
  lane's three bit selects of 256 and their AND
  (``rtl/engine/probe_filter.sv``, lines 279 and 280), with 250 ps of buffers
  on the hash bits and its launch register clocked 51 ps after its capture.
- The clock gate of the R path of ``u_mem_port1`` at -29.7 ps. Its enable
  comes straight from the ``m_axi_mem1_rvalid`` pin
  (``rtl/engine/mem_port.sv``, line 125: ``r_enable = rvalid || !rst_n``),
  and the gate sits 170 ps ahead of the registers in the tree.

Not checked in these runs: routing, and any corner but SS for the balance.
