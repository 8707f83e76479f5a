// Behavioural model of the kit's 128x64 1R1W register file macro.
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  reg        stuck;

  initial begin
    stuck = $test$plusargs("mbist_stuck");
  end

  // READ PORT
  // A read that meets a write to the same address on one edge returns
  // unknown data, and so does the cycle after an edge without a read,
  // so that nothing can rely on the output being held.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in] | {63'd0, stuck && (raddr_in == 7'd0)};
      end
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= {64{1'bx}};
    end
  end

  // ENABLE MONITOR
  // Each instance shows in a package whether an enable is high or unknown,
  // and the testbench judges that against the engine's idle cycles.
  int monitor_index = -1;

  function automatic void show_enables();
    if (monitor_index >= 0 && monitor_index < macro_enables_pkg::MAX_MODELS)
      macro_enables_pkg::high[monitor_index] = ren_in !== 1'b0 || wen_in !== 1'b0;
  endfunction

  initial begin
    monitor_index = macro_enables_pkg::models;
    macro_enables_pkg::models++;
    if (monitor_index < macro_enables_pkg::MAX_MODELS)
      macro_enables_pkg::names[monitor_index] = $sformatf("%m");
    #0.001;
    show_enables();
  end

  always @(ren_in or wen_in)
    show_enables();

endmodule
