Engine runs e5 and e12: the slice's own timing views
=====================================================

Run e5 replaced our provisional slice model by the timing views that the slice
flow writes from its placed database (``hjp_slice_slow.lib`` and
``hjp_slice_fast.lib``), on the engine netlist of run e4. Run e12 is the same
flow after the slice abstract was written again, and after the filter-region
trial of runs e6 to e10 had been taken out. Clocks are ideal in both.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
     - Top cells
     - VDD drop, 1.25 x load
   * - e4, provisional slice model
     - -20.8
     - -20.8
     - 3.5
     - 4
     - 28373
     - 2.12%
   * - e5, slice views
     - -725.9
     - -30863
     - 14.4
     - 7
     - 37826
     - 1.62%
   * - e12, slice views, new abstract
     - -162.8
     - -3164
     - 5.6
     - 5
     - 38609
     - 1.62%

Every path across a slice pin meets in run e12. The failing endpoints fall
into three groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - Cause
   * - ``scan_out``, and ``scan_en``, ``test_mode`` and ``scan_in`` of
       ``u_slice2`` and ``u_slice3``
     - 10
     - -162.8
     - the flow's constraints time the scan ports at 1 ns with 400 ps each way
   * - ``u_mem_port0`` request skid buffer
     - 191
     - -32.4
     - ``m_axi_mem0_arready`` crosses the north slice on M7 (two 64 to 79 ps
       buffers) and then fans out to 46 load enables
   * - ``u_filter.f_pass[1]``
     - 1
     - -28.8
     - the lane's bit select, about 20 levels deep

The scan paths through a slice combine the 400 ps input and output budgets
with the slice's own path from ``test_mode`` to ``scan_out``, and the scan
ports of the mirrored slices lie at their far ends, 300 um from the west pins.
In shift mode the period is 10 ns, so these paths belong to the constraints of
the flow mode and not to the layout. Without them the worst slack is -32.4
ps, 3.2% of the period.

::

    u_mem_port0.g_request[0].u_skid.main_data[45]$_SDFFE_PP0P_ ... -32.4 (VIOLATED)
     1    6.6   44.0   78.8  657.2 v load_slew17415/Y (BUFx2_ASAP7_75t_R)
     1    7.4   47.6   63.5  720.7 v load_slew17416/Y (BUFx2_ASAP7_75t_R)
    46   31.2   40.6   32.6  911.8 ^ rebuffer12676/Y (BUFx12f_ASAP7_75t_L)

The timing-driven placer added some 12,600 buffers (cells named ``rebuffer``)
in run e5 against the slice views. They raise the top's cell area from 3,832
um2 (run e4) to 4,732 um2 (run e12), which is still only 21% of the spine's
rows.

Not checked: clock tree, routing, DRC, hold after the tree, and the shift and
MBIST modes.
