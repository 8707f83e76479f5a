  // SHIFT
  // scan_in is set after each falling edge and taken at the next rising one.
  // Each line gives the bit taken at rising edge k and scan_out after it.
  int unsigned cycles = 0;
  int unsigned reset_from = 0;
  int unsigned seed = 1;

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("reset_from=%d", reset_from)) begin
      $display("SCAN ERROR +cycles and +reset_from are needed");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_in = CHAINS'($urandom);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $display("SCAN %0d %b %b %b", cycle, rst_n, scan_in, scan_out);
      // The resets go low and stay low, so the second half of the run shifts
      // with every synchronous reset asserted.
      if (cycle == reset_from)
        rst_n = 1'b0;
      scan_in = CHAINS'($urandom);
    end
    $display("SCAN END");
    $finish;
  end
