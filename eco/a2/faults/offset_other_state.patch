diff --git a/rtl/outer_siso.sv b/rtl/outer_siso.sv
--- a/rtl/outer_siso.sv
+++ b/rtl/outer_siso.sv
@@ -173,7 +173,7 @@
       start_metric[slot] = '0;
     end
     if (!stage_backward[3]) begin
-      start_metric[0] = START_OFFSET;
+      start_metric[4] = START_OFFSET;
     end
   end
 
