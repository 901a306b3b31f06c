diff --git a/rtl/dispatch.sv b/rtl/dispatch.sv
index 5cde6a5..a66f70e 100644
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -45,6 +45,13 @@ module dispatch
   logic [1:0] policy_next;
   logic [QUEUES-1:0][LIMIT_BITS-1:0] limit_next;
   logic [CLASSES-1:0] room;
+  logic [1:0] throttle;
+  logic [1:0] throttle_next;
+  logic group_taken;
+  logic [1:0] throttle_wait;             // cycles of disp_ready still held low
+  logic [1:0] wait_count_down;
+  logic [1:0] throttle_wait_next;
+  logic wait_over;
 
   // GROUP INPUT REGISTER
   assign port_slot = disp_uop;
@@ -188,8 +195,10 @@ module dispatch
   always_comb begin
     policy_next = policy;
     limit_next = limit;
+    throttle_next = throttle;
     if (group_config != '0) begin
       policy_next = config_policy(config_payload);
+      throttle_next = config_throttle(config_payload);
       for (int q = 0; q < QUEUES; q++) begin
         limit_next[q] = clamp_limit(config_limit(config_payload, q));
       end
@@ -206,6 +215,28 @@ module dispatch
     end
   end
 
+  // DISPATCH THROTTLE
+  // A group taken under a throttle of k holds disp_ready low for the next k cycles. The wait is
+  // loaded from the throttle in force when the group is taken, so a packet changes no running wait.
+  // A group is taken only while the wait is 0, so the load and the count-down never meet, and the
+  // wait is over when it is below 2 and no group is taken under a throttle above 0.
+  // Scan shift clears the throttle and the wait, which are on no chain, so that every capture
+  // starts with them at 0.
+  assign group_taken = slot_taken != '0;
+  assign wait_count_down = (throttle_wait != 2'd0) ? throttle_wait - 2'd1 : 2'd0;
+  assign throttle_wait_next = wait_count_down | (group_taken ? throttle : 2'd0);
+  assign wait_over = !throttle_wait[1] && !(group_taken && throttle != 2'd0);
+
+  always_ff @(posedge clk) begin
+    if (rst_d || scan_en) begin
+      throttle <= 2'd0;
+      throttle_wait <= 2'd0;
+    end else begin
+      throttle <= throttle_next;
+      throttle_wait <= throttle_wait_next;
+    end
+  end
+
   // READY TOWARD RENAME
   // The buffer's next occupancy is this cycle's candidates less those steered, so only the small
   // compare against the steered count waits for steering. Room is worked out both for the group on
@@ -250,7 +281,7 @@ module dispatch
     if (rst_p || rst_d) begin
       disp_ready <= 1'b0;
     end else begin
-      disp_ready <= &room;
+      disp_ready <= &room && wait_over;
     end
   end
 
diff --git a/rtl/dorris_iq_pkg.sv b/rtl/dorris_iq_pkg.sv
index 749c331..cfb52c1 100644
--- a/rtl/dorris_iq_pkg.sv
+++ b/rtl/dorris_iq_pkg.sv
@@ -81,6 +81,11 @@ package dorris_iq_pkg;
     return payload[2 + LIMIT_BITS*queue +: LIMIT_BITS];
   endfunction
 
+  // cycles of disp_ready held low after each group taken
+  function automatic logic [1:0] config_throttle(input payload_t payload);
+    return payload[27:26];
+  endfunction
+
   /* verilator lint_on UNUSEDSIGNAL */
 
 endpackage
