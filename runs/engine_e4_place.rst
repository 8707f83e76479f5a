Engine run e4: placement of the second engine netlist
======================================================

Run e4 is run e3's flow on the engine netlist that synthesis wrote next
(22,935 cells, 5,959 flops, 97% RVT and 3% LVT). Slice timing is still our
provisional model, and clocks are ideal.

::

    worst slack max -20.816
    tns max -20.816
    worst slack min 3.531
    top cells 28373, cell area 3831.5 um2, row area 22497.3 um2, rows 17.0% full

One endpoint fails setup, by 2.1% of the period, inside the 5% that this round
aimed at. The path runs from the filter's lookup hash register
``u_filter.l_hash[19]`` through the bit select into ``u_filter.f_pass[0]``.
Placement repair left two INVx1 cells on the hash bit with fanouts of 8 and
9, and their slew reaches 193 ps::

     8   12.288  193.494  105.769  201.297 ^ rebuffer4331/Y (INVx1_ASAP7_75t_R)
     9   14.148  185.371  153.757  355.054 v rebuffer4330/Y (INVx1_ASAP7_75t_R)

Those two cells take 260 ps of the 983 ps arrival, so the path wants sizing
rather than a floorplan change. The flow runs timing repair only after the
clock tree. The next paths are the ``m_axi_mem0_arready`` skid-buffer enables
of run e2, now at +31.8 ps, and lane 1's filter path at +31.9 ps.

The global-route estimate overflowed 4 times, all on M6::

    M6              493374        163044           33.05%             1 /  0 /  4
    M7             1516137        262935           17.34%             0 /  0 /  0

Our IR estimate (assumptions as in run e3) gives 14.8 mV, 2.12%, on VDD and
13.7 mV, 1.95%, on VSS at 1.25 times full load, that is 1.7% and 1.6% at full
load. The worst nodes are again clock gates of ``u_delay`` that the placer put
side by side in one row.

``check_setup`` on the placed design lists ``scan_out[4]`` to ``scan_out[15]``
as unconstrained, because the provisional slice model has no arcs on its scan
pins, and the three raw resets as inputs without an input delay, which the
constraints bound by ``set_max_delay`` instead.

Left open
---------

- Clock tree, with the ``clk_core`` root at the spine centre, routing, DRC and
  sign-off of any kind.
- The slice's power for the IR estimate. Its timing views came in run e5.
- The slice abstract has no ``SYMMETRY`` statement, so by its LEF only R0 is
  allowed. The MX, MY and R180 copies need ``SYMMETRY X Y`` in the abstract.
- The probe and result pins of the mirrored slices lie over the western filter
  pair (run e2).
