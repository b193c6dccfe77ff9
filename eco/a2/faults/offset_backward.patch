diff --git a/rtl/outer_siso.sv b/rtl/outer_siso.sv
--- a/rtl/outer_siso.sv
+++ b/rtl/outer_siso.sv
@@ -172,9 +172,7 @@
     for (int slot = 0; slot < 8; slot++) begin
       start_metric[slot] = '0;
     end
-    if (!stage_backward[3]) begin
-      start_metric[0] = START_OFFSET;
-    end
+    start_metric[0] = START_OFFSET;
   end
 
   // Add-compare-select, stage 4
