diff --git a/rtl/outer_siso.sv b/rtl/outer_siso.sv
--- a/rtl/outer_siso.sv
+++ b/rtl/outer_siso.sv
@@ -161,6 +161,22 @@
     end
   end
 
+  // Start vector
+  // A forward pass starts with 32 on state 0, the encoder's start state, and zeros elsewhere.
+  // A backward pass starts from equal metrics, since the code is not terminated. The first
+  // token's direction is in stage 3 while start is high.
+  localparam logic [7:0] START_OFFSET = 8'd32;
+  logic [7:0] start_metric [8];
+
+  always_comb begin
+    for (int slot = 0; slot < 8; slot++) begin
+      start_metric[slot] = '0;
+    end
+    if (!stage_backward[3]) begin
+      start_metric[0] = START_OFFSET;
+    end
+  end
+
   // Add-compare-select, stage 4
   logic [7:0] state_metric [8];
   logic [7:0] candidate [8][2];
@@ -175,7 +191,7 @@
       compare_sum[slot] = state_metric[2 * (slot % 4)] - state_metric[2 * (slot % 4) + 1]
                         + branch_difference[slot];
       if (start) begin
-        next_metric[slot] = '0;
+        next_metric[slot] = start_metric[slot];
       end else if (stage_valid[4] && !stage_skip[4]) begin
         next_metric[slot] = candidate[slot][compare_sum[slot][7]];
       end else begin
