diff --git a/rtl/outer_siso.sv b/rtl/outer_siso.sv
--- a/rtl/outer_siso.sv
+++ b/rtl/outer_siso.sv
@@ -165,7 +165,7 @@
   // A forward pass starts with 32 on state 0, the encoder's start state, and zeros elsewhere.
   // A backward pass starts from equal metrics, since the code is not terminated. The first
   // token's direction is in stage 3 while start is high.
-  localparam logic [7:0] START_OFFSET = 8'd32;
+  localparam logic [7:0] START_OFFSET = 8'd16;
   logic [7:0] start_metric [8];
 
   always_comb begin
