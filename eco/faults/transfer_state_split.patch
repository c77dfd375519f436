diff -ruN a/rtl/top/vrs_regs.sv b/rtl/top/vrs_regs.sv
--- a/rtl/top/vrs_regs.sv
+++ b/rtl/top/vrs_regs.sv
@@ -177,6 +177,16 @@
 
   assign ack_arrived = (ack_sync == xreq_toggle);
 
+  // Fault copy: the transfer state sees the core-reset indication one hclk
+  // edge late
+  logic        core_in_reset_prev;
+  logic        core_in_reset_late;
+
+  always_ff @(posedge hclk)
+    core_in_reset_prev <= core_in_reset;
+
+  assign core_in_reset_late = core_in_reset & core_in_reset_prev;
+
   // --------------------------------------------------------------------------
   // Transfer state
   // --------------------------------------------------------------------------
@@ -204,12 +214,15 @@
 
         STATE_WAIT_ACK: begin
           if (core_in_reset) begin
-            state         <= STATE_ERROR_FIRST;
             ahb_hresp     <= 1'b1;
+          end else if (ack_arrived) begin
+            ahb_hreadyout <= 1'b1;
+          end
+          if (core_in_reset_late) begin
+            state         <= STATE_ERROR_FIRST;
             xreq_toggle   <= 1'b0;
           end else if (ack_arrived) begin
             state         <= STATE_IDLE;
-            ahb_hreadyout <= 1'b1;
           end
         end
 
