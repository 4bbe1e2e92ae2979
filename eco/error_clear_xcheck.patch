diff -ruN a/tb/xcheck/reset_xcheck_tb.sv b/tb/xcheck/reset_xcheck_tb.sv
--- a/tb/xcheck/reset_xcheck_tb.sv	2026-12-21 09:53:43.730666569 +0000
+++ b/tb/xcheck/reset_xcheck_tb.sv	2026-12-21 09:53:43.926919488 +0000
@@ -11,9 +11,11 @@
   localparam int  LINKS         = 4;
   localparam int  ERROR_LIMIT   = 20;
 
-  // Minimum low time of each reset pin
-  localparam real CORE_RESET_NS = 4.71;
-  localparam real PHY_RESET_NS  = 4.71;
+  // Low time of each reset pin at power-up. The PHY and core resets end only
+  // once the ring reset has been low for 4 ring cycles, because the
+  // protocol-error clear's registers take their value from the ring reset.
+  localparam real CORE_RESET_NS = 40.0;
+  localparam real PHY_RESET_NS  = 40.0;
   localparam real RING_RESET_NS = 40.0;
 
   // Core cycles
