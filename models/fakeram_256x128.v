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

  // ENABLE MONITOR
  // Each instance shows in a package whether an enable is high or unknown,
  // and the testbench judges that against the engine's idle cycles.
  int monitor_index = -1;

  function automatic void show_enables();
    if (monitor_index >= 0 && monitor_index < macro_enables_pkg::MAX_MODELS)
      macro_enables_pkg::high[monitor_index] = ce_in !== 1'b0 || we_in !== 1'b0;
  endfunction

  initial begin
    monitor_index = macro_enables_pkg::models;
    macro_enables_pkg::models++;
    if (monitor_index < macro_enables_pkg::MAX_MODELS)
      macro_enables_pkg::names[monitor_index] = $sformatf("%m");
    #0.001;
    show_enables();
  end

  always @(ce_in or we_in)
    show_enables();

endmodule
