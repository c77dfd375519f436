diff -ruN a/rtl/top/vrs_regs_core.sv b/rtl/top/vrs_regs_core.sv
--- a/rtl/top/vrs_regs_core.sv
+++ b/rtl/top/vrs_regs_core.sv
@@ -4,6 +4,7 @@
 module vrs_regs_core (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        async_rst_n,
   input  logic        fabric_rst_n,
 
   // Crossing from the register port
@@ -190,7 +191,9 @@
         status_done <= 1'b0;
       end
 
-      if (set_rate_err) begin
+      if (!async_rst_n) begin
+        status_rate_err <= 1'b0;
+      end else if (set_rate_err) begin
         status_rate_err <= 1'b1;
       end else if (write_status && xreq_wdata[2]) begin
         status_rate_err <= 1'b0;
diff -ruN a/rtl/top/vrs_top.sv b/rtl/top/vrs_top.sv
--- a/rtl/top/vrs_top.sv
+++ b/rtl/top/vrs_top.sv
@@ -172,6 +172,7 @@
   vrs_regs_core u_regs_core (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .async_rst_n     (rst_n),
     .fabric_rst_n    (fabric_rst_n),
     .xreq_toggle     (xreq_toggle),
     .xreq_write      (xreq_write),
