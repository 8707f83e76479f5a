Engine run r6: first partial sign-off
=====================================

The routed engine of run r6 went through the sign-off command's slack,
electrical and clocks groups alone::

    signoff run signoff/hjp_engine.toml --only slack,electrical,clocks --out build/signoff_engine_timing

It read the final DEF of run r6 and the slice views written from the routed
slice, extracted the engine afresh and timed every mode at SS, TT and FF.
The slices are timed by their Liberty views, not flat, and paths through the
filter macros rest on their typical-only views, so those figures are
estimates.

::

    PASS  electrical   19 of 19 items passed, 204 s
    FAIL  slack        59 of 63 items passed, 204 s
            fail output_setup/func/SS: -0.14203 ns (at least 0), u_slice2/scan_out[2] to scan_out[12]; 4 of 415 endpoints miss, by 0.3452 ns in all
            fail setup/func/SS: -0.008719 ns (at least 0), scan_in[10] to u_slice2/scan_in[0]; 1 of 9689 endpoints miss, by 0.008719 ns in all
            fail output_setup/mbist/SS: -0.14203 ns (at least 0), u_slice2/scan_out[2] to scan_out[12]; 4 of 415 endpoints miss, by 0.3452 ns in all
            fail setup/mbist/SS: -0.008719 ns (at least 0), scan_in[10] to u_slice2/scan_in[0]; 1 of 9689 endpoints miss, by 0.008719 ns in all
    PASS  clocks       33 of 33 items passed, 912 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, run r6
     - Limit
   * - setup slack, func and mbist at SS
     - -142.0 ps (scan ports), +6.0 ps elsewhere
     - 0
   * - setup slack, shift at SS
     - +401.3 ps
     - 0
   * - hold slack, all modes at FF
     - +9.4 ps
     - 0
   * - clock skew at the registers
     - 16.5 ps
     -
   * - port skew
     - 5.6 ps
     - passed
   * - clock pin slew at TT
     - 38.1 ps
     - 60 ps
   * - mean clock arrival, ``clk_core``, SS / TT / FF
     - 428 / 307 / 239 ps
     -

Failing paths
-------------

All five failing endpoints are scan ports of the far slices. In func and
mbist the specification's limits keep the 400 ps budgets on ``scan_in`` and
``scan_out``, so a path from a slice's last scan flop to a top ``scan_out``
port, or from a ``scan_in`` port to a slice, is timed at 1 ns. Inside the
slice every ``scan_out`` is ANDed with ``test_mode``, which is held at 0 in
these modes, but the slice's timing view has no such condition, so the path
stays. The worst one leaves ``u_slice2`` at x = 223.5 um, 223 um from the
west pins::

    u_slice2/scan_out[2] to scan_out[12]   -142.0 ps
    u_slice3/scan_out[2] to scan_out[15]    -87.3 ps
    u_slice0/scan_out[2] to scan_out[6]     -73.1 ps
    u_slice1/scan_out[2] to scan_out[9]     -42.7 ps
    scan_in[10] to u_slice2/scan_in[0]       -8.7 ps

In shift, where these ports are meant to be used, the same paths have over
400 ps to spare. The layout cannot close them at 1 ns by buffering alone,
because the slice's own clock to ``scan_out`` already takes most of the
budget. What would remove them is a condition in the constraints of func and
mbist: ``set_case_analysis 0`` on the slices' ``scan_out`` pins, with the
reason that the slice gates them with ``test_mode``, or a slice view written
with ``test_mode`` held low for those modes.

Outside the scan ports the worst setup path in func at SS runs from
``m_axi_mem1_rvalid`` to the enables of ``u_mem_port1.r_data_q`` with
+6.0 ps, and the worst hold path is ``m_axi_mem1_rdata[85]`` into
``u_mem_port1.r_data_q[85]`` at FF with +9.4 ps.

Not run
-------

Every other group of the sign-off command: placement, macros, grid, routing,
antenna, power and IR of the layout, the DRC and LVS decks, and everything
that reads the RTL or the bench. The power sources of the bumps exist for
the grid and IR checks, but the configuration does not include them yet.
