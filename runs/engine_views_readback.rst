Engine views read back against sign-off
=======================================

We wrote the engine's abstract, its three timing views and its die-level
constraints from engine run 10 with ``make engine-views``, and read them
back with ``make check-views`` in a wrapper that holds one engine. The
wrapper was timed in the router's timer under the func constraints, one
corner per session, and compared port by port with the engine's sign-off
of run 10 in func mode (setup 32.9 ps, hold 8.5 ps).

The check passed with 26 items. The abstract matched the DEF on all 1,796
signal pins (layer, edge and shape), and every port check that sign-off
timed had its arc in the views.

Worst port figures
------------------

.. list-table:: Slack in ps, sign-off against read-back
   :header-rows: 1

   * - Corner
     - Input setup (``m_axi_mem0_arready``)
     - Input hold
     - Output setup (``m_axi_mem0_arvalid``)
     - Output hold (``m_axi_mem1_arid[6]``)
   * - slow
     - 32.9 / 34.0
     - 24.0 / 22.7 (``m_axi_mem0_rdata[99]``)
     - 117.2 / 79.3
     - 139.9 / 105.3
   * - typical
     - 144.9 / 145.3
     - 16.5 / 15.7 (``m_axi_mem1_rdata[54]``)
     - 207.5 / 182.9
     - 94.2 / 71.2
   * - fast
     - 202.6 / 202.7
     - 8.5 / 7.4 (``m_axi_mem1_rdata[54]``)
     - 258.8 / 239.8
     - 68.6 / 50.6

Differences
-----------

.. list-table:: Read-back minus sign-off over all ports with a figure (ps)
   :header-rows: 1

   * - Corner
     - Input hold, median (range)
     - Output setup, median (range)
     - Output hold, median (range)
   * - slow
     - -1.3 (-35.8 to +14.6)
     - -35.5 (-45.0 to -7.2)
     - -28.1 (-34.9 to -3.0)
   * - typical
     - -0.9 (-100.8 to +9.4)
     - -23.1 (-29.8 to -5.3)
     - -18.9 (-23.4 to -3.1)
   * - fast
     - -1.1 (-81.2 to +5.6)
     - -18.3 (-22.7 to -4.2)
     - -15.0 (-18.5 to -2.6)

- Outputs read worse by about the spread of early and late arrival at the
  reference register. Sign-off credits the part of the tree that the launch
  register shares with the reference register (29.7 ps for
  ``m_axis_result_tdata[57]`` at the slow corner), and the view cannot, so
  the check bounds outputs by that spread (64.9, 44.3 and 34.7 ps).
- Sign-off lists one path for each endpoint, so an input's figure there is
  the worst path into a register that the port dominates, not always the
  port's worst. ``m_axi_mem1_rvalid`` reads 42.9 ps of hold at typical
  against 143.7 listed. A flat session of our own gives 39.0 ps to
  ``u_mem_port1.r_data_q[139]``, whose listed path starts at
  ``m_axi_mem1_rdata[139]``. Inputs are therefore failed only where the
  read-back is better than sign-off by more than the tolerance.
- The slices' scan inputs read up to 14.6 ps more hold at the slow corner
  (``scan_in[12]``), 9.4 ps at typical and 5.6 ps at fast. We have not found
  the cause. The check's tolerance of 15 ps covers it.
- The raw resets are bounded by a maximum delay that ignores the clock
  latency, which a view's recovery check cannot hold. They read 111 to
  163 ps more and are left out of the comparison.
- The reference registers differ from sign-off's, because our sessions read
  the layout flow's SPEF and sign-off extracts its own. The midpoints agree
  within 1.2 ps at the slow corner (421.2 against 420.1 ps).

Fault
-----

``tests/faults/drop_view_arc.py`` removed the setup check of
``m_axi_mem0_arready`` from a copy of the slow view. The check then failed
twice, with "no setup check at m_axi_mem0_arready" and with no check at
that port in the read-back. The same damage is the engine's sign-off
fault, which sign-off caught (faults, 1 of 1 items).

Not checked
-----------

- Shift and mbist modes were not read back, and sign-off's figures of those
  modes were not compared.
- The slice's views were not read back, and the slice's LEF was not
  compared with its DEF by this check.
- The slices' chain outputs (``scan_out[4]`` to ``scan_out[15]``) have no
  arcs in the views, so shift timing at the die level is not covered.
- No die-level tool has read the views.
