diff --git a/rtl/cpm_rx.sv b/rtl/cpm_rx.sv
--- a/rtl/cpm_rx.sv
+++ b/rtl/cpm_rx.sv
@@ -1,7 +1,9 @@
 // cpm_rx top: resets, register port, register file, dispatcher, lanes and output unit
 
 module cpm_rx #(
-  parameter int LANES = 3
+  parameter int LANES = 3,
+  // Inner state that the start offset favours, 0 to 7, fixed by the respin's wiring
+  parameter int START_STATE = 0
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -165,7 +167,7 @@ module cpm_rx #(
   logic [3:0]             out_index;
 
   for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : gen_lane
-    lane #(.LANE_ID(lane_index)) u_lane (
+    lane #(.LANE_ID(lane_index), .START_STATE(START_STATE)) u_lane (
       .clk            (clk),
       .rst_n          (core_rst_n),
       .scan_en        (scan_en),
diff --git a/rtl/inner_siso.sv b/rtl/inner_siso.sv
--- a/rtl/inner_siso.sv
+++ b/rtl/inner_siso.sv
@@ -4,7 +4,9 @@
 // parities by storing the state metrics in slots that rotate with the step label (and
 // are mirrored in the backward pass). The branch metrics, the metric store write and the
 // extrinsic sums undo that labelling outside the loop.
-module inner_siso (
+module inner_siso #(
+  parameter int START_STATE = 0
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        start_parity,
@@ -350,11 +352,8 @@ module inner_siso (
   end
 
   // Start flags, one cycle before the first step
-  // forward_start has no load until the respin moves one offset input onto it
   logic start;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic forward_start;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -378,6 +377,7 @@ module inner_siso (
   logic [7:0] next_metric [8];
   logic [7:0] offset_bit;
   logic       offset_tie;
+  logic [7:0] offset_start;
 
   always_comb begin
     for (int phase = 0; phase < 4; phase++) begin
@@ -421,64 +421,71 @@ module inner_siso (
     end
   end
 
-  // Start offset of 32, low in every slot until a respin ties one slot to forward_start
+  // Start offset of 32
+  // At step 0 slot s holds state s for either start parity, so the start state's own
+  // offset cell takes forward_start and the others keep the tie.
   sg13g2_tielo u_offset_tie (
     .L_LO (offset_tie)
   );
 
+  always_comb begin
+    offset_start = {8{offset_tie}};
+    offset_start[START_STATE] = forward_start;
+  end
+
   sg13g2_a21o_1 u_offset_bit_s0 (
     .A1 (selected[0][5]),
     .A2 (~start),
-    .B1 (offset_tie),
+    .B1 (offset_start[0]),
     .X  (offset_bit[0])
   );
 
   sg13g2_a21o_1 u_offset_bit_s1 (
     .A1 (selected[1][5]),
     .A2 (~start),
-    .B1 (offset_tie),
+    .B1 (offset_start[1]),
     .X  (offset_bit[1])
   );
 
   sg13g2_a21o_1 u_offset_bit_s2 (
     .A1 (selected[2][5]),
     .A2 (~start),
-    .B1 (offset_tie),
+    .B1 (offset_start[2]),
     .X  (offset_bit[2])
   );
 
   sg13g2_a21o_1 u_offset_bit_s3 (
     .A1 (selected[3][5]),
     .A2 (~start),
-    .B1 (offset_tie),
+    .B1 (offset_start[3]),
     .X  (offset_bit[3])
   );
 
   sg13g2_a21o_1 u_offset_bit_s4 (
     .A1 (selected[4][5]),
     .A2 (~start),
-    .B1 (offset_tie),
+    .B1 (offset_start[4]),
     .X  (offset_bit[4])
   );
 
   sg13g2_a21o_1 u_offset_bit_s5 (
     .A1 (selected[5][5]),
     .A2 (~start),
-    .B1 (offset_tie),
+    .B1 (offset_start[5]),
     .X  (offset_bit[5])
   );
 
   sg13g2_a21o_1 u_offset_bit_s6 (
     .A1 (selected[6][5]),
     .A2 (~start),
-    .B1 (offset_tie),
+    .B1 (offset_start[6]),
     .X  (offset_bit[6])
   );
 
   sg13g2_a21o_1 u_offset_bit_s7 (
     .A1 (selected[7][5]),
     .A2 (~start),
-    .B1 (offset_tie),
+    .B1 (offset_start[7]),
     .X  (offset_bit[7])
   );
 
diff --git a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -1,7 +1,10 @@
 // One decoding lane: filter, two SISOs, their memories and the decision register, all on
 // the lane's own gated clock.
 
-module lane #(parameter int LANE_ID = 0) (
+module lane #(
+  parameter int LANE_ID = 0,
+  parameter int START_STATE = 0
+) (
   input  logic         clk,
   // The assertions are disabled in reset, so rst_n is also read outside the reset of a flop.
   /* verilator lint_off SYNCASYNCNET */
@@ -89,10 +92,10 @@ module lane #(parameter int LANE_ID = 0) (
   logic       decision_valid;
   logic       decision_bit;
   logic       alignment_shift;
-  // The final pass nets have no load until the metal respin builds the changed flag.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic       final_pass_shift;
   logic       final_pass_first_shift;
+  // Bit 0 of the count has no load, since only I > 1 is needed.
+  /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0] iteration_count;
   /* verilator lint_on UNUSEDSIGNAL */
   logic       burst_complete;
@@ -248,7 +251,7 @@ module lane #(parameter int LANE_ID = 0) (
   );
 
   // SISOs
-  inner_siso u_inner (
+  inner_siso #(.START_STATE(START_STATE)) u_inner (
     .clk               (lane_clk),
     .rst_n             (rst_n),
     .start_parity      (start_parity),
@@ -296,10 +299,8 @@ module lane #(parameter int LANE_ID = 0) (
   // Decision register
   logic decision_shift;
   logic decision_in;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic bit_leaving;
   logic bit_entering;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   assign decision_shift = decision_valid | alignment_shift;
   assign decision_in = decision_valid & decision_bit;
@@ -315,21 +316,33 @@ module lane #(parameter int LANE_ID = 0) (
     .bit_entering (bit_entering)
   );
 
-  // Decision-changed flag. The tie cell and the final pass nets beside it are kept for
-  // the metal respin, which builds the flag in a spare flop and moves the tie's load
-  // onto it. Until then the descriptor bit is loaded with zero.
+  // Decision-changed flag
+  // The flag is a spare scan flop of the lane, whose reset pin stays on its tie-high, so it
+  // has no reset. The first shift of every final pass clears it before the descriptor
+  // takes it. The tie cell stays in place with its load moved onto the flag.
+  logic more_iterations;
+  logic decision_changed;
+  /* verilator lint_off UNUSEDSIGNAL */
   logic changed_tie;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic changed_flag;
 
   sg13g2_tielo u_changed_tie (
     .L_LO (changed_tie)
   );
 
+  assign more_iterations = |iteration_count[3:1];
+
+  always_ff @(posedge lane_clk) begin
+    decision_changed <= (decision_changed & ~final_pass_first_shift)
+                      | ((bit_leaving ^ bit_entering) & final_pass_shift & more_iterations);
+  end
+
   always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       changed_flag <= 1'b0;
     end else if (burst_complete) begin
-      changed_flag <= changed_tie;
+      changed_flag <= decision_changed;
     end
   end
 
