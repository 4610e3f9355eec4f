diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -510,20 +510,20 @@
 holds the count at 0. The write pointer moves at the clock edge that writes
 the packet's last bytes into the ring macros, and the core cycle that begins
 at that edge is the first counting cycle, with a count of 1. The flush is
-requested in the first counting cycle in which the count is at or above
-``TIMEOUT``, and once for each idle period: after the request no other comes
-until the count restarts. With ``TIMEOUT`` steady, the request comes in the
-counting cycle in which the count equals ``TIMEOUT``. With no packets
-arriving, the packer applies it in the next core cycle, and its pad bytes are
-written into the ring macros three core clock edges after the edge that ends
-the requesting cycle, so ``TIMEOUT`` plus 3 edges after the packet's own
-write. A new ``TIMEOUT`` takes effect as section Registers says, and is
-compared with the running count within three core cycles of taking effect
-(the row on ``TIMEOUT`` in section Requests that meet).
-
-Release 1.0 requested the flush only when the count reached ``TIMEOUT``
-exactly, so that a value written at or below a running count fired late
-(the same row).
+requested in the counting cycle in which the count reaches ``TIMEOUT``. The
+count is 16 bits wide and stops at ``TIMEOUT``, so an idle period sees one
+request. With no packets arriving, the packer applies it in the next core
+cycle, and its pad bytes are written into the ring macros three core clock
+edges after the edge that ends the requesting cycle, so ``TIMEOUT`` plus 3
+edges after the packet's own write. A new ``TIMEOUT`` takes effect as section
+Registers says, and is compared with the running count within three core
+cycles of taking effect. A value written below a running count is reached only
+after the count has run on through 65,535 and wrapped to 0, up to 65,536 core
+cycles late (the row on ``TIMEOUT`` in section Requests that meet).
+
+Releases 1.1 to 3.1 requested the flush in the first counting cycle in which
+the count was at or above ``TIMEOUT``, so that a lowered value fired within
+three core cycles of taking effect (the same row).
 
 Stream in memory
 ~~~~~~~~~~~~~~~~
@@ -861,17 +861,17 @@
        takes effect.
    * - ``TIMEOUT`` written while the idle count runs
      - The count is not restarted, and the new value is compared with it
-       within three core cycles of taking effect. A value at or below the
-       count reached requests the flush in the first counting cycle in which
-       the new value is compared, so within three core cycles of the value
-       taking effect. A value above the count reached requests it in the
-       cycle in which the count reaches the value. A value of 0 turns the
-       timeout off and restarts the count, which begins again at 1 once a
-       nonzero value takes effect. An idle period never sees a second
-       request, whatever is written after the first. In release 1.0 a value
-       equal to the count reached did not fire until the count restarted,
-       and a lower value fired only after the 16-bit count wrapped, up to
-       65,536 core cycles late.
+       within three core cycles of taking effect. A value above the count
+       reached requests the flush in the cycle in which the count reaches the
+       value. A value equal to the count reached requests it only when it is
+       compared in the cycle in which the count reaches it. Otherwise the
+       count stops at the value without a request, or runs on as it does for
+       a lower value. A lower value is reached only after the count has run
+       on through 65,535 and wrapped to 0, so its request comes up to 65,536
+       core cycles late. A value of 0 turns the timeout off and restarts the
+       count, which begins again at 1 once a nonzero value takes effect. In
+       releases 1.1 to 3.1 a value at or below the count reached requested
+       the flush in the first counting cycle in which it was compared.
    * - ``rst_mesh_n`` during a burst
      - The transaction is abandoned on both sides as AXI4 defines for ARESETn.
        Its words are not released and count as lost. ``MEM_WRITE_OFFSET``
diff -ruN a/model/btu_model_pkg.sv b/model/btu_model_pkg.sv
--- a/model/btu_model_pkg.sv
+++ b/model/btu_model_pkg.sv
@@ -339,11 +339,12 @@
   // moved the pointer, whether packets reach the packer and whether the ring
   // holds a partial word or words that memory has not accepted. The timer keeps
   // the cycles that request a flush and the cycles in which the packer applies it.
+  // The count is 16 bits and stops at the TIMEOUT in force, and a request
+  // comes only in the cycle in which the count steps onto the compared value.
   class btu_idle_timer;
     bit [15:0]   in_force;
     bit [15:0]   compared;
-    int unsigned count;
-    bit          requested;
+    bit [15:0]   count;
     bit          pending;
     bit          applied;
 
@@ -361,8 +362,7 @@
     function new(bit [15:0] value);
       in_force = value;
       compared = value;
-      count = 0;
-      requested = 1'b0;
+      count = '0;
       pending = 1'b0;
       applied = 1'b1;
       next_force = 0;
@@ -374,7 +374,6 @@
       other = new(in_force);
       other.compared = compared;
       other.count = count;
-      other.requested = requested;
       other.pending = pending;
       other.applied = applied;
       other.write_values = write_values;
@@ -425,20 +424,19 @@
         apply_edges.push_back(at);
       end
 
-      // count and request, once an idle period
+      // count and request
       counting = !placed && holding && !applied;
-      if (!counting) begin
-        count = 0;
-        requested = 1'b0;
+      if (!counting || in_force == 16'd0) begin
+        count = '0;
         return;
       end
-      if (in_force == 16'd0) begin
-        count = 0;
+      if (count == in_force) begin
         return;
       end
+
+      // A count that has passed TIMEOUT runs on through 65,535 and 0
       count++;
-      if (!requested && compared != 16'd0 && count >= int'(compared)) begin
-        requested = 1'b1;
+      if (compared != 16'd0 && count == compared) begin
         pending = 1'b1;
         request_edges.push_back(at);
       end
diff -ruN a/rtl/btu_ring_ctrl.sv b/rtl/btu_ring_ctrl.sv
--- a/rtl/btu_ring_ctrl.sv
+++ b/rtl/btu_ring_ctrl.sv
@@ -123,6 +123,7 @@
   logic         count_enable;
   logic [15:0]  idle_q;
   logic [15:0]  idle_next;
+  logic [15:0]  idle_data;
   logic         idle_load;
   logic         idle_clock;
   logic [15:0]  timeout_last_q;
@@ -314,15 +315,13 @@
   // Flush requests: control write, trace disable, idle timeout. The timeout
   // also runs while complete words wait for a 512-byte boundary, since the
   // spill would otherwise hold them until more trace arrives. The count is
-  // idle_q + 1, so the request comes in the first counting cycle in which
-  // the count is at or above TIMEOUT, also after TIMEOUT is lowered below a
-  // running count. The request sends idle_q to all ones, which counting
-  // never reaches, and it holds there, so no second request comes until
-  // the count restarts.
+  // idle_q + 1, so the request comes in the counting cycle in which the
+  // count reaches TIMEOUT. The count then holds at TIMEOUT, and a value
+  // lowered below a running count is reached only after the count wraps.
   assign moved = write_pointer != last_pointer_q;
   assign waiting = quiet & ~flush_flag_q & (partial_word | (occupancy != 10'd0));
   assign count_enable = waiting & ~moved & (timeout != 16'd0);
-  assign timeout_fire = count_enable & (idle_q >= timeout_last_q) & (idle_q != 16'hffff);
+  assign timeout_fire = count_enable & (idle_q == timeout_last_q);
 
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
@@ -338,16 +337,14 @@
     end
   end
 
-  // Idle count, held at TIMEOUT or all ones while counting
-  assign idle_load = core_reset | ~count_enable | timeout_fire | ((idle_q != timeout) & (idle_q != 16'hffff));
+  // Idle count, held at TIMEOUT while counting
+  assign idle_load = core_reset | ~count_enable | (idle_q != timeout);
 
   always_comb begin
     idle_next = idle_q;
     if (core_reset || !count_enable) begin
       idle_next = '0;
-    end else if (timeout_fire) begin
-      idle_next = 16'hffff;
-    end else if ((idle_q != timeout) && (idle_q != 16'hffff)) begin
+    end else if (idle_q != timeout) begin
       idle_next = idle_q + 16'd1;
     end
   end
@@ -359,9 +356,13 @@
     .gated_clock (idle_clock)
   );
 
+  // The gate holds the count, so the flops take the next value without the
+  // hold term, which keeps the compare with TIMEOUT off their inputs
+  assign idle_data = (core_reset || !count_enable) ? 16'd0 : idle_q + 16'd1;
+
   always_ff @(posedge idle_clock) begin
     if (idle_load) begin
-      idle_q <= idle_next;
+      idle_q <= idle_data;
     end
   end
 
@@ -410,4 +411,10 @@
 
   assert property (idle_gate_open);
 
+  property idle_data_next;
+    @(posedge clk_core) idle_load |-> (idle_data == idle_next);
+  endproperty
+
+  assert property (idle_data_next);
+
 endmodule
diff -ruN a/tb/knapweed_btu_tb.sv b/tb/knapweed_btu_tb.sv
--- a/tb/knapweed_btu_tb.sv
+++ b/tb/knapweed_btu_tb.sv
@@ -1864,6 +1864,13 @@
       report_error($sformatf("%s: pad writes%s expected at %s edges from %s %0d", idle_case, text,
                              idle_model.allowed(origin), origin_name, origin));
     end
+
+    // The stream model padded the word when the case began, so a case that
+    // ends without a flush gets one from the control port.
+    if (pads.size() == 0) begin
+      flush_now();
+      cycles(30);
+    end
     check_ring_bytes(idle_case);
   endtask
 
@@ -1882,7 +1889,8 @@
 
   // TIMEOUT steady, lowered below a running count, set to it and just above it,
   // raised above it, set to 0 in mid-count and back, and at 1 with a record
-  // that reaches the packer right after the flush
+  // that reaches the packer right after the flush. A lowered value fires only
+  // after the 16-bit count wraps, so that case runs for 65,536 cycles and more.
   task automatic test_timeout_lower();
     longint at;
     slave_settings(100, 100, 1, 6);
@@ -1909,10 +1917,12 @@
     idle_begin(19);
     timeout_write_edge(idle_placed + 200, at);
     timeout_write(16'd60, at);
-    until_edge(at + 40);
+    until_edge(at + 65536 + 40);
     idle_case_end(at, "the write");
 
-    // equal to the count reached at the write and in each cycle it may take effect
+    // Equal to the count reached at the write and in each cycle it may take
+    // effect. A count that has passed the value wraps, and these cases do not
+    // wait for that.
     for (int k = 0; k <= 3; k++) begin
       idle_case_begin($sformatf("TIMEOUT set to the count at the write plus %0d", k), 1000);
       idle_begin(1 + 9 * k);
