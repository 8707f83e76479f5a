diff -ru a/tb/hjp_tb_tests.svh b/tb/hjp_tb_tests.svh
--- a/tb/hjp_tb_tests.svh
+++ b/tb/hjp_tb_tests.svh
@@ -496,9 +496,10 @@
     for (int index = 0; index < keys.size(); index += 2)
       model::push_probe_pair(keys[index], keys[index + 1]);
 
-    // Replays are issued ahead of new probes, so with every bucket dropped the
-    // busy count settles where the replays fill the issue slot, not at 64.
-    // It can never be less than the reads that the slice has outstanding.
+    // A slice issues no new probe while a dropped bucket waits, so with every
+    // bucket dropped the busy count stays where the first drop left it, and
+    // a lone replaying entry can be between its reads. It can never be less
+    // than the reads that the slice has outstanding, nor 0.
     wait_core(1000);
     for (int slice = 0; slice < 4; slice++) begin
       fork
@@ -513,7 +514,7 @@
           end
         end
       join
-      if (value[6:0] < fewest[slice] || value[6:0] > 64 || fewest[slice] == 0)
+      if (value[6:0] < fewest[slice] || value[6:0] > 64 || value[6:0] == 0)
         tb_error($sformatf("slice %0d BUSY reads %0d with the output stalled and at least %0d reads outstanding",
                            slice, value[6:0], fewest[slice]));
       ring_read(slice + 1, REG_REPLAYS, value);
@@ -835,7 +836,7 @@
         check_register(slice + 1, REG_CHAIN_LIMIT, 32'd16, "CHAIN_LIMIT after core reset", 32'hFF);
     end
     ring_read(2, REG_CHAIN_LIMIT, limit_value);
-    if (limit_value[7:0] !== 8'd16 && limit_value[7:0] !== 8'h21)
+    if (limit_value[7:0] !== 8'd16)
       tb_error($sformatf("CHAIN_LIMIT written across a core reset reads 0x%02h", limit_value[7:0]));
     limit_model[1] = limit_value[7:0];
     check_counters();
@@ -1392,10 +1393,10 @@
     @(posedge tck);
     tck_running = 1'b0;
     #(tck_period);
+    forbid_accept = 1'b0;
     pulse_tap_reset(20.0);
     #(tck_period * 0.3);
     tck_running = 1'b1;
-    forbid_accept = 1'b0;
     tap_check_idcode_after_reset();
     traffic_after_bist();
   endtask
@@ -2517,10 +2518,394 @@
     traffic_after_bist();
   endtask
 
+  // INPUT LOCK ENDED BY TRST_N
+  // The TAP holds MBIST through both resets, so a BIST run starts as the
+  // core reset ends and locks the probe input. trst_n then comes at the
+  // given cycle and phase after the core reset, with tck stopped, and must
+  // end the lock. No probe is in flight and bypass is on from the reset, so
+  // the probes offered meanwhile need neither a core reset nor a clear.
+  localparam int TRST_OPEN_CYCLE = 5;   // latest clk_core edge after trst_n falls
+
+  task automatic bist_lock_case(int delay, int phase, logic [63:0] keys[4], output int open_cycle);
+    int waited;
+    tap_load(IR_MBIST);
+    wait_core(40);
+    forbid_accept = 1'b1;
+    @(posedge tck);
+    tck_running = 1'b0;
+    fork
+      pulse_core_reset(16);
+      pulse_ring_reset(8);
+    join
+    model::filter_forget();
+    for (int beat = 0; beat < 4; beat++)
+      model::push_lanes(keys[beat], model::new_row(), 1'b1, keys[3 - beat], model::new_row(), 1'b1);
+    wait_core(delay);
+    #(core_period * real'(phase) / 1000.0);
+
+    fork
+      pulse_tap_reset(20.0);
+      begin
+        forbid_accept = 1'b0;
+        open_cycle = 0;
+        waited = 0;
+        while (open_cycle == 0 && waited < 400) begin
+          @(posedge clk_core);
+          waited++;
+          if (s_axis_probe_tready === 1'b1)
+            open_cycle = waited;
+        end
+      end
+    join
+    tck_running = 1'b1;
+    if (open_cycle > TRST_OPEN_CYCLE)
+      tb_error($sformatf("probe input held up to clk_core cycle %0d after trst_n, which came %0d cycles after a core reset that started a BIST run",
+                         open_cycle, delay));
+    if (open_cycle == 0) begin
+      tb_error($sformatf("probe input still held 400 cycles after trst_n, which came %0d cycles after a core reset that started a BIST run",
+                         delay));
+      pulse_core_reset(16);
+      wait_core(4);
+    end
+    drain(2000);
+  endtask
+
+  task automatic run_bist_lock();
+    logic [63:0] keys[4];
+    int delays[$];
+    int open_cycle;
+    int earliest;
+    int latest;
+    int opened;
+    longint lanes_before;
+    power_up();
+    set_memory_latency(20);
+    for (int slice = 0; slice < 4; slice++) begin
+      keys[slice] = model::new_key(slice);
+      model::place_single_at_reset(slice, keys[slice]);
+    end
+
+    // trst_n 0 to 40 cycles after the core reset, at phases spread over a cycle
+    delays = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 40};
+    earliest = 1000;
+    latest = 0;
+    opened = 0;
+    lanes_before = probe_lanes_total;
+    foreach (delays[index]) begin
+      int phase;
+      phase = (index * 617 + 3) % 1000;
+      bist_lock_case(delays[index], phase, keys, open_cycle);
+      if (open_cycle > 0) begin
+        opened++;
+        earliest = open_cycle < earliest ? open_cycle : earliest;
+        latest = open_cycle > latest ? open_cycle : latest;
+      end
+    end
+    $display("input lock: %0d core resets with MBIST held, trst_n 0 to 40 cycles after each, input open again in %0d",
+             delays.size(), opened);
+    if (opened > 0)
+      $display("input lock: tready high again from clk_core cycle %0d to %0d after trst_n fell, %0d probes taken after",
+               earliest, latest, probe_lanes_total - lanes_before);
+    check_counters();
+  endtask
+
+  // CORE RESET UNDER A RING WRITE
+  // A node takes a write while the core is in reset, or within three
+  // clk_ring cycles after it, and rst_ring_n follows 0 to 7 clk_core cycles
+  // after the core reset ends. The write must have no effect. Passed packets
+  // keep exact times, so the edge at which the node takes the write is
+  // known. The ring reset falls before the packet could reach ring_out at
+  // one node a cycle, so every packet is dropped, as a power-up state of the
+  // node would be.
+  localparam int RESET_ORDER_CASES = 4;
+
+  task automatic reset_order_case(int node, logic [5:0] address, logic [31:0] data, int delay, real lead_ns,
+                                  output bit done);
+    logic [31:0] value;
+    realtime sample_time;
+    realtime take_time;
+    @(posedge clk_ring);
+    sample_time = $realtime + ring_period * real'(int'(lead_ns / ring_period) + 2);
+    take_time = sample_time + ring_period * (node == 0 ? 0.0 : real'(node + 2));
+    fork
+      begin
+        #(sample_time - ring_period + 0.1 - $realtime);
+        ring_access(3'(node), 1'b1, address, data, value, done);
+      end
+      begin
+        wait (ring_in_valid === 1'b1);
+        @(posedge clk_ring);
+        if ($realtime < sample_time - 0.01 || $realtime > sample_time + 0.01)
+          tb_error($sformatf("bench: packet sampled at ring_in at %0.2f ns, planned for %0.2f ns", $realtime,
+                             sample_time));
+      end
+      begin
+        #(take_time - lead_ns - $realtime);
+        rst_core_n = 1'b0;
+        #(core_period * 16);
+        @(posedge clk_core);
+        #(core_period * 0.2);
+        rst_core_n = 1'b1;
+        #(core_period * (real'(delay) + real'(util::random_below(1000)) / 1000.0));
+        rst_ring_n = 1'b0;
+        #(ring_period * 8);
+        @(posedge clk_ring);
+        #(ring_period * 0.2);
+        rst_ring_n = 1'b1;
+      end
+    join
+  endtask
+
+  task automatic check_reset_values(string label);
+    check_register(NODE_TOP, REG_CTRL, 32'd1, {"CTRL ", label}, 32'd1);
+    check_register(NODE_TOP, REG_CMD, 32'd0, {"CMD ", label}, 32'd1);
+    for (int slice = 0; slice < 4; slice++) begin
+      check_register(slice + 1, REG_TABLE_BASE_LO, 32'd0, {"TABLE_BASE_LO ", label}, 32'hFFFF_FFC0);
+      check_register(slice + 1, REG_TABLE_BASE_HI, 32'd0, {"TABLE_BASE_HI ", label}, 32'hFF);
+      check_register(slice + 1, REG_BUCKET_MASK, 32'hFF_FFFF, {"BUCKET_MASK ", label}, 32'hFF_FFFF);
+      check_register(slice + 1, REG_CHAIN_LIMIT, 32'd16, {"CHAIN_LIMIT ", label}, 32'hFF);
+    end
+  endtask
+
+  task automatic run_reset_order();
+    logic [5:0] addresses[4];
+    logic [31:0] reset_values[4];
+    logic [31:0] masks[4];
+    string names[4];
+    int cases;
+    int returned;
+    int kept;
+    power_up();
+    addresses = '{REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_BUCKET_MASK, REG_CHAIN_LIMIT};
+    reset_values = '{32'd0, 32'd0, 32'hFF_FFFF, 32'd16};
+    masks = '{32'hFFFF_FFC0, 32'hFF, 32'hFF_FFFF, 32'hFF};
+    names = '{"TABLE_BASE_LO", "TABLE_BASE_HI", "BUCKET_MASK", "CHAIN_LIMIT"};
+    cases = 0;
+    returned = 0;
+    kept = 0;
+    for (int node = 0; node < 5; node++) begin
+      for (int index = 0; index < RESET_ORDER_CASES; index++) begin
+        logic [5:0] address;
+        logic [31:0] data;
+        logic [31:0] mask;
+        logic [31:0] reset_value;
+        logic [31:0] value;
+        string name;
+        bit done;
+        int delay;
+        int stratum;
+        real lead_ns;
+        real least_ns;
+        real most_ns;
+
+        // Leads from rst_core_n falling to the take are spread over the
+        // window, from the earliest take that the ring reset still catches
+        // to two and a half clk_ring cycles after the core reset.
+        delay = index == 0 ? 0 : index == 1 ? 7 : util::random_below(8);
+        stratum = (index + node) % RESET_ORDER_CASES;
+        least_ns = core_period * real'(delay + 19) - ring_period * real'(5 - node);
+        least_ns = least_ns > core_period ? least_ns : core_period;
+        most_ns = core_period * 16.0 + ring_period * 2.5;
+        lead_ns = least_ns + (most_ns - least_ns) * (real'(stratum) + real'(util::random_below(1000)) / 1000.0) /
+                  real'(RESET_ORDER_CASES);
+        if (node == 0) begin
+          address = index % 2 == 0 ? REG_CTRL : REG_CMD;
+          data = index % 2 == 0 ? 32'd0 : 32'd1;
+          mask = 32'd1;
+          reset_value = index % 2 == 0 ? 32'd1 : 32'd0;
+          name = index % 2 == 0 ? "CTRL" : "CMD";
+        end else begin
+          address = addresses[index];
+          data = (32'(util::random64()) & masks[index]) ^ 32'h40;
+          if (data == reset_values[index])
+            data = ~data & masks[index];
+          mask = masks[index];
+          reset_value = reset_values[index];
+          name = names[index];
+        end
+
+        reset_order_case(node, address, data, delay, lead_ns, done);
+        cases++;
+        returned += int'(done);
+        ring_read(node, address, value);
+        if ((value & mask) !== reset_value)
+          tb_error($sformatf("node %0d %s reads 0x%08h after a write of 0x%08h taken %0.1f ns after rst_core_n fell, with rst_ring_n %0d cycles after rst_core_n rose; expected 0x%08h",
+                             node, name, value & mask, data, lead_ns, delay, reset_value));
+        else
+          kept++;
+        if (node == 0 && address == REG_CTRL)
+          check_register(NODE_TOP, REG_CMD, 32'd0, "CMD after a CTRL write over the resets", 32'd1);
+      end
+    end
+    check_reset_values("after the writes over the resets");
+    $display("reset order: %0d writes taken in or up to three clk_ring cycles after a core reset, ring reset 0 to 7 cycles after it",
+             cases);
+    $display("reset order: %0d writes came back, %0d registers read back at their reset values", returned, kept);
+    check_counters();
+  endtask
+
+  // BYPASS WRITE WITH PROBES WAITING
+  // Returns are held, so the entries fill and the input stalls with
+  // accepted probes still waiting inside the engine. CTRL.bypass is then
+  // written, and those probes must be filtered with the old value. Lane 0
+  // of each beat carries a key that passes only with bypass on, and lane 1
+  // one that the filter holds.
+  task automatic wait_input_stall(int cycles, string label);
+    int waited;
+    waited = 0;
+    while (ready_low_run < cycles && waited < 4000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (ready_low_run < cycles)
+      tb_error($sformatf("bench: the probe input never stalled %s", label));
+  endtask
+
+  task automatic bypass_write_phase(bit old_bypass, int beats, logic [63:0] passing[4][$],
+                                    logic [63:0] failing[4][$]);
+    longint beats_before;
+    longint lanes_start;
+    int results_start;
+    int held_cycles;
+    int lanes_before;
+    write_bypass(old_bypass);
+    lanes_start = probe_lanes_total;
+    results_start = results_out_count;
+    entry_hold(1'b1);
+    for (int beat = 0; beat < beats; beat++) begin
+      int slice;
+      slice = beat % 4;
+      model::push_probe_pair(failing[slice][(beat / 4) % failing[slice].size()],
+                             passing[(slice + 1) % 4][(beat / 4) % passing[(slice + 1) % 4].size()]);
+    end
+    wait_input_stall(100, $sformatf("with bypass %0d and every return held", old_bypass));
+
+    beats_before = beats_accepted;
+    lanes_before = int'(probe_lanes_total - lanes_start);
+    write_bypass(!old_bypass);
+    if (beats_accepted != beats_before)
+      tb_error($sformatf("bench: %0d beats accepted while the CTRL write was in the ring",
+                         beats_accepted - beats_before));
+    wait_core(100);
+    held_cycles = ready_low_run;
+    entry_hold(1'b0);
+    drain();
+    check_counters();
+    $display("bypass write %0d to %0d: %0d probes accepted before it, input held %0d cycles by then, %0d results",
+             old_bypass, !old_bypass, lanes_before, held_cycles, results_out_count - results_start);
+  endtask
+
+  task automatic run_bypass_write();
+    logic [63:0] passing[4][$];
+    logic [63:0] failing[4][$];
+    power_up();
+    set_memory_latency(20);
+    for (int slice = 0; slice < 4; slice++)
+      for (int index = 0; index < 32; index++) begin
+        passing[slice].push_back(model::new_key_own_bucket(slice));
+        model::place_single(slice, passing[slice][index]);
+        failing[slice].push_back(model::new_key_own_bucket(slice));
+        model::place_single(slice, failing[slice][index]);
+      end
+    clear_filter();
+    for (int slice = 0; slice < 4; slice += 2)
+      for (int index = 0; index < 32; index++)
+        model::push_build_pair(passing[slice][index], passing[slice + 1][index]);
+    wait_queue_empty(2000);
+
+    bypass_write_phase(1'b1, 240, passing, failing);
+    bypass_write_phase(1'b0, 480, passing, failing);
+  endtask
+
+  // REPLAY BOUND
+  // Each probe has a bucket of its own with three matches, one probe a beat,
+  // and the memory answers in order after a fixed latency. A slice that
+  // drops a bucket takes it before any probe whose first read comes from the
+  // third cycle after the drop, so at most 65 probes accepted after a probe
+  // finish ahead of it: the other 63 entries and two picked in the cycles
+  // before the stall. A probe finishes when its third result is taken.
+  task automatic replay_bound_phase(string label, int latency, int slices, int probes);
+    logic [63:0] rows[4][$];
+    int results_seen[logic [63:0]];
+    int finish[logic [63:0]];
+    int worst;
+    int worst_slice;
+    int worst_probe;
+    logic [31:0] replays;
+    logic [31:0] value;
+    set_memory_latency(latency);
+    result_ready_percent = 100;
+    result_stall = 1'b0;
+    for (int probe = 0; probe < probes; probe++) begin
+      int slice;
+      logic [63:0] row;
+      slice = probe % slices;
+      row = model::new_row();
+      rows[slice].push_back(row);
+      model::push_lanes(replay_key(slice), row, 1'b1, 64'd0, 64'd0, 1'b0);
+    end
+    taken_beats.delete();
+    port_reads[0].delete();
+    port_reads[1].delete();
+    log_enable = 1'b1;
+    drain(20000);
+    log_enable = 1'b0;
+
+    // finish order against acceptance order
+    foreach (taken_beats[index]) begin
+      logic [63:0] lane_rows[2];
+      lane_rows[0] = taken_beats[index].row0;
+      lane_rows[1] = taken_beats[index].row1;
+      for (int lane = 0; lane < 1 + int'(taken_beats[index].two); lane++) begin
+        results_seen[lane_rows[lane]] = results_seen.exists(lane_rows[lane]) ? results_seen[lane_rows[lane]] + 1 : 1;
+        if (results_seen[lane_rows[lane]] == 3)
+          finish[lane_rows[lane]] = index;
+      end
+    end
+    taken_beats.delete();
+    worst = 0;
+    worst_slice = 0;
+    worst_probe = 0;
+    for (int slice = 0; slice < slices; slice++)
+      for (int first = 0; first < rows[slice].size(); first++) begin
+        int ahead;
+        if (!finish.exists(rows[slice][first]))
+          continue;
+        ahead = 0;
+        for (int later = first + 1; later < rows[slice].size(); later++)
+          if (finish.exists(rows[slice][later]) && finish[rows[slice][later]] < finish[rows[slice][first]])
+            ahead++;
+        if (ahead > worst) begin
+          worst = ahead;
+          worst_slice = slice;
+          worst_probe = first;
+        end
+      end
+    replays = 0;
+    for (int slice = 0; slice < slices; slice++) begin
+      ring_read(slice + 1, REG_REPLAYS, value);
+      replays += value;
+    end
+    check_counters();
+    $display("replay bound, %s: %0d probes, %0d replays, at most %0d later probes finished ahead of one (slice %0d probe %0d)",
+             label, probes, replays, worst, worst_slice, worst_probe);
+    if (worst > 65)
+      tb_error($sformatf("replay bound, %s: slice %0d probe %0d finished after %0d probes of its slice accepted after it, more than 65",
+                         label, worst_slice, worst_probe, worst));
+  endtask
+
+  task automatic run_replay_bound();
+    power_up();
+    replay_bound_phase("slice 0 alone at 20 cycles", 20, 1, 400);
+    replay_bound_phase("four slices at 7 cycles", 7, 4, 1000);
+  endtask
+
   // RUN SELECTION
   // +then=NAME runs a second test in the same simulation, from its own
-  // power-up. It keeps the sign-off list within its limit of twelve runs.
+  // power-up, and +then=NAME,NAME runs more in turn. It keeps the sign-off
+  // list within its limit of twelve runs.
   string then_name = "";
+  string then_names[$];
   int watchdog_us = 60;
 
   task automatic run_named(string name);
@@ -2548,19 +2933,32 @@
       "entry_chains": run_entry_chains();
       "entry_bist": run_entry_bist();
       "slice_id": run_slice_id();
+      "bist_lock": run_bist_lock();
+      "reset_order": run_reset_order();
+      "bypass_write": run_bypass_write();
+      "replay_bound": run_replay_bound();
       default: tb_error($sformatf("no run named '%s'", name));
     endcase
   endtask
 
   initial begin
     void'($value$plusargs("then=%s", then_name));
+    begin
+      int start;
+      start = 0;
+      for (int index = 0; index <= then_name.len(); index++)
+        if (index == then_name.len() || then_name[index] == ",") begin
+          if (index > start)
+            then_names.push_back(then_name.substr(start, index - 1));
+          start = index + 1;
+        end
+    end
     case (test_name)
       "mbist": watchdog_us = 150;
       "ring": watchdog_us = 200;
       default: watchdog_us = 60;
     endcase
-    if (then_name != "")
-      watchdog_us += 40;
+    watchdog_us += 40 * then_names.size();
     #(1000.0 * watchdog_us);
     tb_error($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
     finish_run();
@@ -2570,9 +2968,9 @@
     #0.01;
     check_hash();
     run_named(test_name);
-    if (then_name != "") begin
+    foreach (then_names[index]) begin
       wait_core(50);
-      run_named(then_name);
+      run_named(then_names[index]);
     end
     wait_core(50);
     finish_run();
