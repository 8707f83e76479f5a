`timescale 1ns / 1ps

// Activity dump of the engine over one window of a testbench run.
module hjp_power_tb;

  hjp_engine_tb bench ();

  real from_ns = 0.0;
  real to_ns = 0.0;
  string path = "";

  // Only the nets of the engine and of its slices are dumped, never the
  // inside of a cell, so that the dump stays small.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
        !$value$plusargs("dump=%s", path) || to_ns <= from_ns) begin
      $display("POWER ERROR +dump, +dump_from_ns and +dump_to_ns are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(path);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_slice0);
    $dumpvars(1, bench.dut.u_slice1);
    $dumpvars(1, bench.dut.u_slice2);
    $dumpvars(1, bench.dut.u_slice3);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER WINDOW %0.1f %0.1f", from_ns, to_ns);
    $finish;
  end

endmodule
