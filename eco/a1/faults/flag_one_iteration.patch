diff --git a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -335,7 +335,7 @@ module lane #(
 
   always_ff @(posedge lane_clk) begin
     decision_changed <= (decision_changed & ~final_pass_first_shift)
-                      | ((bit_leaving ^ bit_entering) & final_pass_shift & more_iterations);
+                      | ((bit_leaving ^ bit_entering) & final_pass_shift);
   end
 
   always_ff @(posedge lane_clk or negedge rst_n) begin
