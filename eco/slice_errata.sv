// Added logic of slice revision 2, as the ECO puts it into the routed slice.
module slice_errata (
  input  logic        clk,              // clock of alloc_q
  input  logic        reset,            // synchronized rst_core_n, active high
  input  logic [63:0] busy_n,           // busy bitmap, inverted
  input  logic        alloc_q_n,        // alloc_q, inverted
  output logic        full,             // every entry busy
  output logic        alloc_late_q_n    // alloc_late_q, inverted
);

  // FULL SCOREBOARD

  assign full = !(|busy_n);

  // LATE ALLOCATION
  // Counted by BUSY two cycles after the allocation, with the release.

  logic alloc_late_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_late_q <= 1'b0;
    end else begin
      alloc_late_q <= !alloc_q_n;
    end
  end

  assign alloc_late_q_n = !alloc_late_q;

endmodule
