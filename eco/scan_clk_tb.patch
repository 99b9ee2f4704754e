Bench of functional mode with scan_clk running, applied by make after eco/agent_reset_tb.patch to a copy of tb/

test=ordering now runs scan_clk at the scan test's 10 ns period with scan_mode low, so that a clock multiplexer
that lets scan_clk through in functional use fails the run. The interface holds scan_mode and scan_en low in
functional use and leaves scan_clk free. tb/clocks.json gives the copy's sign-off design file the clocks that its
runs apply, scan_clk now among them.

diff -ruN a/tb/clocks.json b/tb/clocks.json
--- a/tb/clocks.json	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/clocks.json	2026-12-26 16:05:51.194258262 +0000
@@ -0,0 +1,17 @@
+[
+  {
+    "port": "clk_link",
+    "period_ns": 1.0,
+    "target_ns": 1.0
+  },
+  {
+    "port": "pclk",
+    "period_ns": 10.0,
+    "target_ns": 10.0
+  },
+  {
+    "port": "scan_clk",
+    "period_ns": 10.0,
+    "target_ns": 10.0
+  }
+]
diff -ruN a/tb/dcoh_tb.sv b/tb/dcoh_tb.sv
--- a/tb/dcoh_tb.sv	2026-12-26 15:08:36.113891810 +0000
+++ b/tb/dcoh_tb.sv	2026-12-26 16:05:51.193616738 +0000
@@ -3891,6 +3891,15 @@
     end
   endfunction
 
+  // Run scan_clk at the scan test's period through the ordering run, which functional mode must not see
+  initial begin
+    #(0.5);
+    if (test_name == "ordering") begin
+      $display("bench: scan_clk runs at 10 ns with scan_mode low");
+      forever #(5.0) scan_clk = ~scan_clk;
+    end
+  end
+
   // Start
   initial begin
     string path;
