// Behavioural model of the kit's 64x64 1R1W register file macro.
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];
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
        rdata_out <= memory[raddr_in] | {63'd0, stuck && (raddr_in == 6'd0)};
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

endmodule
