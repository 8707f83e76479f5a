`timescale 1ns / 1ps

// Scan shift bench for the engine with its four slices.
module hjp_engine_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The TAP has no flop on a chain, so tck stays low and trst_n follows the
  // other resets.
  hjp_engine dut (
    .clk_core             (clk),
    .rst_core_n           (rst_n),
    .clk_ring             (clk),
    .rst_ring_n           (rst_n),
    .tck                  (1'b0),
    .trst_n               (rst_n),
    .tms                  (1'b1),
    .tdi                  (1'b0),
    .tdo                  (),
    .s_axis_probe_tvalid  (1'b0),
    .s_axis_probe_tready  (),
    .s_axis_probe_tdata   ('0),
    .s_axis_probe_tuser   ('0),
    .m_axis_result_tvalid (),
    .m_axis_result_tready (1'b0),
    .m_axis_result_tdata  (),
    .m_axis_result_tuser  (),
    .m_axi_mem0_arvalid   (),
    .m_axi_mem0_arready   (1'b0),
    .m_axi_mem0_araddr    (),
    .m_axi_mem0_arid      (),
    .m_axi_mem0_rvalid    (1'b0),
    .m_axi_mem0_rready    (),
    .m_axi_mem0_rid       ('0),
    .m_axi_mem0_rdata     ('0),
    .m_axi_mem0_rresp     ('0),
    .m_axi_mem1_arvalid   (),
    .m_axi_mem1_arready   (1'b0),
    .m_axi_mem1_araddr    (),
    .m_axi_mem1_arid      (),
    .m_axi_mem1_rvalid    (1'b0),
    .m_axi_mem1_rready    (),
    .m_axi_mem1_rid       ('0),
    .m_axi_mem1_rdata     ('0),
    .m_axi_mem1_rresp     ('0),
    .ring_in_valid        (1'b0),
    .ring_in_write        (1'b0),
    .ring_in_ack          (1'b0),
    .ring_in_hops         ('0),
    .ring_in_addr         ('0),
    .ring_in_data         ('0),
    .ring_out_valid       (),
    .ring_out_write       (),
    .ring_out_ack         (),
    .ring_out_hops        (),
    .ring_out_addr        (),
    .ring_out_data        (),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .scan_en              (1'b1),
    .test_mode            (1'b1)
  );

  `include "scan_shift.svh"

endmodule
