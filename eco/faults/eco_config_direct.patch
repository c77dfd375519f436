diff -ruN a/rtl/top/vrs_regs.sv b/rtl/top/vrs_regs.sv
--- a/rtl/top/vrs_regs.sv
+++ b/rtl/top/vrs_regs.sv
@@ -132,7 +132,7 @@
   // The late copy of hresetn clears them, so that a START that the core
   // half carries out while the fabric reset crosses copies whole values
   always_ff @(posedge hclk) begin
-    if (!hresetn_late) begin
+    if (!hresetn) begin
       cfg_width      <= '0;
       cfg_height     <= '0;
       cfg_rate_base  <= '0;
