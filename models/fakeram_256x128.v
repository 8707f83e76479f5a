// Behavioural model of the 256x128 single-port filter SRAM.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg         stuck;

  // +mbist_stuck holds bit 0 of word 0 at 1 in every instance
  initial begin
    stuck = $test$plusargs("mbist_stuck");
  end

  // Read data is unknown after a write and after an unknown enable.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= {mem[addr_in][127:1], mem[addr_in][0] | (stuck && addr_in == 8'd0)};
    end else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0) begin
        mem[addr_in] <= {128{1'bx}};
      end
    end
  end

endmodule
