diff --git a/rtl/inner_siso.sv b/rtl/inner_siso.sv
--- a/rtl/inner_siso.sv
+++ b/rtl/inner_siso.sv
@@ -430,7 +430,7 @@ module inner_siso #(
 
   always_comb begin
     offset_start = {8{offset_tie}};
-    offset_start[START_STATE] = forward_start;
+    offset_start[START_STATE] = offset_tie;
   end
 
   sg13g2_a21o_1 u_offset_bit_s0 (
