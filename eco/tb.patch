diff -ruN a/tb/hjp_tb_agents.svh b/tb/hjp_tb_agents.svh
--- a/tb/hjp_tb_agents.svh
+++ b/tb/hjp_tb_agents.svh
@@ -95,6 +95,33 @@
     end
   end
 
+  // ENTRY WAIT LOG
+  always @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      model::entry_log_clear();
+    end else begin
+      entry_cycle++;
+      if (m_axi_mem0_arvalid === 1'b1 && m_axi_mem0_arready === 1'b1)
+        model::entry_log_read(int'(m_axi_mem0_arid[6]), int'(m_axi_mem0_arid[5:0]));
+      if (m_axi_mem1_arvalid === 1'b1 && m_axi_mem1_arready === 1'b1)
+        model::entry_log_read(2 + int'(m_axi_mem1_arid[6]), int'(m_axi_mem1_arid[5:0]));
+      if (m_axi_mem0_rvalid === 1'b1 && m_axi_mem0_rready === 1'b1)
+        model::entry_log_return(int'(m_axi_mem0_rid[6]), int'(m_axi_mem0_rid[5:0]), m_axi_mem0_rdata,
+                                m_axi_mem0_rresp);
+      if (m_axi_mem1_rvalid === 1'b1 && m_axi_mem1_rready === 1'b1)
+        model::entry_log_return(2 + int'(m_axi_mem1_rid[6]), int'(m_axi_mem1_rid[5:0]), m_axi_mem1_rdata,
+                                m_axi_mem1_rresp);
+      if (s_axis_probe_tvalid === 1'b1 && s_axis_probe_tready === 1'b1 && !s_axis_probe_tuser[2])
+        for (int lane = 0; lane < 2; lane++)
+          if (s_axis_probe_tuser[lane]) begin
+            logic [31:0] hash;
+            hash = util::key_hash(s_axis_probe_tdata[128*lane +: 64]);
+            if (model::filter_test(hash) == 1)
+              model::entry_log_probe(int'(hash[1:0]));
+          end
+    end
+  end
+
   // CORE MONITOR
   longint core_cycle = 0;
   int core_high_cycles = 0;
@@ -581,8 +608,10 @@
   // RESETS
   // Each reset is asserted at a random point of a cycle and released 0.2 of a
   // period after a rising edge, so the next edge is the first cycle out of it.
+  // The half step keeps the assertion off the edges of a caller that starts
+  // on one, where the reset monitors would race the design.
   task automatic pulse_core_reset(int cycles);
-    #(core_period * real'(util::random_below(1000)) / 1000.0);
+    #(core_period * (real'(util::random_below(1000)) + 0.5) / 1000.0);
     rst_core_n = 1'b0;
     #(core_period * cycles);
     @(posedge clk_core);
@@ -591,7 +620,7 @@
   endtask
 
   task automatic pulse_ring_reset(int cycles);
-    #(ring_period * real'(util::random_below(1000)) / 1000.0);
+    #(ring_period * (real'(util::random_below(1000)) + 0.5) / 1000.0);
     rst_ring_n = 1'b0;
     #(ring_period * cycles);
     @(posedge clk_ring);
diff -ruN a/tb/hjp_tb_model.svh b/tb/hjp_tb_model.svh
--- a/tb/hjp_tb_model.svh
+++ b/tb/hjp_tb_model.svh
@@ -22,6 +22,31 @@
   int unsigned slice_chain_errors[4];
   int unsigned slice_resp_errors[4];
 
+  // ENTRY WAIT MODEL
+  // Reads, returns and passing probes of each slice, by clk_core cycle since
+  // the last core reset. Cycle n is the one sampled at the n-th rising edge
+  // after the reset ends.
+  typedef enum int {
+    ENTRY_READ,                         // AR handshake
+    ENTRY_HELD,                         // R handshake, the chain goes on
+    ENTRY_FREED,                        // R handshake, entry reusable in the next cycle
+    ENTRY_LIMIT                         // R handshake at the chain limit, reusable a cycle later
+  } entry_event_kind_t;
+
+  typedef struct {
+    longint cycle;
+    int entry;
+    entry_event_kind_t kind;
+  } entry_event_t;
+
+  longint entry_cycle = 0;
+  entry_event_t entry_events[4][$];
+  longint entry_probes[4][$];
+  bit entry_busy[4][64];
+  int entry_buckets[4][64];
+  longint entry_reusable[4][64];
+  bit entry_chained[4];
+
   // TABLE CONSTRUCTION
   logic [39:0] overflow_next[4];
   int unsigned payload_serial = 0;
@@ -532,6 +557,178 @@
       return key;
     endfunction
 
+    // ENTRY WAITS
+    static function void entry_log_clear();
+      entry_cycle = 0;
+      for (int slice = 0; slice < 4; slice++) begin
+        entry_events[slice].delete();
+        entry_probes[slice].delete();
+        entry_chained[slice] = 1'b0;
+        for (int entry = 0; entry < 64; entry++) begin
+          entry_busy[slice][entry] = 1'b0;
+          entry_buckets[slice][entry] = 0;
+          entry_reusable[slice][entry] = 1;
+        end
+      end
+    endfunction
+
+    static function void entry_log_probe(int slice);
+      entry_probes[slice].push_back(entry_cycle);
+    endfunction
+
+    // An entry is taken at least two cycles before the AR handshake of its
+    // read, and at the earliest in the cycle that it becomes reusable.
+    static function void entry_log_read(int slice, int entry);
+      entry_event_t item;
+      if (!entry_busy[slice][entry]) begin
+        if (entry_cycle - 2 < entry_reusable[slice][entry])
+          tb_error($sformatf("slice %0d: entry %0d read at cycle %0d, but it is reusable only from cycle %0d",
+                             slice, entry, entry_cycle, entry_reusable[slice][entry]));
+        entry_busy[slice][entry] = 1'b1;
+        entry_buckets[slice][entry] = 0;
+      end
+      item.cycle = entry_cycle;
+      item.entry = entry;
+      item.kind = ENTRY_READ;
+      entry_events[slice].push_back(item);
+    endfunction
+
+    static function void entry_log_return(int slice, int entry, bucket_t bucket, logic [1:0] response);
+      entry_event_t item;
+      int limit;
+      limit = limit_model[slice] == 0 ? 256 : int'(limit_model[slice]);
+      entry_buckets[slice][entry]++;
+      item.cycle = entry_cycle;
+      item.entry = entry;
+      if (response != 2'b00 || util::next_address(bucket) == 0) begin
+        item.kind = ENTRY_FREED;
+        entry_reusable[slice][entry] = entry_cycle + 1;
+      end else if (entry_buckets[slice][entry] >= limit) begin
+        item.kind = ENTRY_LIMIT;
+        entry_reusable[slice][entry] = entry_cycle + 2;
+      end else begin
+        item.kind = ENTRY_HELD;
+        entry_chained[slice] = 1'b1;
+      end
+      if (item.kind != ENTRY_HELD)
+        entry_busy[slice][entry] = 1'b0;
+      entry_events[slice].push_back(item);
+    endfunction
+
+    // Waiting cycles of a slice up to the given cycle, for probes that reach
+    // the head of the probe queue the given number of cycles after their
+    // beat is accepted. Entry e is open, so that no cycle counts, from the
+    // cycle that it becomes reusable up to two cycles before the AR handshake
+    // that next takes it. That span holds the cycles in which e is free or
+    // being released and those in which its new read waits for the port.
+    // A read whose AR handshake follows one of the other slice of its port
+    // may have waited there, and the pins do not show whether the port took
+    // it from the slice one cycle earlier. With early_take set, such a read
+    // is taken to leave the slice a cycle earlier, which gives an upper
+    // bound. While arready is low the port may take a read long before its
+    // handshake, so the count is then only a lower bound. Only single-bucket
+    // probes without replays are followed.
+    static function int unsigned entry_wait_count(int slice, longint last_cycle, int arrival,
+                                                  bit early_take = 1'b0);
+      int open_change[];
+      bit partner_read[longint];
+      longint taken[$];
+      bit busy[64];
+      longint open_from[64];
+      int open_entries;
+      int allocated;
+      int arrived;
+      int unsigned count;
+      open_change = new[last_cycle + 3];
+      foreach (open_change[cycle])
+        open_change[cycle] = 0;
+      for (int entry = 0; entry < 64; entry++) begin
+        busy[entry] = 1'b0;
+        open_from[entry] = 1;
+      end
+      for (int index = 0; index < entry_events[slice ^ 1].size(); index++)
+        if (entry_events[slice ^ 1][index].kind == ENTRY_READ)
+          partner_read[entry_events[slice ^ 1][index].cycle] = 1'b1;
+      for (int index = 0; index < entry_events[slice].size(); index++) begin
+        entry_event_t item;
+        longint open_to;
+        item = entry_events[slice][index];
+        case (item.kind)
+          ENTRY_READ:
+            if (!busy[item.entry]) begin
+              busy[item.entry] = 1'b1;
+              taken.push_back(item.cycle - 2);
+              open_to = item.cycle - 2;
+              if (early_take && partner_read.exists(item.cycle - 1) && item.cycle - 3 >= open_from[item.entry])
+                open_to = item.cycle - 3;
+              if (open_to >= open_from[item.entry]) begin
+                open_change[open_from[item.entry]]++;
+                open_change[open_to + 1]--;
+              end
+            end
+          ENTRY_FREED: begin
+            busy[item.entry] = 1'b0;
+            open_from[item.entry] = item.cycle + 1;
+          end
+          ENTRY_LIMIT: begin
+            busy[item.entry] = 1'b0;
+            open_from[item.entry] = item.cycle + 2;
+          end
+          default: ;
+        endcase
+      end
+      for (int entry = 0; entry < 64; entry++)
+        if (!busy[entry] && open_from[entry] <= last_cycle) begin
+          open_change[open_from[entry]]++;
+          open_change[last_cycle + 1]--;
+        end
+
+      open_entries = 0;
+      allocated = 0;
+      arrived = 0;
+      count = 0;
+      for (longint cycle = 1; cycle <= last_cycle; cycle++) begin
+        open_entries += open_change[cycle];
+        while (allocated < taken.size() && taken[allocated] < cycle)
+          allocated++;
+        while (arrived < entry_probes[slice].size() && entry_probes[slice][arrived] + arrival <= cycle)
+          arrived++;
+        if (open_entries == 0 && arrived > allocated)
+          count++;
+      end
+      return count;
+    endfunction
+
+    // Cycles from a probe's acceptance at the input to the head of its
+    // slice's probe queue, from the first reads after the reset, while
+    // entries are free. A read that follows one of the other slice of its
+    // port may have waited for the port, so such reads are left out.
+    static function int entry_arrival();
+      int arrival;
+      arrival = -1;
+      for (int slice = 0; slice < 4; slice++) begin
+        bit partner_read[longint];
+        int taken;
+        for (int index = 0; index < entry_events[slice ^ 1].size(); index++)
+          if (entry_events[slice ^ 1][index].kind == ENTRY_READ)
+            partner_read[entry_events[slice ^ 1][index].cycle] = 1'b1;
+        taken = 0;
+        for (int index = 0; index < entry_events[slice].size(); index++) begin
+          entry_event_t item;
+          item = entry_events[slice][index];
+          if (item.kind != ENTRY_READ)
+            continue;
+          if (taken >= 64 || taken >= entry_probes[slice].size())
+            break;
+          if (!partner_read.exists(item.cycle - 1) &&
+              (arrival < 0 || int'(item.cycle - 2 - entry_probes[slice][taken]) < arrival))
+            arrival = int'(item.cycle - 2 - entry_probes[slice][taken]);
+          taken++;
+        end
+      end
+      return arrival < 1 ? 1 : arrival;
+    endfunction
+
     static function int ring_queue(ring_kind_t kind, int node, bit write, logic [5:0] address,
                                       logic [31:0] data, logic [31:0] expected = '0,
                                       logic [31:0] mask = 32'hFFFF_FFFF, string name = "");
diff -ruN a/tb/hjp_tb_pkg.sv b/tb/hjp_tb_pkg.sv
--- a/tb/hjp_tb_pkg.sv
+++ b/tb/hjp_tb_pkg.sv
@@ -54,9 +54,10 @@
   localparam logic [5:0] REG_CHAIN_ERRORS = 6'h0C;
   localparam logic [5:0] REG_RESP_ERRORS = 6'h0D;
   localparam logic [5:0] REG_BUSY = 6'h0E;
+  localparam logic [5:0] REG_ENTRY_WAITS = 6'h0F;
 
   localparam logic [31:0] TOP_ID = 32'h484A_0001;
-  localparam logic [31:0] SLICE_ID = 32'h484A_0002;
+  localparam logic [31:0] SLICE_ID = 32'h484A_0102;
   localparam logic [31:0] IDCODE = 32'h04A5_0001;
 
   localparam logic [3:0] IR_IDCODE = 4'h1;
diff -ruN a/tb/hjp_tb_tests.svh b/tb/hjp_tb_tests.svh
--- a/tb/hjp_tb_tests.svh
+++ b/tb/hjp_tb_tests.svh
@@ -963,10 +963,10 @@
       check_register(node, REG_TABLE_BASE_HI, 32'd0, "TABLE_BASE_HI", 32'hFF);
       check_register(node, REG_BUCKET_MASK, 32'hFF_FFFF, "BUCKET_MASK", 32'hFF_FFFF);
       check_register(node, REG_CHAIN_LIMIT, 32'd16, "CHAIN_LIMIT", 32'hFF);
-      for (int address = 8; address < 15; address++)
+      for (int address = 8; address < 16; address++)
         check_register(node, 6'(address), 32'd0, "counter");
       check_register(node, 6'h05, 32'd0, "unused address");
-      check_register(node, 6'h0F, 32'd0, "unused address");
+      check_register(node, 6'h07, 32'd0, "unused address");
       check_register(node, 6'(16 + util::random_below(48)), 32'd0, "unused address");
     end
 
@@ -978,6 +978,7 @@
       ring_write(node, REG_ID, ~SLICE_ID);
       ring_write(node, REG_BUSY, 32'hFFFF_FFFF);
       ring_write(node, REG_REPLAYS, 32'hFFFF_FFFF);
+      ring_write(node, REG_ENTRY_WAITS, 32'hFFFF_FFFF);
       ring_write(node, 6'h06, 32'(util::random64()));
     end
     check_register(NODE_TOP, REG_ID, TOP_ID, "ID after a write");
@@ -987,6 +988,7 @@
       check_register(node, REG_ID, SLICE_ID, "ID after a write");
       check_register(node, REG_BUSY, 32'd0, "BUSY after a write");
       check_register(node, REG_REPLAYS, 32'd0, "REPLAYS after a write");
+      check_register(node, REG_ENTRY_WAITS, 32'd0, "ENTRY_WAITS after a write");
       check_register(node, 6'h06, 32'd0, "unused address after a write");
     end
 
@@ -2031,6 +2033,212 @@
     $display("result latency from the R handshake (cycles:results)%s", text);
   endtask
 
+  // ENTRY WAITS
+  // Two probes a cycle, spread over the slices, with bypass on and every key
+  // in a bucket of its own at the reset table settings. The workload's beats
+  // go to slices 0 and 1, then 2 and 3, so both slices of a port take a probe
+  // in the same cycle. Spread beats go to slices 0 and 2, then 1 and 3.
+  logic [63:0] entry_keys[4][64];
+  int entry_beat = 0;
+
+  // Buckets of single probes, of probes that end at a chain limit of 1, or
+  // of probes whose bucket has an error response.
+  localparam int ENTRY_SINGLE = 0;
+  localparam int ENTRY_AT_LIMIT = 1;
+  localparam int ENTRY_ERROR = 2;
+
+  task automatic entry_keys_place(int kind = ENTRY_SINGLE);
+    for (int slice = 0; slice < 4; slice++) begin
+      if (kind == ENTRY_AT_LIMIT)
+        write_table(slice, base_model[slice], mask_model[slice], 8'd1);
+      for (int index = 0; index < 64; index++) begin
+        case (kind)
+          ENTRY_AT_LIMIT: entry_keys[slice][index] = model::make_chain(slice, 2, 'b11, 'b0, 1'b0, 0);
+          ENTRY_ERROR: entry_keys[slice][index] = model::make_chain(slice, 1, 'b1, 'b0, 1'b0, 1);
+          default: begin
+            entry_keys[slice][index] = model::new_key_own_bucket(slice);
+            model::place_single(slice, entry_keys[slice][index]);
+          end
+        endcase
+      end
+    end
+  endtask
+
+  function automatic void entry_traffic(int beats, bit spread);
+    repeat (beats) begin
+      int first;
+      int second;
+      first = spread ? entry_beat % 2 : 2 * (entry_beat % 2);
+      second = spread ? first + 2 : first + 1;
+      model::push_probe_pair(entry_keys[first][(entry_beat / 2) % 64], entry_keys[second][(entry_beat / 2) % 64]);
+      entry_beat++;
+    end
+  endfunction
+
+  // A read mid-traffic returns the count up to two cycles before the clk_core
+  // edge at which the node takes it, somewhere in the ring access, so it is
+  // held between the model counts at both ends of the access.
+  task automatic entry_read(int slice, string label, output logic [31:0] value);
+    longint first;
+    int arrival;
+    int unsigned least;
+    int unsigned most;
+    first = entry_cycle;
+    ring_read(slice + 1, REG_ENTRY_WAITS, value);
+    arrival = model::entry_arrival();
+    least = first > 3 ? model::entry_wait_count(slice, first - 3, arrival) : 0;
+    most = model::entry_wait_count(slice, entry_cycle, arrival, 1'b1);
+    if (entry_chained[slice])
+      tb_error($sformatf("bench: slice %0d had a chained probe, which the entry wait model does not follow", slice));
+    if (value < least || value > most)
+      tb_error($sformatf("slice %0d ENTRY_WAITS %s reads %0d, expected %0d%s", slice, label, value, least,
+                         least == most ? "" : $sformatf(" to %0d", most)));
+    else
+      $display("slice %0d ENTRY_WAITS %s: %0d, model %0d to %0d", slice, label, value, least, most);
+  endtask
+
+  // The memory latency is fixed and arready stays high. With latencies that
+  // vary, reads of one slice bunch up in the port, which may take them from
+  // the slice more than a cycle before their AR handshake, and the pins do
+  // not bound the count. The model count also rests on the delay from the
+  // probe input to the head of the probe queue, so the bench prints the
+  // counts for 1 and 32 cycles of delay beside it.
+  task automatic entry_phase(string label, int latency, bit spread, int beats);
+    logic [31:0] value;
+    set_memory_latency(latency);
+    entry_traffic(beats, spread);
+    drain();
+    check_counters();
+    for (int slice = 0; slice < 4; slice++) begin
+      check_register(slice + 1, REG_REPLAYS, 32'd0, "REPLAYS");
+      entry_read(slice, label, value);
+      $display("%s: slice %0d ENTRY_WAITS %0d, model %0d with %0d cycles to the queue head (%0d with 1, %0d with 32), %0.1f a 131-cycle round",
+               label, slice, value, model::entry_wait_count(slice, entry_cycle, model::entry_arrival()),
+               model::entry_arrival(), model::entry_wait_count(slice, entry_cycle, 1),
+               model::entry_wait_count(slice, entry_cycle, 32), real'(value) * 64.0 / real'(entry_probes[slice].size() - 64));
+    end
+    pulse_core_reset(16);
+    wait_core(4);
+  endtask
+
+  task automatic run_entry_waits();
+    power_up();
+    entry_keys_place();
+    entry_phase("128 cycles, workload beats", 128, 1'b0, 1600);
+    entry_phase("125 cycles, workload beats", 125, 1'b0, 1600);
+    entry_phase("125 cycles, spread beats", 125, 1'b1, 1600);
+    entry_phase("128 cycles, spread beats", 128, 1'b1, 1600);
+    entry_keys_place(ENTRY_AT_LIMIT);
+    entry_phase("128 cycles, probes ending at the chain limit", 128, 1'b1, 800);
+    entry_keys_place(ENTRY_ERROR);
+    entry_phase("128 cycles, error responses", 128, 1'b1, 800);
+  endtask
+
+  // ENTRY WAITS WHILE IDLE
+  task automatic run_entry_idle();
+    logic [31:0] counts[4];
+    power_up();
+    check_register(NODE_TOP, REG_ID, TOP_ID, "ID");
+    for (int node = 1; node < 5; node++)
+      check_register(node, REG_ID, SLICE_ID, "ID");
+    for (int slice = 0; slice < 4; slice++)
+      check_register(slice + 1, REG_ENTRY_WAITS, 32'd0, "ENTRY_WAITS after power-up");
+    wait_core(2000);
+    for (int slice = 0; slice < 4; slice++)
+      check_register(slice + 1, REG_ENTRY_WAITS, 32'd0, "ENTRY_WAITS with no traffic");
+
+    // a count left by a burst stays through idle cycles and a TAP reset
+    entry_keys_place();
+    set_memory_latency(128);
+    entry_traffic(400, 1'b0);
+    drain();
+    for (int slice = 0; slice < 4; slice++) begin
+      entry_read(slice, "after a burst", counts[slice]);
+      if (counts[slice] == 0)
+        tb_error($sformatf("slice %0d ENTRY_WAITS is 0 after a burst at 128 cycles of latency", slice));
+    end
+    wait_core(1000);
+    pulse_tap_reset(20.0);
+    wait_core(1000);
+    for (int slice = 0; slice < 4; slice++)
+      check_register(slice + 1, REG_ENTRY_WAITS, counts[slice], "ENTRY_WAITS after idle cycles");
+    check_counters();
+  endtask
+
+  // ENTRY WAITS AROUND RESETS
+  // Returns held in the memory keep every entry busy with probes waiting,
+  // so each slice counts every cycle. The first ring access after each reset
+  // reads the counter, on a different slice each time.
+  task automatic entry_hold(bit hold);
+    memory0.hold_returns = hold;
+    memory1.hold_returns = hold;
+  endtask
+
+  task automatic entry_wait_full();
+    int waited;
+    waited = 0;
+    while (waited < 2000 && (memory_outstanding(0) < 64 || memory_outstanding(1) < 64 ||
+                             memory_outstanding(2) < 64 || memory_outstanding(3) < 64)) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (waited >= 2000)
+      tb_error("the slices did not reach 64 reads outstanding");
+  endtask
+
+  task automatic run_entry_resets();
+    logic [31:0] value;
+    logic [31:0] counts[4];
+    power_up();
+    entry_read(0, "in the first ring access after power-up", value);
+    entry_keys_place();
+    set_memory_latency(128);
+
+    // counting with every entry busy
+    entry_hold(1'b1);
+    entry_traffic(600, 1'b0);
+    entry_wait_full();
+    wait_core(200);
+    for (int slice = 0; slice < 4; slice++)
+      entry_read(slice, "with every entry busy", counts[slice]);
+    for (int slice = 0; slice < 4; slice++)
+      if (counts[slice] < 150)
+        tb_error($sformatf("slice %0d ENTRY_WAITS reads %0d with every entry busy for 200 cycles", slice,
+                           counts[slice]));
+
+    // a ring reset leaves the count running
+    pulse_ring_reset(8);
+    entry_read(1, "in the first ring access after a ring reset, while counting", value);
+    if (value <= counts[1])
+      tb_error($sformatf("slice 1 ENTRY_WAITS went from %0d to %0d over a ring reset", counts[1], value));
+
+    // a core reset with probes waiting, and new probes after it
+    pulse_core_reset(16);
+    entry_traffic(600, 1'b0);
+    entry_read(2, "in the first ring access after a core reset with probes waiting", value);
+    if (value != 0)
+      tb_error($sformatf("slice 2 ENTRY_WAITS reads %0d in the first ring access after a core reset", value));
+    entry_wait_full();
+    wait_core(100);
+    for (int slice = 0; slice < 4; slice++)
+      entry_read(slice, "counting again after a core reset", value);
+
+    // a drained count across a ring reset, then a core reset
+    entry_hold(1'b0);
+    drain();
+    check_counters();
+    for (int slice = 0; slice < 4; slice++)
+      entry_read(slice, "drained", counts[slice]);
+    pulse_ring_reset(8);
+    check_register(4, REG_ENTRY_WAITS, counts[3], "ENTRY_WAITS in the first ring access after a ring reset");
+    for (int slice = 0; slice < 3; slice++)
+      check_register(slice + 1, REG_ENTRY_WAITS, counts[slice], "ENTRY_WAITS after a ring reset");
+    pulse_core_reset(16);
+    check_register(1, REG_ENTRY_WAITS, 32'd0, "ENTRY_WAITS in the first ring access after a core reset");
+    for (int slice = 1; slice < 4; slice++)
+      check_register(slice + 1, REG_ENTRY_WAITS, 32'd0, "ENTRY_WAITS after a core reset");
+  endtask
+
   // RUN SELECTION
   // +then=NAME runs a second test in the same simulation, from its own
   // power-up. It keeps the sign-off list within its limit of twelve runs.
@@ -2054,6 +2262,9 @@
       "port_order": run_port_order();
       "result_latency": run_result_latency();
       "gates_open": run_gates_open();
+      "entry_waits": run_entry_waits();
+      "entry_idle": run_entry_idle();
+      "entry_resets": run_entry_resets();
       default: tb_error($sformatf("no run named '%s'", name));
     endcase
   endtask
