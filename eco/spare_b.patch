diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -59,7 +59,7 @@
       "+test=dr5 +mesh_period_ns=1.110",
       "+test=dr6 +mesh_period_ns=1.110",
       "+test=dr8 +mesh_period_ns=1.110",
-      "+test=dr9 +mesh_period_ns=1.110",
+      "+test=dr9 +then=lbr_missed +mesh_period_ns=1.110",
       "+test=resets +mesh_period_ns=1.110",
       "+test=random +mesh_period_ns=1.110"
     ]
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -615,7 +615,8 @@
      - ``STATUS``
      - RO, W1C
      - 0
-     - [0] tracing, [1] stall, [2] error, [3] discontinuity, [4] mesh_ready
+     - [0] tracing, [1] stall, [2] error, [3] discontinuity, [4] mesh_ready,
+       [5] lbr_missed
    * - 0x00C
      - ``WATERMARK``
      - RW
@@ -693,7 +694,8 @@
      - Writing 1 requests a flush. Reads 0.
    * - 2
      - lbr_freeze
-     - Stops the LBR from taking records.
+     - Stops the LBR from taking records. A record that it keeps out sets
+       ``STATUS.lbr_missed``.
 
 .. list-table:: STATUS
    :header-rows: 1
@@ -726,6 +728,13 @@
      - RO
      - The mesh side is out of reset, no reset handshake of either side is
        running, and it has loaded the memory-ring settings.
+   * - 5
+     - lbr_missed
+     - W1C
+     - Set by every record that the capture stage accepts while
+       ``CTRL.lbr_freeze`` keeps it out of the LBR, so software can tell
+       whether a frozen window still holds the latest records. Cleared by a
+       core reset.
 
 The value in use of ``WATERMARK`` is clamped to 32 to 480 words, and that of
 ``MEM_SIZE`` to 12 to 30. Both registers read back the value written. The
@@ -762,7 +771,9 @@
 Entries that hold no record yet read 0, and so do entries at or above
 ``LBR_DEPTH``. The LBR takes every record that the capture stage accepts
 (which it does only while ``STATUS.tracing`` reads 1), except while
-``CTRL.lbr_freeze`` is set. The core reset clears it.
+``CTRL.lbr_freeze`` is set. Such a record sets ``STATUS.lbr_missed``, which
+stays set until software writes 1 to it or the core is reset. The core reset
+clears the LBR.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/model/btu_model_pkg.sv b/model/btu_model_pkg.sv
--- a/model/btu_model_pkg.sv
+++ b/model/btu_model_pkg.sv
@@ -539,6 +539,87 @@
     endfunction
   endclass
 
+  // STATUS.lbr_missed, set by a record that the capture stage accepts while
+  // CTRL.lbr_freeze keeps it out of the LBR, and cleared by writing 1 to it and
+  // by a core reset. Events are named by core edges. A set or a clear reaches
+  // the flag within settle edges of its own, so a read near one can see either
+  // value.
+  class btu_lbr_missed;
+    int     settle;
+    longint sets [$];
+    bit     certain [$];
+    longint clears [$];
+
+    function new(int settle_edges);
+      settle = settle_edges;
+    endfunction
+
+    // A record sampled at this edge that sets the flag, or only may set it
+    function void record(longint at, bit must);
+      sets.push_back(at);
+      certain.push_back(must);
+    endfunction
+
+    function void clear(longint at);
+      clears.push_back(at);
+    endfunction
+
+    // The reset clears the flag and holds it clear until its release
+    function void core_reset();
+      sets.delete();
+      certain.delete();
+      clears.delete();
+    endfunction
+
+    function bit can_be_one(longint at);
+      foreach (sets[i]) begin
+        bit undone;
+        if (sets[i] > at) begin
+          continue;
+        end
+        undone = 1'b0;
+        foreach (clears[k]) begin
+          if (clears[k] > sets[i] + settle && clears[k] + settle <= at) begin
+            undone = 1'b1;
+          end
+        end
+        if (!undone) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    function bit can_be_zero(longint at);
+      foreach (sets[i]) begin
+        bit undone;
+        if (!certain[i] || sets[i] + settle > at) begin
+          continue;
+        end
+        undone = 1'b0;
+        foreach (clears[k]) begin
+          if (clears[k] <= at && clears[k] + settle >= sets[i]) begin
+            undone = 1'b1;
+          end
+        end
+        if (!undone) begin
+          return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    // Values that a read whose lookup lies between these edges may return
+    function void allowed(longint first, longint last, output bit zero, output bit one);
+      zero = 1'b0;
+      one = 1'b0;
+      for (longint at = first; at <= last; at++) begin
+        zero |= can_be_zero(at);
+        one |= can_be_one(at);
+      end
+    endfunction
+  endclass
+
   // Decoder: rebuilds records from the stream and the program image, the way
   // a trace decoder follows the binary. Direct branches and return-stack hits
   // carry no target, so it keeps its own return stacks and last targets.
diff -ruN a/rtl/btu_csr.sv b/rtl/btu_csr.sv
--- a/rtl/btu_csr.sv
+++ b/rtl/btu_csr.sv
@@ -64,7 +64,9 @@
   input  logic        spill_error,
   input  logic [31:0] error_offset,
   input  logic [1:0]  error_resp,
-  input  logic        mesh_ready
+  input  logic        mesh_ready,
+  input  logic        status_lbr_missed,
+  output logic        lbr_missed_clear
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4B42_0001;
@@ -186,6 +188,8 @@
   logic        mem_write_offset_load;
   logic        mem_write_offset_clock;
   logic [31:0] rdata_next;
+  (* keep *) logic [31:0] rdata_base;
+  logic        lbr_missed_read;
   logic        rdata_load;
   logic        rdata_clock;
 
@@ -566,6 +570,7 @@
 
   assign discontinuity_event = discontinuity_held | status_discontinuity;
   assign discontinuity_clear = write_status & write_data[3];
+  assign lbr_missed_clear = write_status & write_data[5];
 
   always_ff @(posedge clk_cfg) begin
     if (cfg_reset) begin
@@ -663,14 +668,20 @@
   end
 
   always_comb begin
-    rdata_next = rdata_q;
+    rdata_base = rdata_q;
     if (cfg_reset) begin
-      rdata_next = '0;
+      rdata_base = '0;
     end else if (state == READ_LOOKUP) begin
-      rdata_next = read_value;
+      rdata_base = read_value;
     end
   end
 
+  // STATUS.lbr_missed joins the read data behind the select of the other
+  // registers, which is kept as it was, so that the bit adds one gate to
+  // the read path
+  assign lbr_missed_read = !cfg_reset && (state == READ_LOOKUP) && (read_address == ADDR_STATUS) && status_lbr_missed;
+  assign rdata_next = rdata_base | {26'd0, lbr_missed_read, 5'd0};
+
   assign rdata_load = cfg_reset | (state == READ_LOOKUP);
 
   btu_clock_gate u_rdata_gate (
diff -ruN a/rtl/btu_lbr.sv b/rtl/btu_lbr.sv
--- a/rtl/btu_lbr.sv
+++ b/rtl/btu_lbr.sv
@@ -21,7 +21,9 @@
   input  logic [31:0]      rec_cycle,
   input  logic [3:0]       lbr_read_entry,
   input  logic [2:0]       lbr_read_word,
-  output logic [31:0]      lbr_read_data
+  output logic [31:0]      lbr_read_data,
+  input  logic             missed_clear,
+  output logic             missed
 );
 
   localparam int INDEX_WIDTH = $clog2(LBR_DEPTH);
@@ -64,6 +66,7 @@
   logic                         read_in_range;
   logic [31:0]                  read_word;
   logic [31:0]                  read_data_q;
+  logic                         missed_q;
 
   // Records taken this cycle
   assign take = rec_valid & {4{~lbr_freeze}};
@@ -240,4 +243,18 @@
 
   assert property (lbr_valid_gate_open);
 
+  // Records offered while frozen, sticky until a core reset or a clear. A
+  // record in a clearing cycle keeps the flag, as for STATUS.discontinuity.
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      missed_q <= 1'b0;
+    end else if (lbr_freeze && (rec_valid != 4'd0)) begin
+      missed_q <= 1'b1;
+    end else if (missed_clear) begin
+      missed_q <= 1'b0;
+    end
+  end
+
+  assign missed = missed_q;
+
 endmodule
diff -ruN a/rtl/knapweed_btu.sv b/rtl/knapweed_btu.sv
--- a/rtl/knapweed_btu.sv
+++ b/rtl/knapweed_btu.sv
@@ -101,6 +101,8 @@
   logic        ctrl_enable;
   logic        flush_pulse;
   logic        lbr_freeze;
+  logic        lbr_missed;
+  logic        lbr_missed_clear;
   logic [8:0]  watermark;
   logic [15:0] timeout;
   logic        trace_enable;
@@ -168,7 +170,9 @@
     .spill_error(spill_error),
     .error_offset(error_offset),
     .error_resp(error_resp),
-    .mesh_ready(mesh_ready)
+    .mesh_ready(mesh_ready),
+    .status_lbr_missed(lbr_missed),
+    .lbr_missed_clear(lbr_missed_clear)
   );
 
   // Capture
@@ -233,7 +237,9 @@
     .rec_cycle(rec_cycle),
     .lbr_read_entry(lbr_read_entry),
     .lbr_read_word(lbr_read_word),
-    .lbr_read_data(lbr_read_data)
+    .lbr_read_data(lbr_read_data),
+    .missed_clear(lbr_missed_clear),
+    .missed(lbr_missed)
   );
 
   // Packer
diff -ruN a/tb/knapweed_btu_tb.sv b/tb/knapweed_btu_tb.sv
--- a/tb/knapweed_btu_tb.sv
+++ b/tb/knapweed_btu_tb.sv
@@ -207,6 +207,12 @@
   bit        idle_packer_at [longint];
   btu_idle_timeout idle_model;
 
+  // STATUS.lbr_missed and the records it has been told of
+  btu_lbr_missed missed_model;
+  int        missed_record_next = 0;
+  int        missed_reads = 0;
+  int        missed_reads_set = 0;
+
   // Ring reads against the beats of the bursts presented on AW
   longint    ring_words_read = 0;
   longint    ring_words_due = 0;
@@ -1977,6 +1983,134 @@
   endtask
 
   // ------------------------------------------------------------------
+  // STATUS.lbr_missed
+
+  // Records since the last call that set the flag or may set it
+  function automatic void missed_follow();
+    while (missed_record_next < scoreboard.records.size()) begin
+      btu_retired_t r;
+      r = scoreboard.records[missed_record_next];
+      if (r.accept != MUST_NOT && r.lbr != MUST) begin
+        missed_model.record(r.record.cycle, r.accept == MUST && r.lbr == MUST_NOT);
+      end
+      missed_record_next++;
+    end
+  endfunction
+
+  task automatic lbr_freeze(bit frozen);
+    lbr_mode = MAY;
+    ctrl_value[2] = frozen;
+    write_reg(REG_CTRL, ctrl_value);
+    cycles(4);
+    lbr_mode = (frozen || accept_mode != MUST) ? MUST_NOT : MUST;
+  endtask
+
+  // The read's lookup lies between the request and the data, and each case
+  // leaves the flag settled by then, so the model must give one value.
+  task automatic lbr_missed_check(string what, bit want);
+    bit [31:0] value;
+    longint first;
+    bit zero;
+    bit one;
+    string allowed;
+    missed_follow();
+    first = core_edge;
+    read_reg(REG_STATUS, value);
+    missed_follow();
+    missed_model.allowed(first, core_edge, zero, one);
+    allowed = (zero && one) ? "0 or 1" : (one ? "1" : "0");
+    if (zero == one || one != want) begin
+      report_error($sformatf("%s: the model allows STATUS.lbr_missed %s, the case expects %0d", what, allowed, want));
+    end
+    if (value[5] ? !one : !zero) begin
+      report_error($sformatf("%s: STATUS.lbr_missed reads %0d, expected %s (STATUS %h)", what, value[5], allowed, value));
+    end
+    if (value[31:6] != '0) begin
+      report_error($sformatf("%s: STATUS reads %h, bits 31:6 are not 0", what, value));
+    end
+    missed_reads++;
+    missed_reads_set += int'(want);
+  endtask
+
+  task automatic lbr_missed_clear();
+    write_reg(REG_STATUS, 32'h20);
+    missed_model.clear(lite_write_edge);
+    cycles(20);
+  endtask
+
+  // Records with the LBR taking them, frozen and with tracing off, the clearing
+  // write, other STATUS bits written, and a core reset
+  task automatic test_lbr_missed();
+    slave_settings(100, 100, 1, 6);
+    // a second part starts from the resets of clean_start
+    if (!second_part) begin
+      power_on(1'b0);
+    end
+    missed_model = new(8);
+    missed_record_next = scoreboard.records.size();
+    start_trace(48'h0000_0062_0000, 14, 384, 4096);
+    profile(0, 1, 4, 100);
+    lbr_missed_check("after the resets", 1'b0);
+
+    run_slots(300);
+    quiet(30);
+    lbr_missed_check("records taken by the LBR", 1'b0);
+
+    lbr_freeze(1'b1);
+    cycles(30);
+    lbr_missed_check("LBR frozen without records", 1'b0);
+    run_slots(100);
+    quiet(30);
+    lbr_missed_check("records while the LBR is frozen", 1'b1);
+    lbr_missed_check("a second read", 1'b1);
+
+    lbr_freeze(1'b0);
+    run_slots(300);
+    quiet(30);
+    lbr_missed_check("records after the LBR is unfrozen", 1'b1);
+    write_reg(REG_STATUS, 32'hffff_ffdf);
+    lbr_missed_check("a write of 1 to every other STATUS bit", 1'b1);
+    lbr_missed_clear();
+    lbr_missed_check("the clearing write", 1'b0);
+    run_slots(300);
+    quiet(30);
+    lbr_missed_check("records after the clearing write", 1'b0);
+    check_lbr("after the clearing write");
+    lbr_missed_check("a freeze without records", 1'b0);
+
+    // Records with tracing off are not accepted, so they never reach the LBR
+    trace_off();
+    lbr_freeze(1'b1);
+    run_slots(200);
+    quiet(30);
+    lbr_missed_check("records with tracing off and the LBR frozen", 1'b0);
+    trace_on();
+    profile(0, 1, 1, 100);
+    run_slots(1);
+    quiet(30);
+    lbr_missed_check("a single record while the LBR is frozen", 1'b1);
+
+    // The core reset also clears CTRL, so the LBR takes records after it
+    core_reset(10, random.below(900), 1'b1, 1'b0);
+    missed_model.core_reset();
+    lbr_missed_check("after a core reset", 1'b0);
+    profile(0, 1, 4, 100);
+    run_slots(300);
+    quiet(30);
+    lbr_missed_check("records after the core reset", 1'b0);
+    lbr_freeze(1'b1);
+    run_slots(100);
+    quiet(30);
+    lbr_missed_check("records while frozen after the core reset", 1'b1);
+    lbr_freeze(1'b0);
+    lbr_missed_clear();
+    lbr_missed_check("the clearing write after the core reset", 1'b0);
+    $display("note [%s]: %0d STATUS reads checked, %0d of them with lbr_missed set", run_name, missed_reads,
+             missed_reads_set);
+    run_slots(300);
+  endtask
+
+  // ------------------------------------------------------------------
 
   task automatic run_test(string name);
     if (name == "workload") begin
@@ -2005,6 +2139,8 @@
       test_random();
     end else if (name == "timeout_lower") begin
       test_timeout_lower();
+    end else if (name == "lbr_missed") begin
+      test_lbr_missed();
     end else begin
       abort_run($sformatf("unknown test %s", name));
     end
@@ -2059,7 +2195,7 @@
              test_name, then_name == "" ? "" : {" then ", then_name}, seed, (core_high + core_low) / 1ns,
              (mesh_high + mesh_low) / 1ns, mesh_start / 1ns);
     // only a run that starts from clean_start's resets can be a second part
-    if (then_name != "" && then_name != "timeout_lower") begin
+    if (then_name != "" && then_name != "timeout_lower" && then_name != "lbr_missed") begin
       abort_run($sformatf("test %s cannot run as a second part", then_name));
     end
 
