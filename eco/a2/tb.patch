diff --git a/tb/cpm_rx_tb.sv b/tb/cpm_rx_tb.sv
--- a/tb/cpm_rx_tb.sv
+++ b/tb/cpm_rx_tb.sv
@@ -70,6 +70,7 @@
   `include "resets.svh"
   `include "runs.svh"
   `include "a1_checks.svh"
+  `include "a2_checks.svh"
 
   // clk counts its rising edges before it rises, so every process woken by the edge sees the new count.
   initial begin
@@ -134,6 +135,7 @@
       "regs": test_regs();
       "phases": test_phases();
       "a1": test_a1();
+      "a2": test_a2();
       default: fatal($sformatf("unknown test %s", test));
     endcase
 
