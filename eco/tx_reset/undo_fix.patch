deliberate test bug: the lane launch registers take the core reset at every edge again, as in release 1.0

diff -ru a/build/eco/tx_reset/src/rtl/port/link_port.sv b/build/eco/tx_reset/src/rtl/port/link_port.sv
--- a/build/eco/tx_reset/src/rtl/port/link_port.sv
+++ b/build/eco/tx_reset/src/rtl/port/link_port.sv
@@ -297,7 +297,7 @@
 
   lane_launch u_tx_lane [32:0] (
     .clock       (core_root),
-    .reset_n     (launch_reset_n),
+    .reset_n     (core_reset_n),
     .launch_data (launch_data),
     .lane_out    (tx_lane)
   );
