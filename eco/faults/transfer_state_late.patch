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
@@ -193,7 +203,7 @@
     end else begin
       case (state)
         STATE_WRITE_LAUNCH: begin
-          if (core_in_reset) begin
+          if (core_in_reset_late) begin
             state         <= STATE_ERROR_FIRST;
             ahb_hresp     <= 1'b1;
           end else begin
@@ -203,7 +213,7 @@
         end
 
         STATE_WAIT_ACK: begin
-          if (core_in_reset) begin
+          if (core_in_reset_late) begin
             state         <= STATE_ERROR_FIRST;
             ahb_hresp     <= 1'b1;
             xreq_toggle   <= 1'b0;
@@ -216,16 +226,16 @@
         STATE_ERROR_FIRST: begin
           state           <= STATE_ERROR_SECOND;
           ahb_hreadyout   <= 1'b1;
-          if (core_in_reset) begin
+          if (core_in_reset_late) begin
             xreq_toggle   <= 1'b0;
           end
         end
 
         default: begin
-          if (core_in_reset) begin
+          if (core_in_reset_late) begin
             xreq_toggle   <= 1'b0;
           end
-          if (address_phase && core_access && core_in_reset) begin
+          if (address_phase && core_access && core_in_reset_late) begin
             state         <= STATE_ERROR_FIRST;
             ahb_hreadyout <= 1'b0;
             ahb_hresp     <= 1'b1;
