diff -ru a/rtl/common/hjp_pkg.sv b/rtl/common/hjp_pkg.sv
--- a/rtl/common/hjp_pkg.sv
+++ b/rtl/common/hjp_pkg.sv
@@ -56,7 +56,7 @@
   localparam logic [5:0] REG_ENTRY_WAITS   = 6'h0F;
 
   localparam logic [31:0] ENGINE_ID = 32'h484A_0001;
-  localparam logic [31:0] SLICE_ID  = 32'h484A_0102;  // revision 1 in [15:8]
+  localparam logic [31:0] SLICE_ID  = 32'h484A_0202;  // revision 2 in [15:8]
   localparam logic [31:0] IDCODE    = 32'h04A5_0001;
 
   // RESET VALUES
diff -ru a/rtl/slice/hjp_slice.sv b/rtl/slice/hjp_slice.sv
--- a/rtl/slice/hjp_slice.sv
+++ b/rtl/slice/hjp_slice.sv
@@ -196,6 +196,7 @@
   logic               release_event;
   logic [ENTRY_W-1:0] pick_entry;
   logic               scoreboard_idle;
+  logic               entry_full;
 
   scoreboard u_scoreboard (
     .clk           (clk),
@@ -209,6 +210,7 @@
     .alloc         (alloc),
     .pick_entry    (pick_entry),
     .idle          (scoreboard_idle),
+    .full          (entry_full),
     .busy_count    (busy_count)
   );
 
@@ -485,7 +487,8 @@
 
   logic entry_wait;
 
-  assign entry_wait = request && !alloc;
+  // No entry can go to a new probe: all are busy and none is freed for reuse.
+  assign entry_wait = entry_full && !(arrival_taken && arrival_final);
 
   slice_regs u_regs (
     .clk               (clk),
diff -ru a/rtl/slice/scoreboard.sv b/rtl/slice/scoreboard.sv
--- a/rtl/slice/scoreboard.sv
+++ b/rtl/slice/scoreboard.sv
@@ -16,6 +16,7 @@
   output logic [ENTRY_W-1:0] pick_entry,
 
   output logic               idle,
+  output logic               full,           // every entry busy at the start of the cycle
   output logic [6:0]         busy_count
 );
 
@@ -24,6 +25,7 @@
   logic               has_free;
   logic [ENTRY_W-1:0] lowest_free;
   logic               alloc_q;
+  logic               alloc_late_q;
   logic               release_q;
   logic               any_busy;
 
@@ -31,6 +33,7 @@
 
   assign free     = ~busy;
   assign has_free = |free;
+  assign full     = !has_free;
 
   always_comb begin
     lowest_free = '0;
@@ -81,17 +84,22 @@
   assign any_busy = |busy;
 
   // BUSY COUNT
-  // Counted one cycle behind the bitmap, to keep the adder off the release path.
+  // Counted two cycles behind the bitmap, to keep the adder off the release
+  // path. The release event already comes a cycle after the release, so the
+  // allocation is delayed once more to meet it, and an entry reused in its
+  // release cycle is counted up and down on the same edge.
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      alloc_q    <= 1'b0;
-      release_q  <= 1'b0;
-      busy_count <= '0;
+      alloc_q      <= 1'b0;
+      alloc_late_q <= 1'b0;
+      release_q    <= 1'b0;
+      busy_count   <= '0;
     end else begin
-      alloc_q    <= alloc;
-      release_q  <= release_event;
-      busy_count <= busy_count + {6'd0, alloc_q} - {6'd0, release_q};
+      alloc_q      <= alloc;
+      alloc_late_q <= alloc_q;
+      release_q    <= release_event;
+      busy_count   <= busy_count + {6'd0, alloc_late_q} - {6'd0, release_q};
     end
   end
 
@@ -102,4 +110,12 @@
   a_arrival_busy: assert property (@(posedge clk) disable iff (!rst_n)
     arrival_taken |-> busy[release_entry]);
 
+  // idle leaves out alloc_late_q, because the entry that it counts is still
+  // busy: its read cannot have returned two cycles after the allocation.
+  a_late_alloc_busy: assert property (@(posedge clk) disable iff (!rst_n)
+    alloc_late_q |-> any_busy);
+
+  a_busy_count_max: assert property (@(posedge clk) disable iff (!rst_n)
+    busy_count <= 7'd64);
+
 endmodule
