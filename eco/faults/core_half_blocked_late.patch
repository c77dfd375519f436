diff -ruN a/rtl/top/vrs_regs_core.sv b/rtl/top/vrs_regs_core.sv
--- a/rtl/top/vrs_regs_core.sv
+++ b/rtl/top/vrs_regs_core.sv
@@ -81,7 +81,15 @@
     .sync_out(req_sync)
   );
 
-  assign crossing_rst_n = rst_n & fabric_rst_n;
+  // Fault copy: the core half sees the fabric reset one clk edge late
+  logic        fabric_prev;
+  logic        fabric_late_rst_n;
+
+  always_ff @(posedge clk)
+    fabric_prev <= fabric_rst_n;
+
+  assign fabric_late_rst_n = fabric_rst_n | fabric_prev;
+  assign crossing_rst_n    = rst_n & fabric_late_rst_n;
 
   // Detect, then execute one cycle later from the held request fields
   always_ff @(posedge clk) begin
@@ -123,7 +131,7 @@
   // bits can arrive with skew. The synchronized reset asserts before that
   // edge, so gating with it drops a request about to execute rather than
   // write from half-cleared fields.
-  assign execute_write  = execute & fabric_rst_n & xreq_write;
+  assign execute_write  = execute & fabric_late_rst_n & xreq_write;
   assign write_ctrl     = execute_write & (xreq_offset == OFFSET_CTRL);
   assign write_status   = execute_write & (xreq_offset == OFFSET_STATUS);
   assign start_request  = write_ctrl & xreq_wdata[0];
