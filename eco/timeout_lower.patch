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
+  // never reaches, and that holds off a second request until the count
+  // restarts.
   assign moved = write_pointer != last_pointer_q;
   assign waiting = quiet & ~flush_flag_q & (partial_word | (occupancy != 10'd0));
   assign count_enable = waiting & ~moved & (timeout != 16'd0);
-  assign timeout_fire = count_enable & (idle_q == timeout_last_q);
+  assign timeout_fire = count_enable & (idle_q >= timeout_last_q) & (idle_q != 16'hffff);
 
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
@@ -295,6 +300,8 @@
       flush_request_q <= flush_pulse | disable_delay_q[DISABLE_FLUSH_DELAY-1] | timeout_fire;
       if (!count_enable) begin
         idle_q <= '0;
+      end else if (timeout_fire) begin
+        idle_q <= 16'hffff;
       end else if (idle_q != timeout) begin
         idle_q <= idle_q + 16'd1;
       end
