`timescale 1ns / 1ps

// Scan shift bench for the hardened slice.
module hjp_slice_scan_tb;

  localparam int CHAINS = 3;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  hjp_slice dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .clk_ring     (clk),
    .rst_ring_n   (rst_n),
    .wake         (1'b0),
    .probe_valid  (2'b00),
    .probe_ready  (),
    .probe_key    ('0),
    .probe_row    ('0),
    .probe_hash   ('0),
    .ar_valid     (),
    .ar_ready     (1'b0),
    .ar_addr      (),
    .ar_id        (),
    .r_valid      (1'b0),
    .r_id         ('0),
    .r_resp       ('0),
    .r_data       ('0),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_row      (),
    .res_payload  (),
    .mbist_run    (1'b0),
    .mbist_done   (),
    .mbist_fail   (),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_ack  (1'b0),
    .ring_in_hops ('0),
    .ring_in_addr ('0),
    .ring_in_data ('0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_ack (),
    .ring_out_hops(),
    .ring_out_addr(),
    .ring_out_data(),
    .scan_in      (scan_in),
    .scan_en      (1'b1),
    .scan_out     (scan_out),
    .test_mode    (1'b1)
  );

  `include "scan_shift.svh"

endmodule
