Bench of functional mode with scan_clk running, applied by make after eco/agent_reset_tb.patch to a copy of tb/

test=ordering now toggles scan_clk every 1.37 link periods with scan_mode low, so that a clock multiplexer that lets
scan_clk through in functional use fails the run. The interface holds scan_mode and scan_en low in functional use
and says which clock each mode uses; scan_clk itself is free.

diff -ruN a/tb/dcoh_tb.sv b/tb/dcoh_tb.sv
--- a/tb/dcoh_tb.sv	2026-12-26 15:08:36.113891810 +0000
+++ b/tb/dcoh_tb.sv	2026-12-26 15:08:40.203885828 +0000
@@ -3891,6 +3891,15 @@
     end
   endfunction
 
+  // Toggle scan_clk through the ordering run, which functional mode must not see
+  initial begin
+    #(0.5);
+    if (test_name == "ordering") begin
+      $display("bench: scan_clk toggles with scan_mode low");
+      forever #(period_ns * 1.37) scan_clk = ~scan_clk;
+    end
+  end
+
   // Start
   initial begin
     string path;
