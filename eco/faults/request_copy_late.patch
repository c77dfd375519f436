diff -ruN a/rtl/top/vrs_regs_core.sv b/rtl/top/vrs_regs_core.sv
--- a/rtl/top/vrs_regs_core.sv
+++ b/rtl/top/vrs_regs_core.sv
@@ -76,13 +76,22 @@
     .RESET_VALUE(1'b0)
   ) u_req_sync (
     .clk     (clk),
-    .rst_n   (fabric_rst_n),
+    .rst_n   (request_rst_n),
     .async_in(xreq_toggle),
     .sync_out(req_sync)
   );
 
   assign crossing_rst_n = rst_n & fabric_rst_n;
 
+  // Fault copy: the request synchronizer is cleared one clk edge late
+  logic        fabric_prev;
+  logic        request_rst_n;
+
+  always_ff @(posedge clk)
+    fabric_prev <= fabric_rst_n;
+
+  assign request_rst_n = fabric_rst_n | fabric_prev;
+
   // Detect, then execute one cycle later from the held request fields
   always_ff @(posedge clk) begin
     if (!crossing_rst_n) begin
