diff -ruN a/rtl/common/vrs_reset_sync.sv b/rtl/common/vrs_reset_sync.sv
--- a/rtl/common/vrs_reset_sync.sv
+++ b/rtl/common/vrs_reset_sync.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// vrs_reset_sync.sv   reset synchronizer, asynchronous assert
+// vrs_reset_sync.sv   reset synchronizer, assert and release on a clock edge
 // ----------------------------------------------------------------------------
 module vrs_reset_sync (
   input  logic clk,
@@ -11,14 +11,12 @@
   logic stage1;
   logic stage2;
 
-  always_ff @(posedge clk or negedge async_rst_n) begin
-    if (!async_rst_n) begin
-      stage1 <= 1'b0;
-      stage2 <= 1'b0;
-    end else begin
-      stage1 <= 1'b1;
-      stage2 <= stage1;
-    end
+  // The reset input is taken as data through both stages, so the reset
+  // asserts on a clock edge as it releases on one, and every register that
+  // it resets takes it on the same timed edge
+  always_ff @(posedge clk) begin
+    stage1 <= async_rst_n;
+    stage2 <= stage1;
   end
 
   // Test mode holds the reset released so that scan shifts through every flop
diff -ruN a/rtl/top/vrs_regs.sv b/rtl/top/vrs_regs.sv
--- a/rtl/top/vrs_regs.sv
+++ b/rtl/top/vrs_regs.sv
@@ -3,8 +3,8 @@
 // ----------------------------------------------------------------------------
 module vrs_regs (
   input  logic        hclk,
-  // The fabric reset is released on hclk, so it can also clear the
-  // acknowledge synchronizer directly.
+  // The fabric reset is released on hclk; its late copy clears the
+  // acknowledge synchronizer.
   /* verilator lint_off SYNCASYNCNET */
   input  logic        hresetn,
   /* verilator lint_on SYNCASYNCNET */
@@ -36,7 +36,8 @@
   output logic [3:0]  xreq_offset,
   output logic [31:0] xreq_wdata,
   input  logic        xack_toggle,
-  input  logic [31:0] xack_rdata
+  input  logic [31:0] xack_rdata,
+  input  logic        xack_performed
 );
 
   // --------------------------------------------------------------------------
@@ -73,6 +74,8 @@
 
   logic        ack_sync;
   logic        ack_arrived;
+  logic [1:0]  hresetn_delay;
+  logic        hresetn_late;
 
   logic [12:0] width_next;
   logic [12:0] height_next;
@@ -126,8 +129,10 @@
     end
   end
 
+  // The late copy of hresetn clears them, so that a START that the core
+  // half carries out while the fabric reset crosses copies whole values
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!hresetn_late) begin
       cfg_width      <= '0;
       cfg_height     <= '0;
       cfg_rate_base  <= '0;
@@ -163,6 +168,19 @@
   end
 
   // --------------------------------------------------------------------------
+  // Late copy of the fabric reset
+  // --------------------------------------------------------------------------
+  // The request toggle, the held access and the acknowledge synchronizer
+  // take a copy of hresetn that asserts two hclk edges after it falls and
+  // releases with it. By then the crossing reset has blocked the core half,
+  // so no change that this reset makes reaches it.
+  always_ff @(posedge hclk) begin
+    hresetn_delay <= {hresetn_delay[0], hresetn};
+  end
+
+  assign hresetn_late = hresetn | hresetn_delay[1];
+
+  // --------------------------------------------------------------------------
   // Acknowledge synchronizer
   // --------------------------------------------------------------------------
   vrs_sync #(
@@ -170,7 +188,7 @@
     .RESET_VALUE(1'b0)
   ) u_ack_sync (
     .clk     (hclk),
-    .rst_n   (hresetn),
+    .rst_n   (hresetn_late),
     .async_in(xack_toggle),
     .sync_out(ack_sync)
   );
@@ -180,16 +198,16 @@
   // --------------------------------------------------------------------------
   // Transfer state
   // --------------------------------------------------------------------------
-  // While the core is in reset its half of the crossing is cleared, so the
-  // request toggle is returned to zero here to keep both halves in step.
+  // The handshake is kept through a core reset: the core half answers every
+  // request, and its acknowledge says whether the access was performed. A
+  // waiting access ends with OKAY only on a performed acknowledge, and with
+  // the two-cycle ERROR otherwise. An access started while the core is in
+  // reset gets the ERROR and sends no request.
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       state         <= STATE_IDLE;
       ahb_hreadyout <= 1'b1;
       ahb_hresp     <= 1'b0;
-      xreq_toggle   <= 1'b0;
-      xreq_write    <= 1'b0;
-      xreq_offset   <= 4'h0;
     end else begin
       case (state)
         STATE_WRITE_LAUNCH: begin
@@ -198,33 +216,25 @@
             ahb_hresp     <= 1'b1;
           end else begin
             state         <= STATE_WAIT_ACK;
-            xreq_toggle   <= ~xreq_toggle;
           end
         end
 
         STATE_WAIT_ACK: begin
-          if (core_in_reset) begin
-            state         <= STATE_ERROR_FIRST;
-            ahb_hresp     <= 1'b1;
-            xreq_toggle   <= 1'b0;
-          end else if (ack_arrived) begin
+          if (ack_arrived && xack_performed) begin
             state         <= STATE_IDLE;
             ahb_hreadyout <= 1'b1;
+          end else if (ack_arrived) begin
+            state         <= STATE_ERROR_FIRST;
+            ahb_hresp     <= 1'b1;
           end
         end
 
         STATE_ERROR_FIRST: begin
           state           <= STATE_ERROR_SECOND;
           ahb_hreadyout   <= 1'b1;
-          if (core_in_reset) begin
-            xreq_toggle   <= 1'b0;
-          end
         end
 
         default: begin
-          if (core_in_reset) begin
-            xreq_toggle   <= 1'b0;
-          end
           if (address_phase && core_access && core_in_reset) begin
             state         <= STATE_ERROR_FIRST;
             ahb_hreadyout <= 1'b0;
@@ -233,15 +243,10 @@
             state         <= STATE_WRITE_LAUNCH;
             ahb_hreadyout <= 1'b0;
             ahb_hresp     <= 1'b0;
-            xreq_write    <= 1'b1;
-            xreq_offset   <= offset;
           end else if (address_phase && core_access) begin
             state         <= STATE_WAIT_ACK;
             ahb_hreadyout <= 1'b0;
             ahb_hresp     <= 1'b0;
-            xreq_toggle   <= ~xreq_toggle;
-            xreq_write    <= 1'b0;
-            xreq_offset   <= offset;
           end else begin
             state         <= STATE_IDLE;
             ahb_hreadyout <= 1'b1;
@@ -252,9 +257,27 @@
     end
   end
 
+  // The request toggle and the held access follow the transfer state's
+  // registers alone and never read hresetn as data, so that a write launched
+  // at the edge of its fall sends its toggle and its data together. The
+  // late copy resets them.
+  always_ff @(posedge hclk) begin
+    if (!hresetn_late) begin
+      xreq_toggle <= 1'b0;
+      xreq_write  <= 1'b0;
+      xreq_offset <= 4'h0;
+    end else if ((state == STATE_WRITE_LAUNCH) && !core_in_reset) begin
+      xreq_toggle <= ~xreq_toggle;
+    end else if (address_phase && core_access && !core_in_reset) begin
+      xreq_toggle <= xreq_toggle ^ ~ahb_hwrite;
+      xreq_write  <= ahb_hwrite;
+      xreq_offset <= offset;
+    end
+  end
+
   // Write data is launched with the toggle and held until the acknowledge
   always_ff @(posedge hclk) begin
-    if (!hresetn) begin
+    if (!hresetn_late) begin
       xreq_wdata <= '0;
     end else if (state == STATE_WRITE_LAUNCH) begin
       xreq_wdata <= ahb_hwdata;
@@ -267,7 +290,7 @@
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       ahb_hrdata <= '0;
-    end else if ((state == STATE_WAIT_ACK) && !core_in_reset && ack_arrived) begin
+    end else if ((state == STATE_WAIT_ACK) && ack_arrived && xack_performed) begin
       ahb_hrdata <= xack_rdata;
     end else if (address_phase && !ahb_hwrite && !core_access) begin
       ahb_hrdata <= config_rdata;
diff -ruN a/rtl/top/vrs_regs_core.sv b/rtl/top/vrs_regs_core.sv
--- a/rtl/top/vrs_regs_core.sv
+++ b/rtl/top/vrs_regs_core.sv
@@ -13,6 +13,7 @@
   input  logic [31:0] xreq_wdata,
   output logic        xack_toggle,
   output logic [31:0] xack_rdata,
+  output logic        xack_performed,
 
   // Fabric configuration
   input  logic [12:0] cfg_width,
@@ -45,7 +46,6 @@
   localparam logic [3:0] OFFSET_STATUS     = 4'h1;
   localparam logic [3:0] OFFSET_TILES_DONE = 4'h7;
 
-  logic        crossing_rst_n;
   logic        req_sync;
   logic        req_seen;
   logic        execute;
@@ -68,9 +68,8 @@
   // --------------------------------------------------------------------------
   // Request synchronizer
   // --------------------------------------------------------------------------
-  // Only the fabric reset clears the synchronizer. During a core reset the
-  // register port holds its toggle at zero, so the synchronizer settles to
-  // the same value as the cleared request state.
+  // The handshake state takes the crossing reset alone and is kept through a
+  // core reset, so no acknowledge toggles while a core reset crosses.
   vrs_sync #(
     .WIDTH      (1),
     .RESET_VALUE(1'b0)
@@ -81,11 +80,9 @@
     .sync_out(req_sync)
   );
 
-  assign crossing_rst_n = rst_n & fabric_rst_n;
-
   // Detect, then execute one cycle later from the held request fields
   always_ff @(posedge clk) begin
-    if (!crossing_rst_n) begin
+    if (!fabric_rst_n) begin
       req_seen <= 1'b0;
       execute  <= 1'b0;
     end else begin
@@ -97,13 +94,18 @@
   // --------------------------------------------------------------------------
   // Acknowledge
   // --------------------------------------------------------------------------
+  // Every request is answered. The access is performed if the core reset,
+  // which resets the core registers on the same edge, is not asserted at
+  // the edge on which the core half acts; the flag is held with the data.
   always_ff @(posedge clk) begin
-    if (!crossing_rst_n) begin
-      xack_toggle <= 1'b0;
-      xack_rdata  <= '0;
+    if (!fabric_rst_n) begin
+      xack_toggle    <= 1'b0;
+      xack_rdata     <= '0;
+      xack_performed <= 1'b0;
     end else if (execute) begin
-      xack_toggle <= ~xack_toggle;
-      xack_rdata  <= read_value;
+      xack_toggle    <= ~xack_toggle;
+      xack_rdata     <= read_value;
+      xack_performed <= rst_n;
     end
   end
 
@@ -119,10 +121,9 @@
   // --------------------------------------------------------------------------
   // Register writes
   // --------------------------------------------------------------------------
-  // A fabric reset clears the request fields on its next hclk edge, and the
-  // bits can arrive with skew. The synchronized reset asserts before that
-  // edge, so gating with it drops a request about to execute rather than
-  // write from half-cleared fields.
+  // The fabric side clears the request fields only two hclk edges after
+  // hresetn falls, by when the crossing reset has asserted here; gating
+  // with it keeps a request about to execute from writing after that.
   assign execute_write  = execute & fabric_rst_n & xreq_write;
   assign write_ctrl     = execute_write & (xreq_offset == OFFSET_CTRL);
   assign write_status   = execute_write & (xreq_offset == OFFSET_STATUS);
diff -ruN a/rtl/top/vrs_top.sv b/rtl/top/vrs_top.sv
--- a/rtl/top/vrs_top.sv
+++ b/rtl/top/vrs_top.sv
@@ -123,6 +123,7 @@
   logic [31:0] xreq_wdata;
   logic        xack_toggle;
   logic [31:0] xack_rdata;
+  logic        xack_performed;
 
   logic        frame_start;
   logic        frame_busy;
@@ -164,7 +165,8 @@
     .xreq_offset   (xreq_offset),
     .xreq_wdata    (xreq_wdata),
     .xack_toggle   (xack_toggle),
-    .xack_rdata    (xack_rdata)
+    .xack_rdata    (xack_rdata),
+    .xack_performed(xack_performed)
   );
 
   vrs_regs_core u_regs_core (
@@ -177,6 +179,7 @@
     .xreq_wdata      (xreq_wdata),
     .xack_toggle     (xack_toggle),
     .xack_rdata      (xack_rdata),
+    .xack_performed  (xack_performed),
     .cfg_width       (cfg_width),
     .cfg_height      (cfg_height),
     .cfg_rate_base   (cfg_rate_base),
