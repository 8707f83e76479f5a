// 128x64 1R1W register file with its BIST port.
module regfile_128x64_wrap (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        func_ren,
  input  logic [6:0]  func_raddr,
  input  logic        func_wen,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  output logic [63:0] rdata,

  input  logic        bist_active,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        ren;
  logic [6:0]  raddr;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;

  assign ren   = bist_active ? bist_ren   : func_ren;
  assign raddr = bist_active ? bist_raddr : func_raddr;
  assign wen   = bist_active ? bist_wen   : func_wen;
  assign waddr = bist_active ? bist_waddr : func_waddr;
  assign wdata = bist_active ? bist_wdata : func_wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // ASSERTIONS

  property p_enables_idle;
    @(posedge clk) disable iff (!rst_n)
      !(bist_active ? bist_ren : func_ren) && !(bist_active ? bist_wen : func_wen) |-> !ren && !wen;
  endproperty

  property p_no_read_write_collision;
    @(posedge clk) disable iff (!rst_n)
      !(ren && wen && (raddr == waddr));
  endproperty

  a_enables_idle: assert property (p_enables_idle);
  a_no_read_write_collision: assert property (p_no_read_write_collision);

endmodule
