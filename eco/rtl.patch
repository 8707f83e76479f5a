diff -ru a/rtl/common/hjp_pkg.sv b/rtl/common/hjp_pkg.sv
--- a/rtl/common/hjp_pkg.sv
+++ b/rtl/common/hjp_pkg.sv
@@ -53,9 +53,10 @@
   localparam logic [5:0] REG_CHAIN_ERRORS  = 6'h0C;
   localparam logic [5:0] REG_RESP_ERRORS   = 6'h0D;
   localparam logic [5:0] REG_BUSY          = 6'h0E;
+  localparam logic [5:0] REG_ENTRY_WAITS   = 6'h0F;
 
   localparam logic [31:0] ENGINE_ID = 32'h484A_0001;
-  localparam logic [31:0] SLICE_ID  = 32'h484A_0002;
+  localparam logic [31:0] SLICE_ID  = 32'h484A_0102;  // revision 1 in [15:8]
   localparam logic [31:0] IDCODE    = 32'h04A5_0001;
 
   // RESET VALUES
diff -ru a/rtl/slice/hjp_slice.sv b/rtl/slice/hjp_slice.sv
--- a/rtl/slice/hjp_slice.sv
+++ b/rtl/slice/hjp_slice.sv
@@ -483,6 +483,10 @@
 
   // REGISTERS
 
+  logic entry_wait;
+
+  assign entry_wait = request && !alloc;
+
   slice_regs u_regs (
     .clk               (clk),
     .rst_n             (rst_n),
@@ -501,7 +505,8 @@
     .replay_event      (replay_event),
     .chain_error_event (chain_error_event),
     .resp_error_event  (resp_error_event),
-    .busy_count        (busy_count)
+    .busy_count        (busy_count),
+    .entry_wait        (entry_wait)
   );
 
   // IDLE
diff -ru a/rtl/slice/slice_regs.sv b/rtl/slice/slice_regs.sv
--- a/rtl/slice/slice_regs.sv
+++ b/rtl/slice/slice_regs.sv
@@ -22,7 +22,8 @@
   input  logic              replay_event,
   input  logic              chain_error_event,
   input  logic              resp_error_event,
-  input  logic [6:0]        busy_count
+  input  logic [6:0]        busy_count,
+  input  logic              entry_wait     // a new probe finds no free entry
 );
 
   // CONFIGURATION
@@ -91,6 +92,37 @@
     assign counter[i] = value;
   end
 
+  // ENTRY WAITS
+  // The wait is registered first, because alloc arrives late from the
+  // free-entry picker and must not reach a clock gate enable.
+
+  logic        wait_q;
+  logic        wait_clk;
+  logic [31:0] wait_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_q <= 1'b0;
+    end else begin
+      wait_q <= entry_wait;
+    end
+  end
+
+  clock_gate u_wait_gate (
+    .clk     (clk),
+    .enable  (wait_q || !rst_n),
+    .test_en (test_mode),
+    .gclk    (wait_clk)
+  );
+
+  always_ff @(posedge wait_clk) begin
+    if (!rst_n) begin
+      wait_count <= '0;
+    end else if (wait_q) begin
+      wait_count <= wait_count + 32'd1;
+    end
+  end
+
   // READ
 
   always_comb begin
@@ -107,6 +139,7 @@
       REG_CHAIN_ERRORS:  reg_rdata = counter[4];
       REG_RESP_ERRORS:   reg_rdata = counter[5];
       REG_BUSY:          reg_rdata = {25'd0, busy_count};
+      REG_ENTRY_WAITS:   reg_rdata = wait_count;
       default:           reg_rdata = '0;
     endcase
   end
