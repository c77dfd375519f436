diff -ruN a/rtl/top/vrs_regs_core.sv b/rtl/top/vrs_regs_core.sv
--- a/rtl/top/vrs_regs_core.sv
+++ b/rtl/top/vrs_regs_core.sv
@@ -65,6 +65,15 @@
   logic [15:0] tiles_done;
   logic [31:0] read_value;
 
+  // Fault copy: this group takes the core reset one clk edge late
+  logic        late_rst_n;
+  logic        rst_n_prev;
+
+  always_ff @(posedge clk)
+    rst_n_prev <= rst_n;
+
+  assign late_rst_n = rst_n | rst_n_prev;
+
   // --------------------------------------------------------------------------
   // Request synchronizer
   // --------------------------------------------------------------------------
@@ -131,7 +140,7 @@
   assign empty_frame    = (cfg_width == 13'd0) | (cfg_height == 13'd0);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!late_rst_n) begin
       bilinear <= 1'b0;
     end else if (write_ctrl) begin
       bilinear <= xreq_wdata[1];
@@ -179,15 +188,21 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_done     <= 1'b0;
-      status_rate_err <= 1'b0;
-      status_code_err <= 1'b0;
-      status_stray    <= 1'b0;
     end else begin
       if ((start_accepted && empty_frame) || (frame_done && frame_busy)) begin
         status_done <= 1'b1;
       end else if (start_accepted || (write_status && xreq_wdata[1])) begin
         status_done <= 1'b0;
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!late_rst_n) begin
+      status_rate_err <= 1'b0;
+      status_code_err <= 1'b0;
+      status_stray    <= 1'b0;
+    end else begin
 
       if (set_rate_err) begin
         status_rate_err <= 1'b1;
