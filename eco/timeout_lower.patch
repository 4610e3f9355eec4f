diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=workload",
       "+test=overload",
       "+test=dr1",
-      "+test=dr2",
+      "+test=dr2 +then=timeout_lower",
       "+test=dr3",
       "+test=dr4",
       "+test=dr5",
diff -ruN a/model/btu_model_pkg.sv b/model/btu_model_pkg.sv
--- a/model/btu_model_pkg.sv
+++ b/model/btu_model_pkg.sv
@@ -334,6 +334,211 @@
     endfunction
   endclass
 
+  // Idle timeout under one schedule of TIMEOUT writes. A cycle is named by the
+  // core edge that ends it. The caller gives, for each cycle, whether packets
+  // moved the pointer, whether packets reach the packer and whether the ring
+  // holds a partial word or words that memory has not accepted. The timer keeps
+  // the cycles that request a flush and the cycles in which the packer applies it.
+  class btu_idle_timer;
+    bit [15:0]   in_force;
+    bit [15:0]   compared;
+    int unsigned count;
+    bit          requested;
+    bit          pending;
+    bit          applied;
+
+    // writes: value, first cycle in force, first cycle compared
+    bit [15:0]   write_values [$];
+    longint      write_force [$];
+    longint      write_compare [$];
+    int          next_force;
+    int          next_compare;
+
+    longint      request_edges [$];
+    longint      apply_edges [$];
+
+    // Starts after a flush, so the first idle period begins with the next packets
+    function new(bit [15:0] value);
+      in_force = value;
+      compared = value;
+      count = 0;
+      requested = 1'b0;
+      pending = 1'b0;
+      applied = 1'b1;
+      next_force = 0;
+      next_compare = 0;
+    endfunction
+
+    function btu_idle_timer copy();
+      btu_idle_timer other;
+      other = new(in_force);
+      other.compared = compared;
+      other.count = count;
+      other.requested = requested;
+      other.pending = pending;
+      other.applied = applied;
+      other.write_values = write_values;
+      other.write_force = write_force;
+      other.write_compare = write_compare;
+      other.next_force = next_force;
+      other.next_compare = next_compare;
+      other.request_edges = request_edges;
+      other.apply_edges = apply_edges;
+      return other;
+    endfunction
+
+    // A later write never takes effect or is compared before an earlier one
+    function void write(bit [15:0] value, longint force_at, longint compare_at);
+      if (write_force.size() > 0) begin
+        if (force_at < write_force[$]) begin
+          force_at = write_force[$];
+        end
+        if (compare_at < write_compare[$]) begin
+          compare_at = write_compare[$];
+        end
+      end
+      write_values.push_back(value);
+      write_force.push_back(force_at);
+      write_compare.push_back(compare_at);
+    endfunction
+
+    function void step(longint at, bit placed, bit packets, bit holding);
+      bit counting;
+
+      // settings
+      while (next_force < write_force.size() && write_force[next_force] <= at) begin
+        in_force = write_values[next_force];
+        next_force++;
+      end
+      while (next_compare < write_compare.size() && write_compare[next_compare] <= at) begin
+        compared = write_values[next_compare];
+        next_compare++;
+      end
+
+      // flush: waits for a cycle in which no packets reach the packer
+      if (placed) begin
+        applied = 1'b0;
+      end
+      if (pending && !packets) begin
+        pending = 1'b0;
+        applied = 1'b1;
+        apply_edges.push_back(at);
+      end
+
+      // count and request, once an idle period
+      counting = !placed && holding && !applied;
+      if (!counting) begin
+        count = 0;
+        requested = 1'b0;
+        return;
+      end
+      if (in_force == 16'd0) begin
+        count = 0;
+        return;
+      end
+      count++;
+      if (!requested && compared != 16'd0 && count >= int'(compared)) begin
+        requested = 1'b1;
+        pending = 1'b1;
+        request_edges.push_back(at);
+      end
+    endfunction
+  endclass
+
+  // Idle timeout within what the interface allows. A TIMEOUT write is in force
+  // one to three cycles after the clk_cfg edge that writes it and is compared
+  // zero to three cycles after that, so each write splits every schedule into
+  // twelve. A design is right when its flushes follow one of the schedules.
+  class btu_idle_timeout;
+    btu_idle_timer schedules [$];
+
+    function new(bit [15:0] value);
+      btu_idle_timer first;
+      first = new(value);
+      schedules.push_back(first);
+    endfunction
+
+    // Write taken at this core edge
+    function void write(bit [15:0] value, longint at);
+      btu_idle_timer split [$];
+      foreach (schedules[i]) begin
+        for (int in_force = 1; in_force <= 3; in_force++) begin
+          for (int compare = 0; compare <= 3; compare++) begin
+            btu_idle_timer other;
+            other = schedules[i].copy();
+            other.write(value, at + in_force, at + in_force + compare);
+            split.push_back(other);
+          end
+        end
+      end
+      schedules = split;
+    endfunction
+
+    function void step(longint at, bit placed, bit packets, bit holding);
+      foreach (schedules[i]) begin
+        schedules[i].step(at, placed, packets, holding);
+      end
+    endfunction
+
+    // Pad bytes reach the ring two edges after the cycle that applies the flush
+    function void pad_edges(int index, output longint edges [$]);
+      edges.delete();
+      foreach (schedules[index].apply_edges[k]) begin
+        edges.push_back(schedules[index].apply_edges[k] + 2);
+      end
+    endfunction
+
+    // First schedule whose pad edges are these, or -1
+    function int match(longint seen [$]);
+      foreach (schedules[i]) begin
+        longint edges [$];
+        bit same;
+        pad_edges(i, edges);
+        same = (edges.size() == seen.size());
+        foreach (edges[k]) begin
+          if (same && edges[k] != seen[k]) begin
+            same = 1'b0;
+          end
+        end
+        if (same) begin
+          return i;
+        end
+      end
+      return -1;
+    endfunction
+
+    // Every distinct list of pad edges, relative to an edge
+    function string allowed(longint origin);
+      string lists [$];
+      string text;
+      foreach (schedules[i]) begin
+        longint edges [$];
+        string one;
+        bit known;
+        pad_edges(i, edges);
+        one = "(";
+        foreach (edges[k]) begin
+          one = {one, k > 0 ? " " : "", edges[k] >= origin ? "+" : "", $sformatf("%0d", edges[k] - origin)};
+        end
+        one = {one, ")"};
+        known = 1'b0;
+        foreach (lists[k]) begin
+          if (lists[k] == one) begin
+            known = 1'b1;
+          end
+        end
+        if (!known) begin
+          lists.push_back(one);
+        end
+      end
+      text = "";
+      foreach (lists[k]) begin
+        text = {text, k > 0 ? " or " : "", lists[k]};
+      end
+      return text;
+    endfunction
+  endclass
+
   // Decoder: rebuilds records from the stream and the program image, the way
   // a trace decoder follows the binary. Direct branches and return-stack hits
   // carry no target, so it keeps its own return stacks and last targets.
diff -ruN a/rtl/btu_ring_ctrl.sv b/rtl/btu_ring_ctrl.sv
--- a/rtl/btu_ring_ctrl.sv
+++ b/rtl/btu_ring_ctrl.sv
@@ -275,11 +275,16 @@
 
   // Flush requests: control write, trace disable, idle timeout. The timeout
   // also runs while complete words wait for a 512-byte boundary, since the
-  // spill would otherwise hold them until more trace arrives.
+  // spill would otherwise hold them until more trace arrives. The count is
+  // idle_q + 1, so the request comes in the first counting cycle in which
+  // the count is at or above TIMEOUT, also after TIMEOUT is lowered below a
+  // running count. The request sends idle_q to all ones, which counting
+  // never reaches, and it holds there, so no second request comes until
+  // the count restarts.
   assign moved = write_pointer != last_pointer_q;
   assign waiting = quiet & ~flush_flag_q & (partial_word | (occupancy != 10'd0));
   assign count_enable = waiting & ~moved & (timeout != 16'd0);
-  assign timeout_fire = count_enable & (idle_q == timeout_last_q);
+  assign timeout_fire = count_enable & (idle_q >= timeout_last_q) & (idle_q != 16'hffff);
 
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
@@ -295,7 +300,9 @@
       flush_request_q <= flush_pulse | disable_delay_q[DISABLE_FLUSH_DELAY-1] | timeout_fire;
       if (!count_enable) begin
         idle_q <= '0;
-      end else if (idle_q != timeout) begin
+      end else if (timeout_fire) begin
+        idle_q <= 16'hffff;
+      end else if ((idle_q != timeout) && (idle_q != 16'hffff)) begin
         idle_q <= idle_q + 16'd1;
       end
     end
diff -ruN a/tb/btu_axil_master.sv b/tb/btu_axil_master.sv
--- a/tb/btu_axil_master.sv
+++ b/tb/btu_axil_master.sv
@@ -80,9 +80,11 @@
 
   // One clk_cfg edge of the master
   task automatic cfg_edge();
+    // the write takes place at the edge that takes the later of AW and W
     if (awvalid && s_awready) begin
       aw_done = 1'b1;
       awvalid = 1'b0;
+      lite_write_edge = core_edge;
     end
     if (wvalid && s_wready) begin
       w_done = 1'b1;
diff -ruN a/tb/knapweed_btu_tb.sv b/tb/knapweed_btu_tb.sv
--- a/tb/knapweed_btu_tb.sv
+++ b/tb/knapweed_btu_tb.sv
@@ -156,6 +156,8 @@
 
   // Run settings
   string   test_name;
+  string   then_name;
+  bit      second_part = 1'b0;
   longint  seed;
   real     period_ns;
   realtime core_high;
@@ -187,6 +189,22 @@
   longint    sw_consumed = 0;
   longint    sw_polls = 0;
 
+  // Ring writes by core edge, and the idle-timeout case they belong to
+  bit        ring_log_on = 1'b0;
+  longint    ring_log_edges [$];
+  longint    ring_log_bytes [$];
+  string     idle_case = "";
+  longint    idle_case_start = 0;
+  bit [15:0] idle_case_timeout = '0;
+  longint    idle_placed = 0;
+  longint    idle_write_edges [$];
+  bit [15:0] idle_write_values [$];
+  int        idle_write_next = 0;
+  int        idle_record_next = 0;
+  bit        idle_placed_at [longint];
+  bit        idle_packer_at [longint];
+  btu_idle_timeout idle_model;
+
   // Ring reads against the beats of the bursts presented on AW
   longint    ring_words_read = 0;
   longint    ring_words_due = 0;
@@ -342,6 +360,58 @@
     end
   endtask
 
+  // Bytes written into the ring macros at each core edge, while a case logs them
+  task automatic ring_write_log();
+    longint last;
+    last = probe();
+    forever begin
+      @(posedge clk_core);
+      #50ps;
+      if (ring_log_on && probe() != last) begin
+        ring_log_edges.push_back(core_edge);
+        ring_log_bytes.push_back(probe() - last);
+      end
+      last = probe();
+    end
+  endtask
+
+  // The idle model steps through each cycle of a case as it ends and gives its
+  // flush requests to the checker, which needs them before the pads reach memory.
+  // Packets are written five edges after the edge that samples them, and reach
+  // the packer at the third. The cases keep a partial word in the ring.
+  task automatic idle_follow();
+    forever begin
+      @(posedge clk_core);
+      #60ps;
+      if (ring_log_on) begin
+        idle_step(core_edge);
+      end
+    end
+  endtask
+
+  function automatic void idle_step(longint at);
+    bit requested;
+    while (idle_record_next < scoreboard.records.size()) begin
+      idle_placed_at[scoreboard.records[idle_record_next].record.cycle + 5] = 1'b1;
+      idle_packer_at[scoreboard.records[idle_record_next].record.cycle + 3] = 1'b1;
+      idle_record_next++;
+    end
+    while (idle_write_next < idle_write_edges.size() && idle_write_edges[idle_write_next] <= at) begin
+      idle_model.write(idle_write_values[idle_write_next], idle_write_edges[idle_write_next]);
+      idle_write_next++;
+    end
+    idle_model.step(at, idle_placed_at.exists(at), idle_packer_at.exists(at), 1'b1);
+    requested = 1'b0;
+    foreach (idle_model.schedules[i]) begin
+      if (idle_model.schedules[i].request_edges.size() > 0 && idle_model.schedules[i].request_edges[$] == at) begin
+        requested = 1'b1;
+      end
+    end
+    if (requested) begin
+      scoreboard.add_flush(at);
+    end
+  endfunction
+
   task automatic watchdog();
     #(watchdog_ns * 1ns);
     abort_run("watchdog: the run did not finish in time");
@@ -837,8 +907,8 @@
     end
   endtask
 
-  // Both resets together, from a state in mid-run
-  task automatic both_reset(int core_length, int mesh_length, bit reprogram);
+  // Both resets together, from a state in mid-run. Tracing starts again unless restart_trace is 0.
+  task automatic both_reset(int core_length, int mesh_length, bit reprogram, bit restart_trace = 1'b1);
     software_pause();
     accept_mode = MAY;
     lbr_mode = MAY;
@@ -858,7 +928,7 @@
       core_release(core_length, random.below(900));
       mesh_release(mesh_length, random.below(1200));
     join
-    if (!reprogram) begin
+    if (restart_trace && !reprogram) begin
       fork
         trace_on();
       join_none
@@ -871,6 +941,8 @@
     expect_reg(REG_LOST_WORDS, 32'h0, 32'hffffffff, "LOST_WORDS after both resets");
     if (reprogram) begin
       configure(setting_base, setting_size_log2, setting_watermark, setting_timeout);
+    end
+    if (restart_trace && reprogram) begin
       trace_on();
     end
     sw_on = 1'b1;
@@ -948,7 +1020,8 @@
              run_name, stall_seen_edges, stall_run_longest, stall_windows_full, stall_cycles, sw_polls);
   endtask
 
-  task automatic finish_run();
+  // Everything retired so far reaches memory, the checker and software
+  task automatic drain_run();
     int guard;
     quiet(30);
     flush_now();
@@ -973,6 +1046,10 @@
       report_error($sformatf("%0d ring words read for %0d beats presented on AW and not dropped at a mesh reset",
                              ring_words_read, ring_words_due));
     end
+  endtask
+
+  task automatic finish_run();
+    drain_run();
     scoreboard.final_check();
     summary();
     if (error_count == 0) begin
@@ -983,6 +1060,37 @@
     $finish;
   endtask
 
+  // Bench settings that the runs change, back at their initial values
+  task automatic bench_defaults();
+    slave_settings(100, 100, 2, 2);
+    w_stall_every = 0;
+    lite_ready_delay = 0;
+    stall_cycles = 3;
+    sw_interval = 6;
+    stall_check_on = 1'b0;
+    stall_check_high = 1'b0;
+    traffic_stop();
+    profile(0, 4, 4, 100);
+    traffic.far_percent = 65;
+    traffic.hit_percent = 90;
+    traffic.thread_mode = 0;
+    traffic.sized_gap = 0;
+  endtask
+
+  // Start of a second part in the same run. The first part is drained and
+  // checked to its end before both resets, so a second part that changes the
+  // checker's settings (its idle-timeout allowance) never judges an older
+  // record. The resets open a new epoch of the checker and leave tracing off.
+  task automatic clean_start();
+    drain_run();
+    scoreboard.final_check();
+    summary();
+    bench_defaults();
+    both_reset(8, 8, 1'b0, 1'b0);
+    software_pause();
+    memory.delete();
+  endtask
+
   // ------------------------------------------------------------------
   // Runs
 
@@ -1639,11 +1747,274 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Idle timeout
+
+  task automatic until_edge(longint at);
+    while (core_edge < at) begin
+      @(posedge clk_core);
+    end
+  endtask
+
+  // A case starts after a flush, with TIMEOUT steady and records in every cycle
+  task automatic idle_case_begin(string name, bit [15:0] timeout);
+    sw_on = 1'b1;
+    write_reg(REG_TIMEOUT, 32'(timeout));
+    cycles(8);
+    idle_case = name;
+    idle_case_timeout = timeout;
+    idle_case_start = core_edge + 1;
+    idle_model = new(timeout);
+    idle_record_next = scoreboard.records.size();
+    idle_placed_at.delete();
+    idle_packer_at.delete();
+    idle_write_edges.delete();
+    idle_write_values.delete();
+    idle_write_next = 0;
+    ring_log_edges.delete();
+    ring_log_bytes.delete();
+    ring_log_on = 1'b1;
+    profile(0, 1, 4, 100);
+    run_slots(200);
+  endtask
+
+  // Single records bring the stream to this byte of a word, then retirement stops.
+  // Returns after the edge that writes the last packet into the ring (idle_placed).
+  task automatic idle_begin(int offset);
+    traffic.busy_percent = 0;
+    reach_offset(offset);
+    traffic_stop();
+    void'(live_stream.flush());
+    software_pause();
+    idle_placed = last_busy_edge + 5;
+    until_edge(idle_placed + 1);
+  endtask
+
+  // The write goes out with a read, so AW, W and AR are taken together. Issued
+  // 100 ps after edge e while cfg_phase shows that e+1 is a clk_cfg edge, the
+  // master starts at e+1 and the port takes the write at e+3.
+  task automatic timeout_write_edge(longint earliest, output longint at);
+    do begin
+      @(posedge clk_core);
+      #100ps;
+    end while (!(cfg_phase && core_edge + 3 >= earliest));
+    at = core_edge + 3;
+  endtask
+
+  // Called right after timeout_write_edge. The model takes the planned edge, so
+  // a write taken at another edge fails the case.
+  task automatic timeout_write(bit [15:0] value, longint at);
+    bit [31:0] readback;
+    bit ok;
+    idle_write_edges.push_back(at);
+    idle_write_values.push_back(value);
+    lite(2, REG_TIMEOUT, 32'(value), 4'hf, REG_TIMEOUT, readback, ok);
+    if (!ok || lite_write_edge != at) begin
+      report_error($sformatf("%s: TIMEOUT %0d taken at edge %0d, planned for edge %0d", idle_case, value,
+                             lite_write_edge, at));
+    end
+    if (readback != 32'(value)) begin
+      report_error($sformatf("%s: TIMEOUT reads %h together with the write of %h", idle_case, readback, value));
+    end
+  endtask
+
+  // Compares the pad writes of the ring with the schedules that the interface allows
+  task automatic idle_case_end(longint origin, string origin_name);
+    bit written [longint];
+    longint pads [$];
+    longint stop;
+    int index;
+    string text;
+    until_edge(core_edge + 1);
+    #100ps;
+    ring_log_on = 1'b0;
+    stop = core_edge;
+
+    foreach (ring_log_edges[i]) begin
+      if (idle_placed_at.exists(ring_log_edges[i])) begin
+        written[ring_log_edges[i]] = 1'b1;
+      end else begin
+        pads.push_back(ring_log_edges[i]);
+      end
+    end
+    foreach (idle_placed_at[e]) begin
+      if (e <= stop && !written.exists(e)) begin
+        report_error($sformatf("%s: no ring write at edge %0d for the records sampled at edge %0d", idle_case, e, e - 5));
+        break;
+      end
+    end
+
+    text = "";
+    foreach (pads[i]) begin
+      int k;
+      for (k = 0; k < ring_log_edges.size() && ring_log_edges[k] != pads[i]; k++) begin
+      end
+      text = {text, $sformatf(" %0d bytes at edge %0d (%s%0d),", ring_log_bytes[k], pads[i], pads[i] >= origin ? "+" : "",
+                              pads[i] - origin)};
+    end
+    if (pads.size() == 0) begin
+      text = " none,";
+    end
+    $display("note [%s]: %s: last packets written at edge %0d, TIMEOUT %0d then%s; pad writes%s edges from %s %0d",
+             run_name, idle_case, idle_placed, idle_case_timeout, write_text(), text, origin_name, origin);
+
+    index = idle_model.match(pads);
+    if (index < 0) begin
+      report_error($sformatf("%s: pad writes%s expected at %s edges from %s %0d", idle_case, text,
+                             idle_model.allowed(origin), origin_name, origin));
+    end
+    check_ring_bytes(idle_case);
+  endtask
+
+  function automatic string write_text();
+    string text;
+    text = "";
+    foreach (idle_write_edges[i]) begin
+      text = {text, $sformatf(" %0d at edge %0d (count %0d)", idle_write_values[i], idle_write_edges[i],
+                              idle_write_edges[i] - idle_placed)};
+    end
+    if (text == "") begin
+      text = " steady";
+    end
+    return text;
+  endfunction
+
+  // TIMEOUT steady, lowered below a running count, set to it and just above it,
+  // raised above it, set to 0 in mid-count and back, and at 1 with a record
+  // that reaches the packer right after the flush
+  task automatic test_timeout_lower();
+    longint at;
+    slave_settings(100, 100, 1, 6);
+    // a second part starts from the resets of clean_start
+    if (!second_part) begin
+      power_on(1'b0);
+    end
+    start_trace(48'h0000_0051_0000, 16, 384, 1000);
+    // Every pad in this run must follow a flush that the idle model predicts,
+    // so the checker's idle-timeout allowance is off.
+    scoreboard.timeout = 0;
+    profile(0, 1, 4, 100);
+    run_slots(400);
+    quiet(30);
+    flush_now();
+    cycles(30);
+
+    idle_case_begin("steady TIMEOUT 150", 150);
+    idle_begin(5);
+    until_edge(idle_placed + 190);
+    idle_case_end(idle_placed, "the last packet write");
+
+    idle_case_begin("TIMEOUT lowered below the count", 1000);
+    idle_begin(19);
+    timeout_write_edge(idle_placed + 200, at);
+    timeout_write(16'd60, at);
+    until_edge(at + 40);
+    idle_case_end(at, "the write");
+
+    // equal to the count reached at the write and in each cycle it may take effect
+    for (int k = 0; k <= 3; k++) begin
+      idle_case_begin($sformatf("TIMEOUT set to the count at the write plus %0d", k), 1000);
+      idle_begin(1 + 9 * k);
+      timeout_write_edge(idle_placed + 120 + 7 * k, at);
+      timeout_write(16'(at - idle_placed + k), at);
+      until_edge(at + 40);
+      idle_case_end(at, "the write");
+    end
+
+    // reached one cycle after the latest compare
+    idle_case_begin("TIMEOUT set just above the count", 1000);
+    idle_begin(31);
+    timeout_write_edge(idle_placed + 90, at);
+    timeout_write(16'(at - idle_placed + 7), at);
+    until_edge(at + 40);
+    idle_case_end(at, "the write");
+
+    idle_case_begin("TIMEOUT raised above the count", 300);
+    idle_begin(12);
+    timeout_write_edge(idle_placed + 100, at);
+    timeout_write(16'd900, at);
+    until_edge(idle_placed + 940);
+    idle_case_end(idle_placed, "the last packet write");
+
+    idle_case_begin("TIMEOUT 0 in mid-count, then 250", 400);
+    idle_begin(27);
+    timeout_write_edge(idle_placed + 100, at);
+    timeout_write(16'd0, at);
+    timeout_write_edge(idle_placed + 700, at);
+    timeout_write(16'd250, at);
+    until_edge(at + 300);
+    idle_case_end(at, "the second write");
+
+    // The flush of the first record pads its word before the second record
+    // reaches the packer, and that record starts a new idle period.
+    idle_case_begin("TIMEOUT 1, a record right after the flush", 1);
+    traffic.busy_percent = 0;
+    reach_offset(8);
+    traffic_stop();
+    void'(live_stream.flush());
+    idle_placed = last_busy_edge + 5;
+    traffic.sized_gap = 6;
+    traffic.sized = '{2};
+    traffic_slots = 40;
+    traffic_on = 1'b1;
+    while (traffic.sized.size() > 0) begin
+      cycles(1);
+    end
+    traffic_stop();
+    void'(live_stream.flush());
+    if (last_busy_edge != idle_placed + 1) begin
+      report_error($sformatf("%s: second record sampled at edge %0d, planned for edge %0d", idle_case, last_busy_edge,
+                             idle_placed + 1));
+    end
+    until_edge(idle_placed + 60);
+    idle_case_end(idle_placed, "the first record's packet write");
+
+    sw_on = 1'b1;
+    write_reg(REG_TIMEOUT, 32'd1000);
+    profile(0, 1, 4, 100);
+    run_slots(200);
+  endtask
+
+  // ------------------------------------------------------------------
+
+  task automatic run_test(string name);
+    if (name == "workload") begin
+      test_workload();
+    end else if (name == "overload") begin
+      test_overload();
+    end else if (name == "dr1") begin
+      test_dr1();
+    end else if (name == "dr2") begin
+      test_dr2();
+    end else if (name == "dr3") begin
+      test_dr3();
+    end else if (name == "dr4") begin
+      test_dr4();
+    end else if (name == "dr5") begin
+      test_dr5();
+    end else if (name == "dr6") begin
+      test_dr6();
+    end else if (name == "dr8") begin
+      test_dr8();
+    end else if (name == "dr9") begin
+      test_dr9();
+    end else if (name == "resets") begin
+      test_resets();
+    end else if (name == "random") begin
+      test_random();
+    end else if (name == "timeout_lower") begin
+      test_timeout_lower();
+    end else begin
+      abort_run($sformatf("unknown test %s", name));
+    end
+  endtask
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
       foreach (test_name[i]) begin
@@ -1675,8 +2046,13 @@
     scan_mode = 1'b0;
     scan_in = '0;
     fill_in = '0;
-    $display("run %s, seed %0d, clk_core %0.3f ns, clk_mesh 1.250 ns starting at %0.3f ns",
-             test_name, seed, (core_high + core_low) / 1ns, mesh_start / 1ns);
+    $display("run %s%s, seed %0d, clk_core %0.3f ns, clk_mesh 1.250 ns starting at %0.3f ns",
+             test_name, then_name == "" ? "" : {" then ", then_name}, seed, (core_high + core_low) / 1ns,
+             mesh_start / 1ns);
+    // only a run that starts from clean_start's resets can be a second part
+    if (then_name != "" && then_name != "timeout_lower") begin
+      abort_run($sformatf("test %s cannot run as a second part", then_name));
+    end
 
     fork
       core_clock();
@@ -1684,36 +2060,18 @@
       fill_bus();
       stall_monitor();
       ring_read_monitor();
+      ring_write_log();
+      idle_follow();
       software();
       watchdog();
     join_none
 
-    if (test_name == "workload") begin
-      test_workload();
-    end else if (test_name == "overload") begin
-      test_overload();
-    end else if (test_name == "dr1") begin
-      test_dr1();
-    end else if (test_name == "dr2") begin
-      test_dr2();
-    end else if (test_name == "dr3") begin
-      test_dr3();
-    end else if (test_name == "dr4") begin
-      test_dr4();
-    end else if (test_name == "dr5") begin
-      test_dr5();
-    end else if (test_name == "dr6") begin
-      test_dr6();
-    end else if (test_name == "dr8") begin
-      test_dr8();
-    end else if (test_name == "dr9") begin
-      test_dr9();
-    end else if (test_name == "resets") begin
-      test_resets();
-    end else if (test_name == "random") begin
-      test_random();
-    end else begin
-      abort_run($sformatf("unknown test %s", test_name));
+    run_test(test_name);
+    if (then_name != "") begin
+      clean_start();
+      run_name = then_name;
+      second_part = 1'b1;
+      run_test(then_name);
     end
     finish_run();
   end
