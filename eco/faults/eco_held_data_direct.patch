diff -ruN a/rtl/top/vrs_regs.sv b/rtl/top/vrs_regs.sv
--- a/rtl/top/vrs_regs.sv
+++ b/rtl/top/vrs_regs.sv
@@ -275,7 +275,7 @@
 
   // Write data is launched with the toggle and held until the acknowledge
   always_ff @(posedge hclk) begin
-    if (!hresetn_late) begin
+    if (!hresetn) begin
       xreq_wdata <= '0;
     end else if (hresetn && (state == STATE_WRITE_LAUNCH)) begin
       xreq_wdata <= ahb_hwdata;
