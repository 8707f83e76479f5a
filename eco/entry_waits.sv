// Entry-wait counter of the slice node, as added by the ECO to the routed slice.
module entry_waits (
  input  logic        clk,
  input  logic        reset,            // synchronized rst_core_n, active high
  input  logic        test_mode,

  input  logic        request_enable,   // request || !rst_n, at the pend gate
  input  logic        alloc_next,       // alloc && rst_n, into alloc_q
  input  logic        access_n,         // valid_q of the ring node, inverted
  input  logic        shadow_write_n,
  input  logic [5:0]  shadow_addr_n,

  input  logic [31:0] snapshot_in,      // snapshot load value of release 1.0
  output logic [31:0] snapshot_out
);

  import hjp_pkg::*;

  // WAIT CYCLE

  logic entry_wait;
  logic wait_q;

  assign entry_wait = !reset && request_enable && !alloc_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_q <= 1'b0;
    end else begin
      wait_q <= entry_wait;
    end
  end

  // COUNTER

  logic        wait_clk;
  logic [31:0] wait_count;

  clock_gate u_wait_gate (
    .clk     (clk),
    .enable  (wait_q || reset),
    .test_en (test_mode),
    .gclk    (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (reset) begin
      wait_count <= '0;
    end else if (wait_q) begin
      wait_count <= wait_count + 32'd1;
    end
  end

  // READ
  // Address 0x0F read 0 in release 1.0 and ID differs from the new one only
  // in bit 8, so both are ORed into the old load value.

  logic [5:0] address;
  logic       load;
  logic       read_waits;
  logic       read_id;

  assign address    = ~shadow_addr_n;
  assign load       = !access_n && shadow_write_n;
  assign read_waits = load && (address == REG_ENTRY_WAITS);
  assign read_id    = load && (address == REG_ID);

  always_comb begin
    snapshot_out = snapshot_in | ({32{read_waits}} & wait_count);
    snapshot_out[8] = snapshot_out[8] | read_id;
  end

endmodule
