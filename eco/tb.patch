diff -ruN a/tb/vrs_block_checker.sv b/tb/vrs_block_checker.sv
--- a/tb/vrs_block_checker.sv
+++ b/tb/vrs_block_checker.sv
@@ -615,7 +615,8 @@
       reset_edges++;
       release_edges      = 0;
       release_ready_seen = 1'b0;
-      if (reset_edges >= 2) begin
+      // Registers on clk take the synchronized reset at the third edge
+      if (reset_edges >= 4) begin
         if (launch_valid !== 1'b0 || rimg_arvalid !== 1'b0 || wb_valid !== 4'b0000)
           fail($sformatf("a valid output is high %0d clk edges into rst_n (launch %b, rimg_ar %b, wb %b)",
                          reset_edges, launch_valid, rimg_arvalid, wb_valid));
diff -ruN a/tb/vrs_tb.sv b/tb/vrs_tb.sv
--- a/tb/vrs_tb.sv
+++ b/tb/vrs_tb.sv
@@ -33,6 +33,13 @@
   localparam real       HCLK_PERIOD     = 2.5;
   localparam int        STALL_LIMIT     = 20000;
 
+  // Minimum reset lengths and the step of the reset sweeps
+  localparam int        RST_N_MIN_CLK    = 18;
+  localparam int        RST_N_MIN_HCLK   = 6;
+  localparam int        HRESETN_MIN_CLK  = 16;
+  localparam int        HRESETN_MIN_HCLK = 6;
+  localparam real       SWEEP_STEP       = 0.05;
+
   // --------------------------------------------------------------------------
   // Clocks and resets
   // --------------------------------------------------------------------------
@@ -531,15 +538,31 @@
       @(posedge hclk);
   endtask
 
-  // Minimum reset length: 16 clk and 6 hclk cycles
-  function automatic real reset_length();
+  // Minimum reset lengths
+  function automatic real core_reset_length();
+    real length;
+    length = real'(RST_N_MIN_CLK) * clk_period;
+    if (length < real'(RST_N_MIN_HCLK) * HCLK_PERIOD)
+      length = real'(RST_N_MIN_HCLK) * HCLK_PERIOD;
+    return length + 0.01;
+  endfunction
+
+  function automatic real fabric_reset_length();
     real length;
-    length = 16.0 * clk_period;
-    if (length < 6.0 * HCLK_PERIOD)
-      length = 6.0 * HCLK_PERIOD;
+    length = real'(HRESETN_MIN_CLK) * clk_period;
+    if (length < real'(HRESETN_MIN_HCLK) * HCLK_PERIOD)
+      length = real'(HRESETN_MIN_HCLK) * HCLK_PERIOD;
     return length + 0.01;
   endfunction
 
+  function automatic real reset_length();
+    real length;
+    length = core_reset_length();
+    if (length < fabric_reset_length())
+      length = fabric_reset_length();
+    return length;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------------------
@@ -2068,8 +2091,20 @@
     // rst_n in each cycle of a CTRL write
     for (int delay = 0; delay < 10; delay++)
       core_reset_in_write(delay);
+
+    test_reset_sweep();
   endtask
 
+  // The core half answers every request, so an access that rst_n meets ends
+  // within the usual access time, and an ERROR takes one cycle more
+  function automatic void check_reset_wait(string label, bit error);
+    int cycles;
+    cycles = u_ahb.last_waits + 1;
+    if (clk_period <= 1.0 && cycles > (error ? 9 : 8))
+      fail($sformatf("%s: %s after %0d data-phase cycles, at most %0d expected", label,
+                     error ? "ERROR" : "OKAY", cycles, error ? 9 : 8));
+  endfunction
+
   // As for the write below, with a read. A read that ends with OKAY returns
   // the value that the register held before the reset.
   task automatic core_reset_in_read(input bit [11:0] offset, input string name, input int delay);
@@ -2102,10 +2137,7 @@
     edge_count = done > fall ? hclk_edges_since(fall, done) : 0;
     note($sformatf("%s: %s with 0x%08x at hclk edge %0d after the fall, 0x%08x before", label, error ? "ERROR" : "OKAY",
                    data, edge_count, held));
-    if (error && edge_count != 3)
-      fail($sformatf("%s: ERROR ends at hclk edge %0d after rst_n fell, expected edge 3", label, edge_count));
-    if (!error && edge_count > 1)
-      fail($sformatf("%s: OKAY at hclk edge %0d after rst_n fell, ERROR expected after edge 1", label, edge_count));
+    check_reset_wait(label, error);
     if (!error && data !== held)
       fail($sformatf("%s: OKAY with 0x%08x, %s held 0x%08x before the reset", label, data, name, held));
     #(reset_length());
@@ -2113,11 +2145,10 @@
     reg_expect(offset, 32'h0, label);
   endtask
 
-  // rst_n falls 0.3 ns after hclk edge delay + 1 of a CTRL write, well clear
-  // of the next edge, at which the fabric side sees it. A write whose
-  // acknowledge came first ends with OKAY by that edge. One still waiting
-  // there gets the two-cycle ERROR, which ends at the third edge. CTRL reads
-  // its reset value after the reset in both cases.
+  // rst_n falls 0.3 ns after hclk edge delay + 1 of a CTRL write. The write
+  // ends with OKAY if the core half carried it out before the core reset,
+  // and with the two-cycle ERROR otherwise. CTRL reads its reset value after
+  // the reset in both cases.
   task automatic core_reset_in_write(input int delay);
     string     label;
     realtime   fall;
@@ -2146,16 +2177,482 @@
     u_ahb.start_now = 1'b0;
     edge_count = done > fall ? hclk_edges_since(fall, done) : 0;
     note($sformatf("%s: %s at hclk edge %0d after the fall", label, error ? "ERROR" : "OKAY", edge_count));
-    if (error && edge_count != 3)
-      fail($sformatf("%s: ERROR ends at hclk edge %0d after rst_n fell, expected edge 3", label, edge_count));
-    if (!error && edge_count > 1)
-      fail($sformatf("%s: OKAY at hclk edge %0d after rst_n fell, ERROR expected after edge 1", label, edge_count));
+    check_reset_wait(label, error);
     #(reset_length());
     core_release_check(label);
     reg_expect(CTRL, 32'h0, label);
   endtask
 
   // --------------------------------------------------------------------------
+  // Reset sweeps
+  // --------------------------------------------------------------------------
+
+  // Every access of a sweep starts in the clk phase of sweep_origin, so one
+  // access without reset gives the cycle at which each swept access ends
+  realtime   sweep_origin;
+  int        sweep_reference;
+  bit        sweep_error;
+  bit [31:0] sweep_data;
+  int        sweep_waits;
+  realtime   sweep_fall;
+  bit        rate_request_seen;
+
+  always @(posedge clk)
+    if (rimg_arvalid === 1'b1)
+      rate_request_seen = 1'b1;
+
+  function automatic bit sweep_in_phase(realtime at);
+    real cycles;
+    real offset;
+    cycles = (at - sweep_origin) / clk_period;
+    offset = cycles - $floor(cycles + 0.5);
+    return offset < 0.002 && offset > -0.002;
+  endfunction
+
+  task automatic sweep_align();
+    int edges;
+    edges = 0;
+    do begin
+      @(posedge hclk);
+      edges++;
+    end while (edges < 20 && !sweep_in_phase($realtime));
+    if (!sweep_in_phase($realtime))
+      fail("reset sweep: no hclk edge in the clk phase of the sweep within 20 edges");
+    #(0.1);
+  endtask
+
+  // A core access started in the sweep's phase, with rst_n (or hresetn when
+  // fabric is set) falling delay ns after the address phase is driven
+  task automatic sweep_access(input bit [11:0] offset, input bit write, input bit [31:0] value,
+                              input real delay, input bit fabric);
+    sweep_align();
+    u_ahb.start_now = 1'b1;
+    fork
+      ahb_access(offset, write, value, -1, sweep_data, sweep_error);
+      begin
+        #(delay);
+        sweep_fall = $realtime;
+        if (fabric)
+          hresetn = 1'b0;
+        else
+          core_reset_assert();
+      end
+    join
+    u_ahb.start_now = 1'b0;
+    sweep_waits = u_ahb.last_waits;
+  endtask
+
+  task automatic sweep_reference_access(input bit [11:0] offset, input bit write, input bit [31:0] value);
+    @(posedge hclk);
+    sweep_origin = $realtime;
+    sweep_align();
+    u_ahb.start_now = 1'b1;
+    ahb_access(offset, write, value, -1, sweep_data, sweep_error);
+    u_ahb.start_now = 1'b0;
+    sweep_reference = u_ahb.last_waits;
+    if (sweep_error)
+      fail($sformatf("reset sweep: reference access at 0x%03x got ERROR", offset));
+  endtask
+
+  // rst_n held for its minimum length from the fall, then the core-reset
+  // indication's crossing into hclk
+  task automatic sweep_core_release();
+    realtime left;
+    left = sweep_fall + core_reset_length() - $realtime;
+    if (left > 0.0)
+      #(left);
+    rst_n = 1'b1;
+    hclk_cycles(3);
+  endtask
+
+  // hresetn held for its minimum length, released after an hclk edge, with a
+  // configuration access in the first cycle
+  task automatic sweep_fabric_release(input string label);
+    realtime left;
+    left = sweep_fall + fabric_reset_length() - $realtime;
+    if (left > 0.0)
+      #(left);
+    fabric_release_access(label);
+  endtask
+
+  // The same response at the cycle of an access without reset, ERROR one
+  // cycle later, and OKAY never followed by ERROR at a later fall
+  function automatic void sweep_judge(string label, bit okay_seen);
+    int expected;
+    expected = sweep_reference + (sweep_error ? 1 : 0);
+    if (sweep_waits != expected)
+      fail($sformatf("reset sweep: %s: %s after %0d wait cycles, %0d expected from the access without reset",
+                     label, sweep_error ? "ERROR" : "OKAY", sweep_waits, expected));
+    if (okay_seen && sweep_error)
+      fail($sformatf("reset sweep: %s: ERROR after an OKAY at an earlier fall", label));
+  endfunction
+
+  // A frame that stops on the closed launch port once its rate rows are in:
+  // BUSY stays set, and the rows give RATE_ERR and CODE_ERR
+  bit [31:0] stalled_status;
+
+  task automatic stalled_frame_prepare();
+    dispatcher_set(RETURN_IN_ORDER, 0, 0);
+    frame_prepare(64, 32, 1'b0);
+    rates_fixed(4'h0);
+    set_code(tile_index(2, 1), 4'h3);
+    frame_load(1);
+    stalled_status = STATUS_BUSY;
+    if (expect_rate_error())
+      stalled_status |= STATUS_RATE_ERR;
+    if (expect_code_error())
+      stalled_status |= STATUS_CODE_ERR;
+  endtask
+
+  task automatic stalled_frame_begin();
+    u_checker.frame_begin(1'b0);
+    u_dispatcher.frame_begin();
+    u_rate.frame_begin();
+    rate_request_seen = 1'b0;
+  endtask
+
+  task automatic stalled_frame_rows();
+    int cycles;
+    cycles = 0;
+    while (!u_rate.all_rows_read() && cycles < 400) begin
+      clk_cycles(4);
+      cycles += 4;
+    end
+    clk_cycles(24);
+  endtask
+
+  // rst_n across the wait of a STATUS read of BUSY, RATE_ERR and CODE_ERR,
+  // from the address phase's cycle to the end of the access
+  task automatic sweep_core_reads();
+    string   label;
+    int      falls;
+    bit      okay_seen;
+    real     delay;
+    real     error_last;
+    real     okay_first;
+    stalled_frame_prepare();
+    frame_configure();
+    stalled_frame_begin();
+    reg_write(CTRL, 32'h1);
+    stalled_frame_rows();
+    sweep_reference_access(STATUS, 1'b0, 32'h0);
+    if (sweep_data !== stalled_status)
+      fail($sformatf("reset sweep: STATUS reads 0x%08x in the stalled frame, expected 0x%08x", sweep_data, stalled_status));
+    falls      = (sweep_reference + 2) * int'(HCLK_PERIOD / SWEEP_STEP);
+    okay_seen  = 1'b0;
+    error_last = -1.0;
+    okay_first = -1.0;
+    for (int fall = 0; fall < falls; fall++) begin
+      delay = real'(fall) * SWEEP_STEP;
+      label = $sformatf("rst_n %0.2f ns into a STATUS read", delay);
+      if (fall > 0) begin
+        stalled_frame_begin();
+        reg_write(CTRL, 32'h1);
+        stalled_frame_rows();
+      end
+      sweep_access(STATUS, 1'b0, 32'h0, delay, 1'b0);
+      sweep_judge(label, okay_seen);
+      if (!sweep_error && sweep_data !== stalled_status)
+        fail($sformatf("reset sweep: %s: OKAY with 0x%08x, STATUS held 0x%08x", label, sweep_data, stalled_status));
+      if (sweep_error)
+        error_last = delay;
+      else if (!okay_seen)
+        okay_first = delay;
+      okay_seen = okay_seen || !sweep_error;
+      sweep_core_release();
+    end
+    note($sformatf("reset sweep: %0d falls of rst_n in a STATUS read of 0x%08x (%0d wait cycles), ERROR up to %0.2f ns, OKAY from %0.2f ns",
+                   falls, stalled_status, sweep_reference, error_last, okay_first));
+  endtask
+
+  // rst_n across the wait of a CTRL write of START and BILINEAR into the
+  // stalled frame. A write answered with ERROR must have started no frame,
+  // and a frame seen from the write's START must come with an OKAY.
+  task automatic sweep_core_writes();
+    string   label;
+    int      falls;
+    bit      okay_seen;
+    bit      started_seen;
+    real     delay;
+    real     error_last;
+    real     okay_first;
+    real     started_first;
+    bit [31:0] data;
+    stalled_frame_prepare();
+    frame_configure();
+    stalled_frame_begin();
+    sweep_reference_access(CTRL, 1'b1, 32'h3);
+    stalled_frame_rows();
+    if (!rate_request_seen)
+      fail("reset sweep: the reference START read no rate row");
+    core_reset(core_reset_length());
+    hclk_cycles(3);
+    falls         = (sweep_reference + 2) * int'(HCLK_PERIOD / SWEEP_STEP);
+    okay_seen     = 1'b0;
+    started_seen  = 1'b0;
+    error_last    = -1.0;
+    okay_first    = -1.0;
+    started_first = -1.0;
+    for (int fall = 0; fall < falls; fall++) begin
+      delay = real'(fall) * SWEEP_STEP;
+      label = $sformatf("rst_n %0.2f ns into a CTRL write of START", delay);
+      stalled_frame_begin();
+      sweep_access(CTRL, 1'b1, 32'h3, delay, 1'b0);
+      sweep_judge(label, okay_seen);
+      if (sweep_error && rate_request_seen)
+        fail($sformatf("reset sweep: %s: ERROR, but the START was carried out and read a rate row", label));
+      if (started_seen && !rate_request_seen)
+        fail($sformatf("reset sweep: %s: no rate row read, though the START of an earlier fall read one", label));
+      if (sweep_error)
+        error_last = delay;
+      else if (!okay_seen)
+        okay_first = delay;
+      if (rate_request_seen && !started_seen)
+        started_first = delay;
+      okay_seen    = okay_seen || !sweep_error;
+      started_seen = started_seen || rate_request_seen;
+      sweep_core_release();
+      if (fall % 8 == 0) begin
+        reg_read(CTRL, data);
+        if (data !== 32'h0)
+          fail($sformatf("reset sweep: %s: CTRL reads 0x%08x after the reset", label, data));
+      end
+    end
+    // A START carried out at the fall's second clk edge starts the rate
+    // reader only after the core reset, so up to three clk cycles of falls
+    // end with OKAY and no rate row
+    if (okay_first < 0.0 || started_first < 0.0 || started_first - okay_first > 3.0 * clk_period + SWEEP_STEP)
+      fail($sformatf("reset sweep: CTRL write: OKAY from a fall at %0.2f ns, a rate row read from %0.2f ns",
+                     okay_first, started_first));
+    note($sformatf("reset sweep: %0d falls of rst_n in a CTRL write of START (%0d wait cycles), ERROR up to %0.2f ns, OKAY from %0.2f ns, rate row read from %0.2f ns",
+                   falls, sweep_reference, error_last, okay_first, started_first));
+  endtask
+
+  // hresetn in each clk phase of an idle crossing. The last core access is
+  // a STATUS write that clears every sticky bit, and RATE_ERR and CODE_ERR
+  // set after it, so a repeated write shows as a lost bit. The crossing
+  // toggles once an access, so the extra read changes its parity.
+  task automatic sweep_fabric_idle();
+    string     label;
+    real       delay;
+    int        phases;
+    bit [31:0] data;
+    phases = int'(clk_period / SWEEP_STEP);
+    stalled_frame_prepare();
+    for (int phase = 0; phase < phases; phase++)
+      for (int extra = 0; extra < 2; extra++) begin
+        delay = real'(phase) * SWEEP_STEP;
+        label = $sformatf("hresetn %0.2f ns after a clk edge, idle crossing, %s access count",
+                          delay, extra == 1 ? "other" : "one");
+        core_reset(core_reset_length());
+        hclk_cycles(3);
+        frame_configure();
+        rate_port_set(100, 0, 0);
+        stalled_frame_begin();
+        reg_write(CTRL, 32'h3);
+        if (extra == 1)
+          reg_read(TILES_DONE, data);
+        reg_write(STATUS, STATUS_STICKY);
+        rate_port_set(100, 100, 0);
+        stalled_frame_rows();
+        @(posedge clk);
+        #(delay);
+        sweep_fall = $realtime;
+        hresetn    = 1'b0;
+        sweep_fabric_release(label);
+        reg_read(STATUS, data);
+        if (data !== stalled_status)
+          fail($sformatf("reset sweep: %s: STATUS reads 0x%08x, 0x%08x set after the last write", label, data, stalled_status));
+        reg_read(CTRL, data);
+        if (data !== 32'h2)
+          fail($sformatf("reset sweep: %s: CTRL reads 0x%08x, 0x00000002 written", label, data));
+      end
+    note($sformatf("reset sweep: %0d falls of hresetn in an idle crossing, STATUS 0x%08x set after the last write",
+                   2 * phases, stalled_status));
+  endtask
+
+  // Frame of the hresetn write sweep, in which every configuration register
+  // holds a distinct non-zero value
+  localparam int        SWEEP_WIDTH       = 36;
+  localparam int        SWEEP_HEIGHT      = 20;
+  localparam bit [31:0] SWEEP_RATE_BASE   = 32'h1357_9B80;
+  localparam bit [31:0] SWEEP_RATE_PITCH  = 32'h0000_0A80;
+  localparam bit [31:0] SWEEP_DST_BASE    = 32'h2468_ACE0;
+  localparam bit [31:0] SWEEP_DST_PITCH   = 32'h0000_0360;
+  localparam int        SWEEP_FRAME_LIMIT = 2000;
+
+  task automatic sweep_frame_prepare();
+    frame_prepare(SWEEP_WIDTH, SWEEP_HEIGHT, 1'b0);
+    frame_addresses(SWEEP_RATE_BASE, SWEEP_RATE_PITCH, SWEEP_DST_BASE, SWEEP_DST_PITCH);
+    rates_fixed(4'hA);
+    frame_load(0);
+  endtask
+
+  task automatic sweep_frame_begin();
+    u_checker.frame_begin(1'b0);
+    u_edge.frame_samples.delete();
+    u_dispatcher.frame_begin();
+    u_rate.frame_begin();
+    rate_request_seen = 1'b0;
+  endtask
+
+  // The rate slave checks each row's address and length and the block
+  // checker each block's address, against the configured values. DONE before
+  // the last block is what a START that copied cleared configuration gives,
+  // since a frame of width or height 0 ends at once.
+  task automatic sweep_frame_finish(input string label, input bit [31:0] status);
+    bit [31:0] tiles;
+    bit        ended;
+    ended = 1'b1;
+    while (!u_checker.frame_complete() && ended) begin
+      if ((status & STATUS_DONE) != 0) begin
+        fail($sformatf("reset sweep: %s: STATUS 0x%08x with %0d of %0d blocks of the %0dx%0d frame written",
+                       label, status, u_checker.blocks_written, u_checker.blocks_expected, frame_width, frame_height));
+        ended = 1'b0;
+      end else if (u_checker.cycle - u_checker.last_progress > longint'(SWEEP_FRAME_LIMIT)) begin
+        fail($sformatf("reset sweep: %s: no block for %0d clk cycles, %0d of %0d written", label,
+                       SWEEP_FRAME_LIMIT, u_checker.blocks_written, u_checker.blocks_expected));
+        ended = 1'b0;
+      end else begin
+        clk_cycles(16);
+        reg_read(STATUS, status);
+      end
+    end
+
+    // DONE follows the last block by a few cycles
+    for (int poll = 0; poll < 20 && ended && (status & STATUS_DONE) == 0; poll++)
+      reg_read(STATUS, status);
+    if (ended && status !== STATUS_DONE)
+      fail($sformatf("reset sweep: %s: STATUS 0x%08x after the last block, 0x%08x expected", label, status, STATUS_DONE));
+    if (ended) begin
+      reg_read(TILES_DONE, tiles);
+      if (tiles != 32'(tile_count()))
+        fail($sformatf("reset sweep: %s: TILES_DONE reads %0d, the frame has %0d tiles", label, tiles, tile_count()));
+      if (!u_rate.all_rows_read())
+        fail($sformatf("reset sweep: %s: not every rate row was read", label));
+      for (int wait_cycles = 0; wait_cycles < SWEEP_FRAME_LIMIT && !u_dispatcher.idle(); wait_cycles += 4)
+        clk_cycles(4);
+      if (!u_checker.all_tiles_returned())
+        fail($sformatf("reset sweep: %s: not every tile returned its beats", label));
+    end
+    u_checker.frame_end();
+    u_rate.frame_active = 1'b0;
+
+    // A frame left running would refuse the next START
+    if (!ended) begin
+      core_reset(core_reset_length());
+      hclk_cycles(3);
+    end
+  endtask
+
+  // hresetn across the wait of a CTRL write of START over BILINEAR, with the
+  // sweep's frame configured before each write because the fabric reset
+  // clears the configuration. The write is carried out with its data (CTRL 0
+  // and the frame run from the configured values) or not at all (CTRL 0x2,
+  // STATUS 0 and no rate row read).
+  task automatic sweep_fabric_writes();
+    string     label;
+    int        falls;
+    int        carried;
+    real       delay;
+    bit [31:0] control;
+    bit [31:0] status;
+    core_reset(core_reset_length());
+    hclk_cycles(3);
+    sweep_frame_prepare();
+    frame_configure();
+    reg_write(STATUS, STATUS_STICKY);
+    reg_write(CTRL, 32'h2);
+    sweep_frame_begin();
+    sweep_reference_access(CTRL, 1'b1, 32'h1);
+    reg_read(STATUS, status);
+    sweep_frame_finish("reference START", status);
+    falls   = (sweep_reference + 2) * int'(HCLK_PERIOD / SWEEP_STEP);
+    carried = 0;
+    for (int fall = 0; fall < falls; fall++) begin
+      delay = real'(fall) * SWEEP_STEP;
+      label = $sformatf("hresetn %0.2f ns into a CTRL write of START", delay);
+      frame_configure();
+      reg_write(STATUS, STATUS_STICKY);
+      reg_write(CTRL, 32'h2);
+      sweep_frame_begin();
+      sweep_access(CTRL, 1'b1, 32'h1, delay, 1'b1);
+      sweep_fabric_release(label);
+      reg_read(CTRL, control);
+      reg_read(STATUS, status);
+      if (control === 32'h0 && (status === STATUS_BUSY || status === STATUS_DONE)) begin
+        carried++;
+        sweep_frame_finish(label, status);
+      end else if (control === 32'h2 && status === 32'h0) begin
+        if (rate_request_seen)
+          fail($sformatf("reset sweep: %s: CTRL keeps 0x%08x, but a rate row was read", label, control));
+        u_checker.frame_end();
+        u_rate.frame_active = 1'b0;
+      end else begin
+        fail($sformatf("reset sweep: %s: CTRL 0x%08x and STATUS 0x%08x, neither the write of 0x1 nor none",
+                       label, control, status));
+        u_checker.frame_end();
+        u_rate.frame_active = 1'b0;
+        core_reset(core_reset_length());
+        hclk_cycles(3);
+      end
+    end
+    note($sformatf("reset sweep: %0d falls of hresetn in a CTRL write (%0d wait cycles), %0d carried out, each a %0dx%0d frame at the configured addresses",
+                   falls, sweep_reference, carried, frame_width, frame_height));
+  endtask
+
+  // Both resets at once across one hclk cycle of a waiting STATUS read, each
+  // held for its minimum length. hresetn is released first, with a
+  // configuration access in the first cycle after it, then rst_n, with
+  // STATUS read back to back from the first cycle after it.
+  task automatic sweep_both();
+    string     label;
+    int        falls;
+    real       delay;
+    realtime   left;
+    bit [31:0] data;
+    falls = int'(HCLK_PERIOD / SWEEP_STEP);
+    sweep_reference_access(STATUS, 1'b0, 32'h0);
+    for (int fall = 0; fall < falls; fall++) begin
+      delay = HCLK_PERIOD + real'(fall) * SWEEP_STEP;
+      label = $sformatf("both resets %0.2f ns into a STATUS read", delay);
+      reg_write(CTRL, 32'h2);
+      fork
+        sweep_access(STATUS, 1'b0, 32'h0, delay, 1'b0);
+        begin
+          wait (rst_n === 1'b0);
+          hresetn = 1'b0;
+        end
+      join
+      sweep_fabric_release(label);
+
+      // A wait on $realtime here does not compile in the sign-off bench
+      // build (Verilator with split functions), so the rest of the core
+      // reset is a computed delay
+      left = sweep_fall + core_reset_length() - $realtime;
+      if (left > 0.0)
+        #(left);
+      core_release_check(label);
+      reg_expect(CTRL, 32'h0, label);
+      reg_write(CTRL, 32'h2);
+      reg_expect(CTRL, 32'h2, label);
+    end
+    note($sformatf("reset sweep: %0d falls of both resets in a STATUS read", falls));
+  endtask
+
+  task automatic test_reset_sweep();
+    quiet_ports();
+    sweep_core_reads();
+    sweep_core_writes();
+    sweep_fabric_idle();
+    quiet_ports();
+    sweep_fabric_writes();
+    quiet_ports();
+    sweep_both();
+    quiet_ports();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -2194,6 +2691,7 @@
       "tall":        test_tall();
       "rate_1x4":    test_rate_1x4();
       "resets":      test_resets();
+      "reset_sweep": test_reset_sweep();
       "registers":   test_registers();
       "errors":      test_errors();
       "round_trip":  test_round_trip();
