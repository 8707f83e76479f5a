`timescale 1ns / 1ps

// Four-state reset bench: no control output may stay unknown after a reset.
module hjp_engine_xprop_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam real TAP_RESET_NS = 20.0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b0;

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.37;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // tck stays stopped until the TAP has been reset, so that trst_n alone
  // must make tdo known.
  initial begin
    #3.71;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  // DESIGN
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic trst_n = 1'b1;

  logic         s_axis_probe_tready;
  logic         m_axis_result_tvalid;
  logic [255:0] m_axis_result_tdata;
  logic [1:0]   m_axis_result_tuser;
  logic         m_axi_mem0_arvalid;
  logic [39:0]  m_axi_mem0_araddr;
  logic [6:0]   m_axi_mem0_arid;
  logic         m_axi_mem0_rready;
  logic         m_axi_mem1_arvalid;
  logic [39:0]  m_axi_mem1_araddr;
  logic [6:0]   m_axi_mem1_arid;
  logic         m_axi_mem1_rready;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [2:0]   ring_out_hops;
  logic [5:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         tdo;
  logic [15:0]  scan_out;

  hjp_engine dut (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .tck                  (tck),
    .trst_n               (trst_n),
    .tms                  (1'b1),
    .tdi                  (1'b0),
    .tdo                  (tdo),
    .s_axis_probe_tvalid  (1'b0),
    .s_axis_probe_tready  (s_axis_probe_tready),
    .s_axis_probe_tdata   ('0),
    .s_axis_probe_tuser   ('0),
    .m_axis_result_tvalid (m_axis_result_tvalid),
    .m_axis_result_tready (1'b1),
    .m_axis_result_tdata  (m_axis_result_tdata),
    .m_axis_result_tuser  (m_axis_result_tuser),
    .m_axi_mem0_arvalid   (m_axi_mem0_arvalid),
    .m_axi_mem0_arready   (1'b1),
    .m_axi_mem0_araddr    (m_axi_mem0_araddr),
    .m_axi_mem0_arid      (m_axi_mem0_arid),
    .m_axi_mem0_rvalid    (1'b0),
    .m_axi_mem0_rready    (m_axi_mem0_rready),
    .m_axi_mem0_rid       ('0),
    .m_axi_mem0_rdata     ('0),
    .m_axi_mem0_rresp     ('0),
    .m_axi_mem1_arvalid   (m_axi_mem1_arvalid),
    .m_axi_mem1_arready   (1'b1),
    .m_axi_mem1_araddr    (m_axi_mem1_araddr),
    .m_axi_mem1_arid      (m_axi_mem1_arid),
    .m_axi_mem1_rvalid    (1'b0),
    .m_axi_mem1_rready    (m_axi_mem1_rready),
    .m_axi_mem1_rid       ('0),
    .m_axi_mem1_rdata     ('0),
    .m_axi_mem1_rresp     ('0),
    .ring_in_valid        (1'b0),
    .ring_in_write        (1'b0),
    .ring_in_ack          (1'b0),
    .ring_in_hops         ('0),
    .ring_in_addr         ('0),
    .ring_in_data         ('0),
    .ring_out_valid       (ring_out_valid),
    .ring_out_write       (ring_out_write),
    .ring_out_ack         (ring_out_ack),
    .ring_out_hops        (ring_out_hops),
    .ring_out_addr        (ring_out_addr),
    .ring_out_data        (ring_out_data),
    .scan_in              ('0),
    .scan_out             (scan_out),
    .scan_en              (1'b0),
    .test_mode            (1'b0)
  );

  // CONTROL OUTPUTS BY DOMAIN
  // The slices' own handshakes and BIST status are seen at their pins, which
  // both the RTL and the netlist keep.
  wire [7:0] core_controls = {s_axis_probe_tready, m_axis_result_tvalid, m_axis_result_tuser,
                              m_axi_mem0_arvalid, m_axi_mem0_rready, m_axi_mem1_arvalid, m_axi_mem1_rready};
  wire [23:0] slice_controls = {
    dut.u_slice0.probe_ready, dut.u_slice0.ar_valid, dut.u_slice0.res_valid,
    dut.u_slice0.mbist_done, dut.u_slice0.mbist_fail, dut.u_slice0.ring_out_valid,
    dut.u_slice1.probe_ready, dut.u_slice1.ar_valid, dut.u_slice1.res_valid,
    dut.u_slice1.mbist_done, dut.u_slice1.mbist_fail, dut.u_slice1.ring_out_valid,
    dut.u_slice2.probe_ready, dut.u_slice2.ar_valid, dut.u_slice2.res_valid,
    dut.u_slice2.mbist_done, dut.u_slice2.mbist_fail, dut.u_slice2.ring_out_valid,
    dut.u_slice3.probe_ready, dut.u_slice3.ar_valid, dut.u_slice3.res_valid,
    dut.u_slice3.mbist_done, dut.u_slice3.mbist_fail, dut.u_slice3.ring_out_valid};
  wire ring_controls = ring_out_valid;
  wire tap_controls = tdo;

  int checks = 0;
  int unknown = 0;

  task automatic judge(string name, logic [63:0] value, int width);
    checks++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= 20)
          $display("XPROP UNKNOWN %s bit %0d at %0.3f ns", name, bit_index, $realtime);
        return;
      end
    end
  endtask

  bit watch_core = 1'b0;
  bit watch_ring = 1'b0;
  bit watch_tap = 1'b0;

  always @(negedge clk_core) begin
    if (watch_core) begin
      judge("core outputs", 64'(core_controls), 8);
      judge("slice outputs", 64'(slice_controls), 24);
    end
  end

  always @(negedge clk_ring) begin
    if (watch_ring)
      judge("ring_out_valid", 64'(ring_controls), 1);
  end

  always @(posedge clk_core) begin
    if (watch_tap)
      judge("tdo", 64'(tap_controls), 1);
  end

  // RESETS
  task automatic core_reset();
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.1;
    watch_core = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset();
    rst_ring_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #0.1;
    watch_ring = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    watch_tap = 1'b1;
    trst_n = 1'b1;
  endtask

  // From power-up the three resets come together, each at its minimum length.
  // Then each comes alone while the others' logic runs.
  initial begin
    #0.04;
    // Before any reset the outputs must be unknown, or the run does not start
    // from an unknown state and shows nothing.
    $display("XPROP START_UNKNOWN %0d", $countbits({core_controls, slice_controls, ring_controls, tap_controls}, 'x, 'z));
    #0.01;
    fork
      core_reset();
      ring_reset();
      tap_reset();
    join
    #200.0;
    tck_running = 1'b1;
    #200.0;
    core_reset();
    #100.0;
    ring_reset();
    #100.0;
    tck_running = 1'b0;
    #(TCK_PERIOD);
    tap_reset();
    #(TCK_PERIOD);
    tck_running = 1'b1;
    #200.0;
    $display("XPROP CHECKED %0d", checks);
    $display("XPROP UNKNOWN_TOTAL %0d", unknown);
    $display("XPROP END");
    $finish;
  end

endmodule
