diff --git a/rtl/port/link_port.sv b/rtl/port/link_port.sv
index ee6ac5d..641a759 100644
--- a/rtl/port/link_port.sv
+++ b/rtl/port/link_port.sv
@@ -77,6 +77,7 @@ module link_port (
   logic        queue_busy;
   logic        gearbox_busy;
   logic        tx_div;
+  logic        launch_reset_n;
   logic [32:0] launch_data;
   logic [32:0] tx_lane;
 
@@ -284,6 +285,7 @@ module link_port (
     .credit_add     (fifo_read),
     .pop            (pop),
     .busy           (gearbox_busy),
+    .launch_reset_n (launch_reset_n),
     .launch_data    (launch_data)
   );
 
@@ -295,7 +297,7 @@ module link_port (
 
   lane_launch u_tx_lane [32:0] (
     .clock       (core_root),
-    .reset_n     (core_reset_n),
+    .reset_n     (launch_reset_n),
     .launch_data (launch_data),
     .lane_out    (tx_lane)
   );
diff --git a/rtl/port/tx_gearbox.sv b/rtl/port/tx_gearbox.sv
index 1b5e42a..1b4c464 100644
--- a/rtl/port/tx_gearbox.sv
+++ b/rtl/port/tx_gearbox.sv
@@ -11,6 +11,7 @@ module tx_gearbox (
   input  logic        credit_add,
   output logic        pop,
   output logic        busy,
+  output logic        launch_reset_n,
   output logic [32:0] launch_data
 );
 
@@ -95,6 +96,11 @@ module tx_gearbox (
     launch_data[32] = link_run && (marker || (high_half_q ? flit_valid_q : credit_q));
   end
 
+  // the lane launch registers take the core reset only at an edge that would start a link cycle: a link cycle
+  // whose upper half is on the lanes ends with its true lower half and credit bit, because its tx_clk rising
+  // edge may already have passed when the reset arrives
+  assign launch_reset_n = reset_n || !high_half_q;
+
   assign busy = flit_valid_q || credit_q || credit_add_q || (owed_q != 5'd0) || training_q;
 
 endmodule
