diff --git a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -334,7 +334,7 @@ module lane #(
   assign more_iterations = |iteration_count[3:1];
 
   always_ff @(posedge lane_clk) begin
-    decision_changed <= (decision_changed & ~final_pass_first_shift)
+    decision_changed <= decision_changed
                       | ((bit_leaving ^ bit_entering) & final_pass_shift & more_iterations);
   end
 
