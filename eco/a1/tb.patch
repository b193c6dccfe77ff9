diff --git a/tb/cpm_rx_tb.sv b/tb/cpm_rx_tb.sv
--- a/tb/cpm_rx_tb.sv
+++ b/tb/cpm_rx_tb.sv
@@ -69,6 +69,7 @@ module cpm_rx_tb;
   `include "output_port.svh"
   `include "resets.svh"
   `include "runs.svh"
+  `include "a1_checks.svh"
 
   // clk counts its rising edges before it rises, so every process woken by the edge sees the new count.
   initial begin
@@ -132,6 +133,7 @@ module cpm_rx_tb;
       "reset_both": test_reset_both();
       "regs": test_regs();
       "phases": test_phases();
+      "a1": test_a1();
       default: fatal($sformatf("unknown test %s", test));
     endcase
 
diff --git a/tb/output_port.svh b/tb/output_port.svh
--- a/tb/output_port.svh
+++ b/tb/output_port.svh
@@ -48,7 +48,7 @@ function automatic void check_descriptor(input int b, input logic [23:0] descrip
     fail($sformatf("%s: descriptor N = %0d, expected %0d", burst_name(b), symbols, burst_symbols[b]));
   if (burst_ended[b] && descriptor[16] != burst_error[b])
     fail($sformatf("%s: descriptor error flag %0d, expected %0d", burst_name(b), descriptor[16], burst_error[b]));
-  if (descriptor[17] !== 1'b0) fail($sformatf("%s: reserved descriptor bit 17 is set", burst_name(b)));
+  check_changed_flag(b, descriptor);
   if (lane >= LANES) fail($sformatf("%s: descriptor lane %0d", burst_name(b), lane));
   else if (burst_lane[b] >= 0 && lane != burst_lane[b])
     fail($sformatf("%s: decoded by lane %0d, the lane choice gives lane %0d", burst_name(b), lane, burst_lane[b]));
