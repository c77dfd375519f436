diff -ruN a/rtl/top/vrs_regs_core.sv b/rtl/top/vrs_regs_core.sv
--- a/rtl/top/vrs_regs_core.sv
+++ b/rtl/top/vrs_regs_core.sv
@@ -81,11 +81,20 @@
     .sync_out(req_sync)
   );
 
-  assign crossing_rst_n = rst_n & fabric_rst_n;
+  // Fault copy: the handshake registers take the crossing reset one clk
+  // edge late
+  logic        crossing_prev;
+  logic        handshake_rst_n;
+
+  always_ff @(posedge clk)
+    crossing_prev <= rst_n & fabric_rst_n;
+
+  assign crossing_rst_n  = rst_n & fabric_rst_n;
+  assign handshake_rst_n = crossing_rst_n | crossing_prev;
 
   // Detect, then execute one cycle later from the held request fields
   always_ff @(posedge clk) begin
-    if (!crossing_rst_n) begin
+    if (!handshake_rst_n) begin
       req_seen <= 1'b0;
       execute  <= 1'b0;
     end else begin
@@ -98,7 +107,7 @@
   // Acknowledge
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
-    if (!crossing_rst_n) begin
+    if (!handshake_rst_n) begin
       xack_toggle <= 1'b0;
       xack_rdata  <= '0;
     end else if (execute) begin
