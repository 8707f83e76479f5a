diff --git a/rtl/common/ring_node.sv b/rtl/common/ring_node.sv
index 3e28543..4288114 100644
--- a/rtl/common/ring_node.sv
+++ b/rtl/common/ring_node.sv
@@ -57,6 +57,7 @@ module ring_node (
 
   logic [31:0] snapshot;
   logic        ack_core;
+  logic        core_ready;
 
   cdc_sync u_ack_sync (
     .clk (clk_ring),
@@ -64,6 +65,16 @@ module ring_node (
     .q   (ack_ring)
   );
 
+  // While the core is in reset, and for two clk_ring edges after, the node
+  // answers its packet with ack set and no access. A request from the ring
+  // side's power-up state would otherwise reach the core after its reset and
+  // write a register that no packet named.
+  reset_sync u_core_reset_sync (
+    .clk       (clk_ring),
+    .rst_n_in  (rst_core_n),
+    .rst_n_out (core_ready)
+  );
+
   // A node that holds a packet drops every other one until its own has left.
   assign take    = ring_in_valid && !ring_in_ack && (ring_in_hops == 3'd0) && (node_state == NODE_IDLE);
   assign pass    = ring_in_valid && (ring_in_ack || (ring_in_hops != 3'd0)) && (node_state == NODE_IDLE);
@@ -77,16 +88,18 @@ module ring_node (
       case (node_state)
         NODE_IDLE: begin
           if (take) begin
-            node_state <= NODE_ARM;
+            node_state <= core_ready ? NODE_ARM : NODE_RELEASE;
           end
         end
         NODE_ARM: begin
-          if (!ack_ring) begin
+          if (!core_ready) begin
+            node_state <= NODE_RELEASE;
+          end else if (!ack_ring) begin
             node_state <= NODE_REQUEST;
           end
         end
         NODE_REQUEST: begin
-          if (ack_ring) begin
+          if (ack_ring || !core_ready) begin
             node_state <= NODE_RELEASE;
           end
         end
@@ -102,7 +115,7 @@ module ring_node (
   // A ring reset can leave the core still holding its acknowledge, so a new
   // request waits in NODE_ARM until that acknowledge has been seen low.
   always_ff @(posedge clk_ring) begin
-    if (!rst_ring_n) begin
+    if (!rst_ring_n || !core_ready) begin
       request <= 1'b0;
     end else if ((node_state == NODE_ARM) && !ack_ring) begin
       request <= 1'b1;
@@ -150,10 +163,12 @@ module ring_node (
   end
 
   // The core snapshot is stable from the acknowledge until the request falls.
+  // A taken packet's own data is held until then, so that a write that the
+  // node answers without an access still goes on with its data.
   always_ff @(posedge clk_ring) begin
     if (!rst_ring_n) begin
       out_data_q <= 32'd0;
-    end else if (pass) begin
+    end else if (pass || take) begin
       out_data_q <= ring_in_data;
     end else if (capture) begin
       out_data_q <= shadow_write ? shadow_data : snapshot;
@@ -183,10 +198,12 @@ module ring_node (
   assign request_rise = request_core && !request_seen;
 
   // The access is issued one cycle after the rising request, so that busy has
-  // already opened the owner's root clock gate when the registers load.
+  // already opened the owner's root clock gate when the registers load. A
+  // request that is high when the reset ends counts as seen, and is never
+  // carried out.
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
-      request_seen <= 1'b0;
+      request_seen <= 1'b1;
       valid_q      <= 1'b0;
     end else begin
       request_seen <= request_core;
diff --git a/rtl/engine/hjp_engine.sv b/rtl/engine/hjp_engine.sv
index 52d1a2f..d25ecc6 100644
--- a/rtl/engine/hjp_engine.sv
+++ b/rtl/engine/hjp_engine.sv
@@ -67,6 +67,7 @@ module hjp_engine (
   logic rst_core_sync_n;
   logic rst_ring_sync_n;
   logic rst_tck_sync_n;
+  logic rst_tap_core_n;
 
   reset_sync u_core_reset (
     .clk       (clk_core),
@@ -86,11 +87,18 @@ module hjp_engine (
     .rst_n_out (rst_tck_sync_n)
   );
 
+  reset_sync u_tap_core_reset (
+    .clk       (clk_core),
+    .rst_n_in  (trst_n),
+    .rst_n_out (rst_tap_core_n)
+  );
+
   // PROBE INPUT
 
   logic         beat_valid;
   logic [255:0] beat_data;
   logic [2:0]   beat_user;
+  logic         beat_bypass;
   logic         launch;
   logic         input_hold;
   logic [1:0]   probe_lanes;
@@ -114,11 +122,13 @@ module hjp_engine (
     .s_tready    (s_axis_probe_tready),
     .s_tdata     (s_axis_probe_tdata),
     .s_tuser     (s_axis_probe_tuser),
+    .bypass      (bypass),
     .hold        (input_hold),
     .insert_done (insert_done),
     .beat_valid  (beat_valid),
     .beat_data   (beat_data),
     .beat_user   (beat_user),
+    .beat_bypass (beat_bypass),
     .beat_pop    (launch),
     .probe_lanes (probe_lanes),
     .build_lanes (build_lanes)
@@ -130,6 +140,7 @@ module hjp_engine (
   logic [2:0]   launch_index;
   logic         h_valid;
   logic         h_build;
+  logic         h_bypass;
   logic [1:0]   h_lanes;
   logic [63:0]  h_hash;
   logic [2:0]   h_index;
@@ -144,9 +155,11 @@ module hjp_engine (
     .launch       (launch),
     .beat_keys    ({beat_data[191:128], beat_data[63:0]}),
     .beat_user    (beat_user),
+    .beat_bypass  (beat_bypass),
     .launch_index (launch_index),
     .h_valid      (h_valid),
     .h_build      (h_build),
+    .h_bypass     (h_bypass),
     .h_lanes      (h_lanes),
     .h_hash       (h_hash),
     .h_index      (h_index),
@@ -169,9 +182,9 @@ module hjp_engine (
     .clk            (clk_core),
     .rst_n          (rst_core_sync_n),
     .test_mode      (test_mode),
-    .bypass         (bypass),
     .h_valid        (h_valid),
     .h_build        (h_build),
+    .h_bypass       (h_bypass),
     .h_lanes        (h_lanes),
     .h_hash         (h_hash),
     .h_index        (h_index),
@@ -396,6 +409,7 @@ module hjp_engine (
     .clk          (clk_core),
     .rst_n        (rst_core_sync_n),
     .mbist_select (mbist_select),
+    .tap_reset_n  (rst_tap_core_n),
     .run          (mbist_run),
     .input_lock   (mbist_lock),
     .bist_active  (bist_active),
diff --git a/rtl/engine/mbist_top.sv b/rtl/engine/mbist_top.sv
index 3440f47..de68e8d 100644
--- a/rtl/engine/mbist_top.sv
+++ b/rtl/engine/mbist_top.sv
@@ -4,8 +4,9 @@ module mbist_top (
   input  logic         rst_n,
 
   input  logic         mbist_select,  // TAP instruction level on tck
+  input  logic         tap_reset_n,   // trst_n through a clk_core reset synchronizer
   output logic         run,
-  output logic         input_lock,    // from the start of a run until rst_core_n
+  output logic         input_lock,    // from the start of a run until rst_core_n or trst_n
 
   output logic         bist_active,
   output logic         bist_ce,
@@ -51,11 +52,14 @@ module mbist_top (
   assign run = run_q;
 
   // The probe input stays closed after a run, because the filter and the
-  // slices' memories hold test patterns until the core is reset.
+  // slices' memories hold test patterns until the core is reset. trst_n
+  // opens it too: a TAP that powers up holding MBIST starts a run when
+  // rst_core_n ends, and only trst_n tells the engine that nobody asked
+  // for it.
   logic ran_q;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !tap_reset_n) begin
       ran_q <= 1'b0;
     end else if (run_sync) begin
       ran_q <= 1'b1;
diff --git a/rtl/engine/probe_filter.sv b/rtl/engine/probe_filter.sv
index 05363d8..a2d29c3 100644
--- a/rtl/engine/probe_filter.sv
+++ b/rtl/engine/probe_filter.sv
@@ -6,10 +6,9 @@ module probe_filter
   input  logic         rst_n,
   input  logic         test_mode,
 
-  input  logic         bypass,
-
   input  logic         h_valid,
   input  logic         h_build,
+  input  logic         h_bypass,      // CTRL.bypass when the beat was accepted
   input  logic [1:0]   h_lanes,
   input  logic [63:0]  h_hash,
   input  logic [2:0]   h_index,
@@ -83,7 +82,7 @@ module probe_filter
       l_index  <= 3'd0;
     end else if (h_valid) begin
       l_build  <= h_build;
-      l_bypass <= bypass;
+      l_bypass <= h_bypass;
       l_lanes  <= h_lanes;
       l_hash   <= h_hash;
       l_index  <= h_index;
@@ -177,8 +176,8 @@ module probe_filter
   logic [FILTER_BLOCK_W-1:0] block_a;
   logic [FILTER_BLOCK_W-1:0] block_b;
 
-  assign lookup_a      = h_valid && !h_build && h_lanes[0] && !bypass;
-  assign lookup_b      = h_valid && !h_build && h_lanes[1] && !bypass;
+  assign lookup_a      = h_valid && !h_build && h_lanes[0] && !h_bypass;
+  assign lookup_b      = h_valid && !h_build && h_lanes[1] && !h_bypass;
   assign insert_read0  = h_valid && h_build && h_lanes[0];
   assign insert_write0 = l_valid && l_build && l_lanes[0];
   assign insert_read1  = (insert_state == INSERT_READ1) && l_lanes[1];
diff --git a/rtl/engine/probe_hash.sv b/rtl/engine/probe_hash.sv
index f5aea8c..9c0bcaa 100644
--- a/rtl/engine/probe_hash.sv
+++ b/rtl/engine/probe_hash.sv
@@ -7,10 +7,12 @@ module probe_hash (
   input  logic         launch,
   input  logic [127:0] beat_keys,     // lane 1 in [127:64]
   input  logic [2:0]   beat_user,
+  input  logic         beat_bypass,
   input  logic [2:0]   launch_index,
 
   output logic         h_valid,
   output logic         h_build,
+  output logic         h_bypass,
   output logic [1:0]   h_lanes,
   output logic [63:0]  h_hash,        // lane 1 in [63:32], lane 0 in [31:0]
   output logic [2:0]   h_index,
@@ -59,13 +61,15 @@ module probe_hash (
 
   always_ff @(posedge data_clk) begin
     if (!rst_n) begin
-      h_build <= 1'b0;
-      h_lanes <= 2'b00;
+      h_build  <= 1'b0;
+      h_bypass <= 1'b0;
+      h_lanes  <= 2'b00;
       h_hash  <= '0;
       h_index <= 3'd0;
     end else if (launch) begin
-      h_build <= beat_user[2];
-      h_lanes <= beat_user[1:0];
+      h_build  <= beat_user[2];
+      h_bypass <= beat_bypass;
+      h_lanes  <= beat_user[1:0];
       h_hash  <= {hash_lane1, hash_lane0};
       h_index <= launch_index;
     end
diff --git a/rtl/engine/probe_in.sv b/rtl/engine/probe_in.sv
index 23826d1..6a17353 100644
--- a/rtl/engine/probe_in.sv
+++ b/rtl/engine/probe_in.sv
@@ -8,6 +8,7 @@ module probe_in (
   output logic         s_tready,
   input  logic [255:0] s_tdata,
   input  logic [2:0]   s_tuser,
+  input  logic         bypass,
 
   input  logic         hold,          // clear or BIST: refuse beats from the next cycle
   input  logic         insert_done,
@@ -15,6 +16,7 @@ module probe_in (
   output logic         beat_valid,
   output logic [255:0] beat_data,
   output logic [2:0]   beat_user,
+  output logic         beat_bypass,   // CTRL.bypass when the beat was accepted
   input  logic         beat_pop,
 
   output logic [1:0]   probe_lanes,   // lanes accepted in this cycle
@@ -45,17 +47,17 @@ module probe_in (
   // PIN REGISTER
 
   skid_buffer #(
-    .WIDTH (259)
+    .WIDTH (260)
   ) u_skid (
     .clk       (clk),
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .in_valid  (s_tvalid),
     .in_ready  (s_tready),
-    .in_data   ({s_tuser, s_tdata}),
+    .in_data   ({bypass, s_tuser, s_tdata}),
     .stop      (stop),
     .out_valid (beat_valid),
-    .out_data  ({beat_user, beat_data}),
+    .out_data  ({beat_bypass, beat_user, beat_data}),
     .out_pop   (beat_pop)
   );
 
diff --git a/rtl/slice/compare.sv b/rtl/slice/compare.sv
index ae66f27..521f7af 100644
--- a/rtl/slice/compare.sv
+++ b/rtl/slice/compare.sv
@@ -33,6 +33,7 @@ module compare
   output logic [ENTRY_W-1:0]    chain_entry,
   output logic [ADDR_W-1:6]     chain_addr,
   output logic                  reissue_push,
+  output logic                  replay_wait,   // some entry waits for a replay
 
   // MATCHES
   output logic                  result_valid,
@@ -195,6 +196,38 @@ module compare
     end
   end
 
+  // REPLAY ORDER
+  // An entry is marked when its bucket is dropped and cleared when a bucket
+  // of it is taken. While any entry is marked the slice issues no new probe,
+  // so that new buckets cannot take every place that the FIFO frees and
+  // leave a replayed bucket to be dropped on every return.
+
+  logic [ENTRIES-1:0] waiting;
+  logic               waiting_clk;
+
+  clock_gate u_waiting_gate (
+    .clk     (clk),
+    .enable  (replay_q || bucket_q || !rst_n),
+    .test_en (test_mode),
+    .gclk    (waiting_clk)
+  );
+
+  always_ff @(posedge waiting_clk) begin
+    if (!rst_n) begin
+      waiting <= '0;
+    end else if (replay_q || bucket_q) begin
+      waiting[arrival_entry] <= replay_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      replay_wait <= 1'b0;
+    end else begin
+      replay_wait <= |waiting;
+    end
+  end
+
   assign chain_valid  = chain_q;
   assign chain_entry  = requeue_entry;
   assign chain_addr   = requeue_addr;
diff --git a/rtl/slice/hjp_slice.sv b/rtl/slice/hjp_slice.sv
index 1a941f5..586ab96 100644
--- a/rtl/slice/hjp_slice.sv
+++ b/rtl/slice/hjp_slice.sv
@@ -166,6 +166,7 @@ module hjp_slice
   logic [ROW_W-1:0]  head_row;
   logic [23:0]       head_index;
   logic              request;
+  logic              replay_wait;
   logic              alloc;
 
   probe_queue u_probe_queue (
@@ -246,6 +247,7 @@ module hjp_slice
     .probe_row        (head_row),
     .probe_index      (head_index),
     .request          (request),
+    .replay_wait      (replay_wait),
     .alloc            (alloc),
     .pick_entry       (pick_entry),
     .reissue_valid    (reissue_valid),
@@ -340,6 +342,7 @@ module hjp_slice
     .chain_entry       (chain_entry),
     .chain_addr        (chain_addr),
     .reissue_push      (reissue_push),
+    .replay_wait       (replay_wait),
     .result_valid      (result_valid),
     .result_match      (result_match),
     .result_row        (result_row),
diff --git a/rtl/slice/issue.sv b/rtl/slice/issue.sv
index b3ee5b8..d5ec4da 100644
--- a/rtl/slice/issue.sv
+++ b/rtl/slice/issue.sv
@@ -14,6 +14,7 @@ module issue
   input  logic [ROW_W-1:0]   probe_row,
   input  logic [23:0]        probe_index,
   output logic               request,
+  input  logic               replay_wait,
   input  logic               alloc,
   input  logic [ENTRY_W-1:0] pick_entry,
 
@@ -86,7 +87,7 @@ module issue
   assign addr_blocked     = addr_pending && chain_valid;
   assign addr_stale       = chain_valid && (chain_entry == pend_entry);
   assign advance_possible = ar_open && !fetch_valid && !addr_blocked;
-  assign request          = probe_valid && advance_possible;
+  assign request          = probe_valid && advance_possible && !replay_wait;
 
   // RE-ISSUE FETCH
   // The bucket address is read one cycle ahead of the AR register. While the
