diff --git a/rtl/outer_siso.sv b/rtl/outer_siso.sv
--- a/rtl/outer_siso.sv
+++ b/rtl/outer_siso.sv
@@ -12,6 +12,7 @@
   input  logic        tok_first,
   input  logic        tok_last,
   input  logic        tok_skip,
+  input  logic        tok_zero_prior,
   input  logic [8:0]  tok_index,
   input  logic [8:0]  tok_perm,
   input  logic [15:0] prior_pair,
@@ -172,7 +173,7 @@
     for (int slot = 0; slot < 8; slot++) begin
       start_metric[slot] = '0;
     end
-    if (!stage_backward[3]) begin
+    if (!stage_backward[3] && tok_zero_prior) begin
       start_metric[0] = START_OFFSET;
     end
   end
diff --git a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -281,6 +281,7 @@
     .tok_first         (tok_first),
     .tok_last          (tok_last),
     .tok_skip          (tok_skip),
+    .tok_zero_prior    (tok_zero_prior),
     .tok_index         (tok_index),
     .tok_perm          (tok_perm),
     .prior_pair        (llr_io_read_data),
