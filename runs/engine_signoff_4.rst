Engine sign-off runs 3 and 4: SIGNOFF OPEN on the throughput goal
=================================================================

Sign-off run 3 read engine run 8 (``signoff run signoff/hjp_engine.toml
--record``). It passed 25 checks with setup +29.6 ps, hold +9.0 ps and an
IR drop of 1.73%, and failed four:

- electrical, at every mode's slow corner::

      fail slew/func/SS: 4 pins over; worst u_filter.u_ram_b_lo.u_clock_gate.u_icg/GCLK
      0.4816 ns (at most 0.32)

  The synthesized ICGx1 drove each filter macro's clock pin alone. The tree
  hook now swaps these four gates for ICGx4_ASAP7_75t_L (engine run 9).
- crossings: the scan inputs entered the slices as asynchronous signals,
  because the constraints now cut their setup at the ports outside shift.
  They are listed with their reason.
- levels: the slice's last report was the run of slice run 11 without
  ``--record``, which had failed record only. The slice's run with
  ``--record`` then gave SIGNOFF PASS.
- record: the pending row for the engine's record had nothing left to
  cover and was removed.

Sign-off run 4 read engine run 9 with the slice of slice run 11::

    PASS  electrical   19 of 19 items passed
    PASS  crossings    13 of 13 items passed
    PASS  slack        63 of 63 items passed
    OPEN  goals        0 of 1 items passed
    SIGNOFF OPEN hjp_engine (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (engine run 8)
     - Run 4 (engine run 9)
   * - Setup slack
     - +29.6 ps
     - +11.0 ps
   * - Hold slack
     - +9.0 ps
     - +12.0 ps
   * - Worst clock-pin slew, SS
     - 0.482 ns
     - within 0.32 ns
   * - IR drop, VDD
     - 1.73%
     - 1.73%
   * - Power (sign-off's workload)
     - 86.2 mW
     - 86.6 mW
   * - Mutants, all and control
     - 93.3%, 75%
     - 93.3%, 75%
   * - Checks passed
     - 25
     - 28

The worst setup path of run 4 is ``m_axi_mem1_rvalid`` into the R pin
register ``u_mem_port1.r_data_q[493]``, an input with 550 ps of its period
spent outside the block. The goal ``bench_probes_per_cycle`` (1.939 against 2.0) stays pending, because
64 entries held 131 cycles give at most 1.954. With it the engine is not
signed off.

The project's checks on the final netlists of engine run 9 and slice run 11:
flat timing +24.3 ps setup and +6.6 ps hold, the IR sum 2.04% at full load,
16 chains shifting, SLVT 0%, 96.5% of flops gated, idle cell power 7.3% and
one-slice power 30.2% of full load, and the BIST and TAP runs on the
netlists. Each passed.
