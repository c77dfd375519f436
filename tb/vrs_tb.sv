// ============================================================================
// vrs_tb.sv    self-checking top-level testbench of vrs_top
// ============================================================================

`timescale 1ns / 1ps

module vrs_tb;

  import vrs_bench_pkg::*;
  import vrs_model_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [11:0] CTRL       = 12'h000;
  localparam bit [11:0] STATUS     = 12'h004;
  localparam bit [11:0] IMG_SIZE   = 12'h008;
  localparam bit [11:0] RATE_BASE  = 12'h00C;
  localparam bit [11:0] RATE_PITCH = 12'h010;
  localparam bit [11:0] DST_BASE   = 12'h014;
  localparam bit [11:0] DST_PITCH  = 12'h018;
  localparam bit [11:0] TILES_DONE = 12'h01C;
  localparam bit [11:0] ID         = 12'h020;

  localparam bit [31:0] STATUS_BUSY     = 32'h01;
  localparam bit [31:0] STATUS_DONE     = 32'h02;
  localparam bit [31:0] STATUS_RATE_ERR = 32'h04;
  localparam bit [31:0] STATUS_CODE_ERR = 32'h08;
  localparam bit [31:0] STATUS_STRAY    = 32'h10;
  localparam bit [31:0] STATUS_STICKY   = 32'h1E;

  localparam real       HCLK_PERIOD     = 2.5;
  localparam int        STALL_LIMIT     = 20000;

  // Minimum reset lengths and the step of the reset sweeps
  localparam int        RST_N_MIN_CLK    = 18;
  localparam int        RST_N_MIN_HCLK   = 6;
  localparam int        HRESETN_MIN_CLK  = 16;
  localparam int        HRESETN_MIN_HCLK = 6;
  localparam real       SWEEP_STEP       = 0.05;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  clk_period;
  real  hclk_period;
  real  hclk_phase;

  // --------------------------------------------------------------------------
  // Port signals
  // --------------------------------------------------------------------------

  logic                       scan_en;
  logic                       test_mode;
  logic [159:0]               scan_in;
  logic [159:0]               scan_out;

  logic                       ret_valid;
  logic                       ret_ready;
  logic [31:0]                ret_tag;
  logic [255:0]               ret_data;

  logic                       launch_valid;
  logic                       launch_ready;
  logic [63:0]                launch_desc;

  logic                       rimg_arvalid;
  logic                       rimg_arready;
  logic [31:0]                rimg_araddr;
  logic [7:0]                 rimg_arlen;
  logic [2:0]                 rimg_arsize;
  logic [1:0]                 rimg_arburst;
  logic                       rimg_rvalid;
  logic                       rimg_rready;
  logic [127:0]               rimg_rdata;
  logic [1:0]                 rimg_rresp;
  logic                       rimg_rlast;

  logic                       ahb_hsel;
  logic [11:0]                ahb_haddr;
  logic [1:0]                 ahb_htrans;
  logic                       ahb_hwrite;
  logic [2:0]                 ahb_hsize;
  logic [31:0]                ahb_hwdata;
  logic                       ahb_hready;
  logic                       ahb_hreadyout;
  logic [31:0]                ahb_hrdata;
  logic                       ahb_hresp;

  logic [3:0]                 wb_valid;
  logic [3:0]                 wb_ready;
  logic [3:0][31:0]           wb_addr;
  logic [3:0][255:0]          wb_data;
  logic [3:0][31:0]           wb_strb;

  // Outputs of the bus models, which the start-up test replaces with noise
  logic                       model_ret_valid;
  logic [31:0]                model_ret_tag;
  logic [255:0]               model_ret_data;
  logic                       model_launch_ready;
  logic                       model_rimg_arready;
  logic                       model_rimg_rvalid;
  logic [127:0]               model_rimg_rdata;
  logic [1:0]                 model_rimg_rresp;
  logic                       model_rimg_rlast;
  logic                       model_hsel;
  logic [11:0]                model_haddr;
  logic [1:0]                 model_htrans;
  logic                       model_hwrite;
  logic [2:0]                 model_hsize;
  logic [31:0]                model_hwdata;
  logic                       model_hready;
  logic [3:0]                 model_wb_ready;

  logic                       noise;
  logic [511:0]               noise_clk;
  logic [63:0]                noise_hclk;

  assign ret_valid    = noise ? noise_clk[0]       : model_ret_valid;
  assign ret_tag      = noise ? noise_clk[40:9]    : model_ret_tag;
  assign ret_data     = noise ? noise_clk[511:256] : model_ret_data;
  assign launch_ready = noise ? noise_clk[1]       : model_launch_ready;
  assign rimg_arready = noise ? noise_clk[2]       : model_rimg_arready;
  assign rimg_rvalid  = noise ? noise_clk[3]       : model_rimg_rvalid;
  assign rimg_rdata   = noise ? noise_clk[255:128] : model_rimg_rdata;
  assign rimg_rresp   = noise ? noise_clk[5:4]     : model_rimg_rresp;
  assign rimg_rlast   = noise ? noise_clk[6]       : model_rimg_rlast;
  assign wb_ready     = noise ? noise_clk[44:41]   : model_wb_ready;
  assign ahb_hsel     = noise ? noise_hclk[0]      : model_hsel;
  assign ahb_haddr    = noise ? noise_hclk[12:1]   : model_haddr;
  assign ahb_htrans   = noise ? noise_hclk[14:13]  : model_htrans;
  assign ahb_hwrite   = noise ? noise_hclk[15]     : model_hwrite;
  assign ahb_hsize    = noise ? noise_hclk[18:16]  : model_hsize;
  assign ahb_hwdata   = noise ? noise_hclk[50:19]  : model_hwdata;
  assign ahb_hready   = noise ? noise_hclk[51]     : model_hready;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  vrs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_tag       (ret_tag),
    .ret_data      (ret_data),
    .launch_valid  (launch_valid),
    .launch_ready  (launch_ready),
    .launch_desc   (launch_desc),
    .rimg_arvalid  (rimg_arvalid),
    .rimg_arready  (rimg_arready),
    .rimg_araddr   (rimg_araddr),
    .rimg_arlen    (rimg_arlen),
    .rimg_arsize   (rimg_arsize),
    .rimg_arburst  (rimg_arburst),
    .rimg_rvalid   (rimg_rvalid),
    .rimg_rready   (rimg_rready),
    .rimg_rdata    (rimg_rdata),
    .rimg_rresp    (rimg_rresp),
    .rimg_rlast    (rimg_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .wb0_valid     (wb_valid[0]),
    .wb0_ready     (wb_ready[0]),
    .wb0_addr      (wb_addr[0]),
    .wb0_data      (wb_data[0]),
    .wb0_strb      (wb_strb[0]),
    .wb1_valid     (wb_valid[1]),
    .wb1_ready     (wb_ready[1]),
    .wb1_addr      (wb_addr[1]),
    .wb1_data      (wb_data[1]),
    .wb1_strb      (wb_strb[1]),
    .wb2_valid     (wb_valid[2]),
    .wb2_ready     (wb_ready[2]),
    .wb2_addr      (wb_addr[2]),
    .wb2_data      (wb_data[2]),
    .wb2_strb      (wb_strb[2]),
    .wb3_valid     (wb_valid[3]),
    .wb3_ready     (wb_ready[3]),
    .wb3_addr      (wb_addr[3]),
    .wb3_data      (wb_data[3]),
    .wb3_strb      (wb_strb[3])
  );

  // --------------------------------------------------------------------------
  // Bus models
  // --------------------------------------------------------------------------

  // The models stay in reset while noise drives the ports, and follow the
  // core, which test_mode keeps out of reset
  logic model_rst_n;
  logic model_hresetn;

  assign model_rst_n   = (rst_n || test_mode) && !noise;
  assign model_hresetn = hresetn && !noise;

  vrs_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (model_hresetn),
    .hsel      (model_hsel),
    .haddr     (model_haddr),
    .htrans    (model_htrans),
    .hwrite    (model_hwrite),
    .hsize     (model_hsize),
    .hwdata    (model_hwdata),
    .hready    (model_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  vrs_axi_rate_slave u_rate (
    .clk     (clk),
    .rst_n   (model_rst_n),
    .arvalid (rimg_arvalid),
    .arready (model_rimg_arready),
    .araddr  (rimg_araddr),
    .arlen   (rimg_arlen),
    .arsize  (rimg_arsize),
    .arburst (rimg_arburst),
    .rvalid  (model_rimg_rvalid),
    .rready  (rimg_rready),
    .rdata   (model_rimg_rdata),
    .rresp   (model_rimg_rresp),
    .rlast   (model_rimg_rlast)
  );

  vrs_dispatcher u_dispatcher (
    .clk          (clk),
    .rst_n        (model_rst_n),
    .launch_valid (launch_valid),
    .launch_ready (model_launch_ready),
    .launch_desc  (launch_desc),
    .ret_valid    (model_ret_valid),
    .ret_ready    (ret_ready),
    .ret_tag      (model_ret_tag),
    .ret_data     (model_ret_data)
  );

  vrs_wb_sink #(.PORT(0)) u_sink0 (
    .clk   (clk),
    .rst_n (model_rst_n),
    .valid (wb_valid[0]),
    .ready (model_wb_ready[0]),
    .addr  (wb_addr[0]),
    .data  (wb_data[0]),
    .strb  (wb_strb[0])
  );

  vrs_wb_sink #(.PORT(1)) u_sink1 (
    .clk   (clk),
    .rst_n (model_rst_n),
    .valid (wb_valid[1]),
    .ready (model_wb_ready[1]),
    .addr  (wb_addr[1]),
    .data  (wb_data[1]),
    .strb  (wb_strb[1])
  );

  vrs_wb_sink #(.PORT(2)) u_sink2 (
    .clk   (clk),
    .rst_n (model_rst_n),
    .valid (wb_valid[2]),
    .ready (model_wb_ready[2]),
    .addr  (wb_addr[2]),
    .data  (wb_data[2]),
    .strb  (wb_strb[2])
  );

  vrs_wb_sink #(.PORT(3)) u_sink3 (
    .clk   (clk),
    .rst_n (model_rst_n),
    .valid (wb_valid[3]),
    .ready (model_wb_ready[3]),
    .addr  (wb_addr[3]),
    .data  (wb_data[3]),
    .strb  (wb_strb[3])
  );

  vrs_block_checker u_checker (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch_valid (launch_valid),
    .launch_ready (launch_ready),
    .launch_desc  (launch_desc),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_tag      (ret_tag),
    .rimg_arvalid (rimg_arvalid),
    .rimg_rready  (rimg_rready),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data),
    .wb_strb      (wb_strb)
  );

  vrs_edge_monitor u_edge (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .launch_valid (launch_valid),
    .launch_ready (launch_ready),
    .launch_desc  (launch_desc),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .wb_ready     (wb_ready)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string       test_name;
  int unsigned seed;
  int unsigned random_state;
  longint      watchdog_ns;

  initial begin
    clk_period  = 1.0;
    hclk_period = HCLK_PERIOD;
    void'($value$plusargs("period_ns=%f", clk_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print_limit=%d", print_limit));
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    random_state = random_seed(seed, 1);
    hclk_phase   = real'(random_range(random_state, 0, 2499)) / 1000.0;
    watchdog_ns  = 400000;
    if (test_name == "round_trip")
      watchdog_ns = 2000000;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    #(0.001);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.001);
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Noise on the inputs
  // --------------------------------------------------------------------------

  int unsigned noise_clk_state;
  int unsigned noise_hclk_state;

  initial begin
    noise            = 1'b0;
    noise_clk        = '0;
    noise_hclk       = '0;
    noise_clk_state  = random_seed(1, 2);
    noise_hclk_state = random_seed(1, 3);
  end

  always @(posedge clk)
    if (noise)
      for (int word = 0; word < 16; word++)
        noise_clk[32 * word +: 32] <= random_next(noise_clk_state);

  always @(posedge hclk)
    if (noise)
      for (int word = 0; word < 2; word++)
        noise_hclk[32 * word +: 32] <= random_next(noise_hclk_state);

  // --------------------------------------------------------------------------
  // Run end
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("FIGURE cycles %0d", u_checker.cycle);
    note($sformatf("ret_ready high judged against the S1 limit of the ready check in %0d cycles", u_checker.rows_checked));
    u_edge.report();
    report_budget_cases();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $error("%0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    #0.002;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    u_checker.report_state();
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic ahb_access(input  bit [11:0] address,
                            input  bit        write,
                            input  bit [31:0] write_data,
                            input  int        other_waits,
                            output bit [31:0] read_data,
                            output bit        error);
    u_ahb.request_address     = address;
    u_ahb.request_write       = write;
    u_ahb.request_data        = write_data;
    u_ahb.request_other_waits = other_waits;
    u_ahb.request_after_error = 1'b0;
    u_ahb.request             = 1'b1;
    wait (u_ahb.request === 1'b0);
    read_data = u_ahb.reply_data;
    error     = u_ahb.reply_error;
  endtask

  // An access whose address phase falls in the second cycle of an ERROR
  // response to a read at bad_address
  task automatic ahb_access_after_error(input  bit [11:0] bad_address,
                                        input  bit [11:0] address,
                                        input  bit        write,
                                        input  bit [31:0] write_data,
                                        output bit [31:0] read_data,
                                        output bit        error);
    u_ahb.request_address     = address;
    u_ahb.request_write       = write;
    u_ahb.request_data        = write_data;
    u_ahb.request_bad_address = bad_address;
    u_ahb.request_after_error = 1'b1;
    u_ahb.request             = 1'b1;
    wait (u_ahb.request === 1'b0);
    u_ahb.request_after_error = 1'b0;
    read_data = u_ahb.reply_data;
    error     = u_ahb.reply_error;
  endtask

  task automatic reg_write(input bit [11:0] offset, input bit [31:0] data);
    bit        error;
    bit [31:0] unused;
    ahb_access(offset, 1'b1, data, -1, unused, error);
    if (error)
      fail($sformatf("register write 0x%08x to 0x%03x got ERROR", data, offset));
  endtask

  task automatic reg_read(input bit [11:0] offset, output bit [31:0] data);
    bit error;
    ahb_access(offset, 1'b0, 32'h0, -1, data, error);
    if (error)
      fail($sformatf("register read of 0x%03x got ERROR", offset));
  endtask

  task automatic reg_expect(input bit [11:0] offset, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(offset, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, offset, data, expected));
  endtask

  // Access time of the last core register access: data-phase cycles
  int core_cycles_min;
  int core_cycles_max;

  initial begin
    core_cycles_min = 1000;
    core_cycles_max = 0;
  end

  task automatic check_access_time(input bit [11:0] offset);
    int cycles;
    cycles = u_ahb.last_waits + 1;
    if (offset >= IMG_SIZE && offset <= DST_PITCH || offset == ID) begin
      if (cycles != 1)
        fail($sformatf("configuration register 0x%03x answered in %0d cycles, expected no wait state", offset, cycles));
    end else if (offset <= STATUS || offset == TILES_DONE) begin
      if (cycles < core_cycles_min)
        core_cycles_min = cycles;
      if (cycles > core_cycles_max)
        core_cycles_max = cycles;
      // 5 to 8 hclk cycles, read with or without the address phase
      if (clk_period <= 1.0 && (cycles < 4 || cycles > 8))
        fail($sformatf("core register 0x%03x answered in %0d data-phase cycles, expected 4 to 8", offset, cycles));
    end
  endtask

  task automatic timed_read(input bit [11:0] offset, output bit [31:0] data);
    reg_read(offset, data);
    if (!u_ahb.last_error)
      check_access_time(offset);
  endtask

  task automatic timed_write(input bit [11:0] offset, input bit [31:0] data);
    reg_write(offset, data);
    if (!u_ahb.last_error)
      check_access_time(offset);
  endtask

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count)
      @(posedge hclk);
  endtask

  // Minimum reset lengths
  function automatic real core_reset_length();
    real length;
    length = real'(RST_N_MIN_CLK) * clk_period;
    if (length < real'(RST_N_MIN_HCLK) * HCLK_PERIOD)
      length = real'(RST_N_MIN_HCLK) * HCLK_PERIOD;
    return length + 0.01;
  endfunction

  function automatic real fabric_reset_length();
    real length;
    length = real'(HRESETN_MIN_CLK) * clk_period;
    if (length < real'(HRESETN_MIN_HCLK) * HCLK_PERIOD)
      length = real'(HRESETN_MIN_HCLK) * HCLK_PERIOD;
    return length + 0.01;
  endfunction

  function automatic real reset_length();
    real length;
    length = core_reset_length();
    if (length < fabric_reset_length())
      length = fabric_reset_length();
    return length;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Frame state of the bench is dropped with the core
  task automatic core_reset_assert();
    rst_n = 1'b0;
    u_checker.frame_abandon();
    u_rate.frame_active = 1'b0;
  endtask

  task automatic core_reset(input real length);
    core_reset_assert();
    #(length);
    rst_n = 1'b1;
  endtask

  // hresetn is released just after a rising edge of hclk
  task automatic fabric_reset(input real length);
    hresetn = 1'b0;
    #(length);
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
  endtask

  task automatic both_resets(input real length);
    fork
      core_reset(length);
      fabric_reset(length);
    join
  endtask

  // Both resets from time zero, then the register port answers core accesses
  task automatic power_on();
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    u_checker.enabled = 1'b1;
    u_edge.enabled    = 1'b1;
    #(reset_length());
    fork
      begin
        @(posedge hclk);
        #(0.1);
        hresetn = 1'b1;
      end
      begin
        #(real'(random_range(random_state, 0, 1000)) / 1000.0);
        rst_n = 1'b1;
      end
    join
    hclk_cycles(4);
  endtask

  // The register port answers OKAY with no wait from the fall of hresetn,
  // as AHB-Lite asks of a slave in reset. Edges are counted from just after
  // the fall, because an edge at the fall's own instant may still sample
  // the port waiting.
  int fabric_reset_edges;

  function automatic void expect_fabric_port_idle(string when);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hreadyout %b and ahb_hresp %b %s, 1 and 0 expected", ahb_hreadyout, ahb_hresp, when));
  endfunction

  always @(negedge hresetn) begin
    #(0.001);
    fabric_reset_edges = 0;
    if (u_checker.enabled && hresetn === 1'b0)
      expect_fabric_port_idle("1 ps after hresetn fell");
    while (hresetn === 1'b0) begin
      @(posedge hclk or posedge hresetn);
      fabric_reset_edges++;
      if (u_checker.enabled && hresetn === 1'b0)
        expect_fabric_port_idle($sformatf("at hclk edge %0d after hresetn fell", fabric_reset_edges));
    end
  end

  // --------------------------------------------------------------------------
  // Sinks and dispatcher settings
  // --------------------------------------------------------------------------

  task automatic sinks_set(input int ready_percent, input int stall_percent);
    u_sink0.ready_percent = ready_percent;
    u_sink1.ready_percent = ready_percent;
    u_sink2.ready_percent = ready_percent;
    u_sink3.ready_percent = ready_percent;
    u_sink0.stall_percent = stall_percent;
    u_sink1.stall_percent = stall_percent;
    u_sink2.stall_percent = stall_percent;
    u_sink3.stall_percent = stall_percent;
  endtask

  function automatic bit sinks_always_ready();
    return u_sink0.always_ready() && u_sink1.always_ready() &&
           u_sink2.always_ready() && u_sink3.always_ready();
  endfunction

  task automatic dispatcher_set(input int mode, input int launch_ready_percent, input int gap_percent);
    u_dispatcher.return_mode          = mode;
    u_dispatcher.launch_ready_percent = launch_ready_percent;
    u_dispatcher.gap_percent          = gap_percent;
    u_dispatcher.bursty               = 1'b0;
    u_dispatcher.beat_spacing         = 0;
    u_dispatcher.split_halves         = 1'b0;
    u_dispatcher.stray_percent        = 0;
    u_dispatcher.liveness_check       = 1'b0;
  endtask

  task automatic rate_port_set(input int arready_percent, input int rvalid_percent, input int delay_max);
    u_rate.arready_percent = arready_percent;
    u_rate.rvalid_percent  = rvalid_percent;
    u_rate.delay_max       = delay_max;
  endtask

  task automatic quiet_ports();
    sinks_set(100, 0);
    dispatcher_set(RETURN_IN_ORDER, 100, 0);
    rate_port_set(100, 100, 4);
  endtask

  // --------------------------------------------------------------------------
  // Frame contents
  // --------------------------------------------------------------------------

  bit [3:0] legal_codes[9] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h5, 4'h6, 4'h8, 4'h9, 4'hA};
  int       sample_style;

  function automatic bit [3:0] random_legal_code();
    return legal_codes[random_range(random_state, 0, 8)];
  endfunction

  function automatic bit [3:0] random_illegal_code();
    bit [3:0] code;
    do
      code = 4'(random_next(random_state));
    while (!code_illegal(code));
    return code;
  endfunction

  // Addresses at 128-byte steps keep every rate row inside one 4 KB page
  task automatic frame_prepare(input int width, input int height, input bit bilinear);
    bit [31:0] rate_base;
    bit [31:0] rate_pitch;
    bit [31:0] dst_base;
    bit [31:0] dst_pitch;
    frame_setup(width, height, bilinear);
    rate_pitch = 32'(128 * (1 + random_range(random_state, 0, 2)));
    rate_base  = 32'h1000_0000 + 32'(random_range(random_state, 0, 4095)) * 128;
    dst_pitch  = 32'(32 * (blocks_x + random_range(random_state, 0, 3)));
    if (dst_pitch == 0)
      dst_pitch = 32;
    dst_base   = 32'h4000_0000 + 32'(random_range(random_state, 0, 65535)) * 32;
    frame_addresses(rate_base, rate_pitch, dst_base, dst_pitch);
    for (int tile = 0; tile < tile_count(); tile++)
      set_code(tile, 4'h0);
  endtask

  function automatic void rates_fixed(bit [3:0] code);
    for (int tile = 0; tile < tile_count(); tile++)
      set_code(tile, code);
  endfunction

  function automatic void rates_random();
    for (int tile = 0; tile < tile_count(); tile++)
      set_code(tile, random_legal_code());
  endfunction

  function automatic void rates_from(bit [3:0] first, bit [3:0] second);
    for (int tile = 0; tile < tile_count(); tile++)
      set_code(tile, random_chance(random_state, 50) ? first : second);
  endfunction

  function automatic void rates_illegal(int percent);
    for (int tile = 0; tile < tile_count(); tile++)
      if (random_chance(random_state, percent))
        set_code(tile, random_illegal_code());
  endfunction

  function automatic bit [31:0] random_sample();
    bit [31:0] sample;
    bit [7:0]  extremes[6] = '{8'h00, 8'h01, 8'h7F, 8'h80, 8'hFE, 8'hFF};
    sample = random_next(random_state);
    if (sample_style == 1)
      for (int channel = 0; channel < 4; channel++)
        sample[8 * channel +: 8] = extremes[random_range(random_state, 0, 5)];
    return sample;
  endfunction

  // Rate image into the slave's memory, substituted rates and samples into
  // the model. Nibbles past the last tile column hold legal codes, and so do
  // the tiles of a beat with an error response, whose data is not used.
  task automatic run_frame_load(input int error_percent);
    bit [31:0] address;
    bit [7:0]  value;
    int        column;
    bit [3:0]  code;
    u_rate.clear_memory();
    for (int row = 0; row < tiles_y; row++)
      for (int beat = 0; beat < rate_beats_per_row(); beat++) begin
        address = rate_row_address(row) + 32'(16 * beat);
        if (random_chance(random_state, error_percent) || (error_percent > 0 && row == 0 && beat == 0)) begin
          set_rate_error(row, beat);
          u_rate.set_error(address, random_chance(random_state, 50) ? 2'd2 : 2'd3);
          for (column = 32 * beat; column < 32 * beat + 32 && column < tiles_x; column++)
            if (code_illegal(tile_code[tile_index(column, row)]))
              set_code(tile_index(column, row), random_legal_code());
        end
        for (int index = 0; index < 16; index++) begin
          value = '0;
          for (int half = 0; half < 2; half++) begin
            column = 32 * beat + 2 * index + half;
            code   = column < tiles_x ? tile_code[tile_index(column, row)] : random_legal_code();
            value[4 * half +: 4] = code;
          end
          u_rate.write_byte(address + 32'(index), value);
        end
      end
    finish_rates();
    for (int tile = 0; tile < tile_count(); tile++)
      for (int index = 0; index < MAX_SAMPLES; index++)
        set_sample(tile, index, random_sample());
  endtask

  task automatic run_frame_configure();
    reg_write(IMG_SIZE, {3'b000, 13'(frame_height), 3'b000, 13'(frame_width)});
    reg_write(RATE_BASE, frame_rate_base);
    reg_write(RATE_PITCH, frame_rate_pitch);
    reg_write(DST_BASE, frame_dst_base);
    reg_write(DST_PITCH, frame_dst_pitch);
  endtask

  // Sticky bits left set on purpose from the frame before
  bit [31:0] sticky_carry;
  bit [31:0] sticky_keep;

  initial begin
    sticky_carry = '0;
    sticky_keep  = '0;
  end

  // Arms the checkers, then writes START
  task automatic run_frame_start();
    if (sticky_carry == 0) begin
      reg_write(STATUS, STATUS_STICKY);
      reg_expect(STATUS, 32'h0, "STATUS before START");
    end
    u_checker.frame_begin(sinks_always_ready());
    u_edge.frame_samples.delete();
    u_dispatcher.frame_begin();
    u_rate.frame_begin();
    u_dispatcher.clear_statistics();
    timed_write(CTRL, {30'b0, frame_bilinear, 1'b1});
  endtask

  // Waits for the last block, DONE and the last beat, then checks STATUS
  // and TILES_DONE and clears the sticky bits
  function automatic string latency_note(bit checked);
    string text;
    text = checked ? " (checked)" : " (not checked)";
    return text;
  endfunction

  task automatic run_frame_finish(input string label);
    bit [31:0] status;
    bit [31:0] expected;
    bit        done_seen;
    longint    start_cycle;
    start_cycle = u_checker.cycle;

    while (!u_checker.frame_complete()) begin
      clk_cycles(48);
      if (u_checker.cycle - u_checker.last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("%s: no progress for %0d clk cycles", label, STALL_LIMIT));
        u_checker.report_state();
        u_checker.frame_end();
        return;
      end
      reg_read(STATUS, status);
      if ((status & STATUS_DONE) != 0 && !u_checker.frame_complete())
        fail($sformatf("%s: DONE reads 1 with %0d of %0d blocks written", label,
                       u_checker.blocks_written, u_checker.blocks_expected));
      if ((status & STATUS_BUSY) != 0 && (status & STATUS_DONE) != 0)
        fail($sformatf("%s: BUSY and DONE read 1 together", label));
    end

    done_seen = 1'b0;
    for (int poll = 0; poll < 40 && !done_seen; poll++) begin
      timed_read(STATUS, status);
      done_seen = (status & STATUS_DONE) != 0;
      if (done_seen && (status & STATUS_BUSY) != 0)
        fail($sformatf("%s: BUSY reads 1 with DONE", label));
    end
    if (!done_seen)
      fail($sformatf("%s: DONE not set after the last block (STATUS 0x%08x)", label, status));

    while (!u_dispatcher.idle()) begin
      clk_cycles(16);
      if (u_checker.cycle - u_checker.last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("%s: beats of %0d tiles not taken after DONE", label, u_dispatcher.launch_queue.size()));
        break;
      end
    end
    clk_cycles(32);

    expected = STATUS_DONE | sticky_carry;
    if (expect_rate_error())
      expected |= STATUS_RATE_ERR;
    if (expect_code_error())
      expected |= STATUS_CODE_ERR;
    if (u_dispatcher.strays_sent > 0)
      expected |= STATUS_STRAY;
    reg_expect(STATUS, expected, $sformatf("%s: STATUS at the end", label));
    timed_read(TILES_DONE, status);
    if (status != 32'(tile_count()))
      fail($sformatf("%s: TILES_DONE reads %0d, expected %0d", label, status, tile_count()));
    if (!u_rate.all_rows_read())
      fail($sformatf("%s: not every rate row was read", label));
    if (u_checker.strays_seen != u_dispatcher.strays_sent)
      fail($sformatf("%s: bench sent %0d stray beats, monitor saw %0d", label,
                     u_dispatcher.strays_sent, u_checker.strays_seen));
    if (!u_checker.all_tiles_returned())
      fail($sformatf("%s: not every tile returned its beats", label));

    timed_write(STATUS, expected & ~sticky_keep);
    reg_expect(STATUS, expected & sticky_keep, $sformatf("%s: STATUS after clearing", label));

    note($sformatf("%s: %0dx%0d %s, %0d tiles, %0d blocks, %0d beats, %0d clk cycles, latency max %0d%s, in flight max %0d",
                   label, frame_width, frame_height, mode_name(frame_bilinear),
                   tile_count(), u_checker.blocks_written, u_checker.beats_accepted,
                   u_checker.cycle - start_cycle, u_checker.latency_max,
                   latency_note(u_checker.latency_check), u_checker.max_receiving));
    note($sformatf("%s: ret_valid high with ret_ready low in %0d cycles, %0d blocks judged without back-pressure, largest %0d cycles",
                   label, u_checker.ready_waits, u_checker.judged_blocks, u_checker.judged_latency_max));
    collect_budget_cases(label);
    u_checker.frame_end();
    u_rate.frame_active = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Frame steps
  // --------------------------------------------------------------------------

  // The steps run in one process, called through these small tasks, so that
  // a simulator that inlines tasks keeps a single copy of each
  localparam int STEP_NONE      = 0;
  localparam int STEP_LOAD      = 1;
  localparam int STEP_CONFIGURE = 2;
  localparam int STEP_START     = 3;
  localparam int STEP_FINISH    = 4;

  int    step;
  string step_label;
  int    step_error_percent;

  initial begin
    step = STEP_NONE;
    forever begin
      wait (step != STEP_NONE);
      case (step)
        STEP_LOAD:      run_frame_load(step_error_percent);
        STEP_CONFIGURE: run_frame_configure();
        STEP_START:     run_frame_start();
        STEP_FINISH:    run_frame_finish(step_label);
        default:        ;
      endcase
      step = STEP_NONE;
    end
  end

  task automatic frame_step(input int code, input string label, input int error_percent);
    step_label         = label;
    step_error_percent = error_percent;
    step               = code;
    wait (step == STEP_NONE);
  endtask

  task automatic frame_load(input int error_percent);
    frame_step(STEP_LOAD, "", error_percent);
  endtask

  task automatic frame_configure();
    frame_step(STEP_CONFIGURE, "", 0);
  endtask

  task automatic frame_start();
    frame_step(STEP_START, "", 0);
  endtask

  task automatic frame_finish(input string label);
    frame_step(STEP_FINISH, label, 0);
  endtask

  task automatic frame_run(input string label, input int error_percent);
    frame_load(error_percent);
    frame_configure();
    frame_start();
    frame_finish(label);
  endtask

  // Prepared frame of one rate code
  task automatic simple_frame(input string label, input int width, input int height,
                              input bit bilinear, input bit [3:0] code);
    frame_prepare(width, height, bilinear);
    rates_fixed(code);
    frame_run(label, 0);
  endtask

  // Prepared frame of one rate code at a given render target address
  task automatic placed_frame(input string label, input bit [31:0] dst_base, input bit [3:0] code);
    frame_prepare(64, 32, 1'b1);
    frame_addresses(frame_rate_base, frame_rate_pitch, dst_base, frame_dst_pitch);
    rates_fixed(code);
    frame_run(label, 0);
  endtask

  task automatic random_frame(input string label, input int width, input int height, input bit bilinear);
    frame_prepare(width, height, bilinear);
    rates_random();
    frame_run(label, 0);
  endtask

  // --------------------------------------------------------------------------
  // Budget cases
  // --------------------------------------------------------------------------

  // Two paths that the latency budgets leave no spare cycle: a slice 3
  // right sample whose left beat was accepted right behind a beat that
  // released six or more blocks in every slice, and the blocks of a
  // last-row 4x4 beat accepted right behind its tile's first beat
  int    six_block_latency  = -1;
  int    six_block_samples  = 0;
  string six_block_worst    = "";
  int    first_beat_latency = -1;
  int    first_beat_blocks  = 0;
  string first_beat_worst   = "";

  function automatic int fewest_released(int key);
    int fewest;
    fewest = u_checker.blocks_released(key, 0);
    for (int port = 1; port < 4; port++)
      if (u_checker.blocks_released(key, port) < fewest)
        fewest = u_checker.blocks_released(key, port);
    return fewest;
  endfunction

  function automatic void collect_budget_cases(string label);
    int key;
    int previous;
    if (u_checker.behind_first_blocks > 0) begin
      first_beat_blocks += u_checker.behind_first_blocks;
      if (u_checker.behind_first_latency > first_beat_latency) begin
        first_beat_latency = u_checker.behind_first_latency;
        first_beat_worst   = {label, ", ", u_checker.behind_first_worst};
      end
    end
    foreach (u_edge.frame_samples[index]) begin
      if (u_edge.frame_samples[index].stalled)
        continue;
      if (u_edge.frame_samples[index].tile_x >= tiles_x || u_edge.frame_samples[index].tile_y >= tiles_y)
        continue;
      key    = tile_index(u_edge.frame_samples[index].tile_x, u_edge.frame_samples[index].tile_y) * MAX_BEATS +
               u_edge.frame_samples[index].beat;
      previous = u_checker.beat_before(key);
      if (previous < 0 || fewest_released(previous) < 6)
        continue;
      six_block_samples++;
      if (u_edge.frame_samples[index].latency > six_block_latency) begin
        six_block_latency = u_edge.frame_samples[index].latency;
        six_block_worst   = $sformatf("%s, %s, %0d cycles behind beat %0d of tile (%0d, %0d), which released %0d blocks in every slice",
                                      label, u_edge.frame_samples[index].path,
                                      u_checker.beat_cycle[key] - u_checker.beat_cycle[previous], previous % MAX_BEATS,
                                      tile_column(previous / MAX_BEATS), tile_row(previous / MAX_BEATS),
                                      fewest_released(previous));
      end
    end
    u_edge.frame_samples.delete();
  endfunction

  function automatic void report_budget_cases();
    if (first_beat_blocks > 0) begin
      note($sformatf("last-row 4x4 beats right behind their tile's first beat: %0d blocks, largest %0d cycles, at %s",
                     first_beat_blocks, first_beat_latency, first_beat_worst));
      $display("FIGURE write_cycles_behind_first_beat %0d", first_beat_latency);
    end else begin
      note("last-row 4x4 beats right behind their tile's first beat: none in this run");
    end
    if (six_block_samples > 0) begin
      note($sformatf("right samples behind a six-block beat: %0d, largest %0d cycles, at %s",
                     six_block_samples, six_block_latency, six_block_worst));
      $display("FIGURE edge_latency_behind_six_blocks %0d", six_block_latency);
    end else begin
      note("right samples behind a six-block beat: none measured in this run");
    end
  endfunction

  // Each write port's blocks over the traced cycles, one character a cycle
  function automatic void print_port_trace(string label);
    string line;
    int    idle;
    note($sformatf("%s: write ports over %0d cycles from the first block (x block taken, . none)",
                   label, u_checker.port_trace.size()));
    for (int port = 0; port < 4; port++) begin
      line = "";
      idle = 0;
      foreach (u_checker.port_trace[cycle])
        if (u_checker.port_trace[cycle][port]) begin
          line = {line, "x"};
        end else begin
          line = {line, "."};
          idle++;
        end
      $display("  wb%0d %s %0d idle", port, line, idle);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  function automatic real beats_per_cycle();
    longint span;
    span = u_checker.last_beat_cycle - u_checker.first_beat_cycle + 1;
    if (u_checker.first_beat_cycle < 0 || span <= 0)
      return 0.0;
    return real'(u_checker.beats_accepted) / real'(span);
  endfunction

  // Lowest over the ports of pixels over LANES times the port's busy span
  function automatic real pixels_per_lane_cycle();
    real    lowest;
    real    value;
    longint span;
    lowest = 1.0e9;
    for (int port = 0; port < 4; port++) begin
      span  = u_checker.port_last_cycle[port] - u_checker.port_first_cycle[port] + 1;
      value = 0.0;
      if (u_checker.port_first_cycle[port] >= 0 && span > 0)
        value = real'(u_checker.port_pixels[port]) / (real'(LANES) * real'(span));
      if (value < lowest)
        lowest = value;
    end
    return lowest;
  endfunction

  // Beats that cost at most one tap-select cycle in every slice and one S1
  // cycle never fill the ready check's limits, so with every write port
  // ready ret_ready must stay high while a beat is offered
  function automatic void expect_no_ready_wait(string label);
    if (u_checker.ready_waits != 0)
      fail($sformatf("%s: ret_ready low in %0d cycles with a beat offered, none expected at one cycle of work a beat",
                     label, u_checker.ready_waits));
  endfunction

  // A 4x4 beat carries four cycles of work for every lane, so the lanes and
  // not the return port set the rate. Every block of the frame is full, and
  // each write port must then take a block in every cycle from its first
  // block to its last.
  function automatic void expect_busy_ports(string label);
    longint span;
    for (int port = 0; port < 4; port++) begin
      span = u_checker.port_last_cycle[port] - u_checker.port_first_cycle[port] + 1;
      if (u_checker.port_first_cycle[port] < 0 || longint'(u_checker.port_blocks[port]) != span)
        fail($sformatf("%s: wb%0d took %0d blocks in %0d cycles, one a cycle expected at four cycles of lane work a beat",
                       label, port, u_checker.port_blocks[port], span));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    quiet_ports();
    u_edge.required = 1'b1;

    frame_prepare(512, 64, 1'b0);
    rates_from(4'h0, 4'h1);
    frame_run("1x1 and 2x1 nearest", 0);
    $display("FIGURE beats_per_cycle %0.3f", beats_per_cycle());
    expect_no_ready_wait("1x1 and 2x1 nearest");

    frame_prepare(512, 64, 1'b1);
    rates_from(4'h0, 4'h1);
    frame_run("1x1 and 2x1 bilinear", 0);
    $display("FIGURE beats_per_cycle_bilinear %0.3f", beats_per_cycle());
    expect_no_ready_wait("1x1 and 2x1 bilinear");

    u_checker.trace_cycles = 64;
    simple_frame("4x4 bilinear", 512, 64, 1'b1, 4'hA);
    $display("FIGURE pixels_per_lane_cycle %0.3f", pixels_per_lane_cycle());
    print_port_trace("4x4 bilinear, start of the strip");
    u_checker.trace_cycles = 0;
    expect_busy_ports("4x4 bilinear");

    random_frame("mixed bilinear", 256, 96, 1'b1);
    random_frame("mixed nearest", 160, 48, 1'b0);
    simple_frame("2x2 bilinear", 128, 64, 1'b1, 4'h5);

    $display("FIGURE return_to_write_cycles %0d", u_checker.run_latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Test random
  // --------------------------------------------------------------------------

  task automatic test_random();
    int width;
    int height;
    int mode;
    int launch_percent;
    int gap_percent;
    int ready_percent;
    int stall_percent;
    int arready_percent;
    int rvalid_percent;
    int delay_max;
    bit bilinear;
    for (int frame = 0; frame < 12; frame++) begin
      ready_percent   = random_range(random_state, 40, 95);
      stall_percent   = random_range(random_state, 0, 5);
      mode            = random_chance(random_state, 75) ? RETURN_INTERLEAVE : random_range(random_state, 0, 2);
      launch_percent  = random_range(random_state, 30, 100);
      gap_percent     = random_range(random_state, 0, 40);
      arready_percent = random_range(random_state, 20, 100);
      rvalid_percent  = random_range(random_state, 20, 100);
      delay_max       = random_range(random_state, 1, 30);
      sinks_set(ready_percent, stall_percent);
      dispatcher_set(mode, launch_percent, gap_percent);
      rate_port_set(arready_percent, rvalid_percent, delay_max);
      u_dispatcher.bursty       = random_chance(random_state, 40);
      u_dispatcher.split_halves = random_chance(random_state, 50);
      u_ahb.idle_max            = random_range(random_state, 0, 6);
      sample_style              = random_range(random_state, 0, 1);
      width                     = random_range(random_state, 1, 200);
      height                    = random_range(random_state, 1, 120);
      bilinear                  = random_chance(random_state, 60);
      frame_prepare(width, height, bilinear);
      rates_random();
      frame_run($sformatf("random frame %0d", frame), 0);
    end

    held_ports_frame();
    split_halves_frame();
    test_pressure_end();
  endtask

  // The first half of a W = 1 row waits while beats of tiles in other tile
  // rows pass, with up to 16 rows receiving in a bilinear frame. Only row 0
  // under an upper tile of W and H of 2 or more keeps its first half for
  // slice 1, so the second frame puts 1x1 tiles under 2x2 and 4x4 tiles.
  task automatic split_halves_frame();
    quiet_ports();
    u_dispatcher.return_mode  = RETURN_INTERLEAVE;
    u_dispatcher.split_halves = 1'b1;
    frame_prepare(512, 128, 1'b1);
    rates_from(4'h0, 4'h1);
    frame_run("1x1 and 2x1 bilinear, split halves", 0);
    split_halves_count(1'b0);
    frame_prepare(512, 128, 1'b1);
    rates_from(4'h0, 4'h5);
    for (int tile = 0; tile < tile_count(); tile++)
      if (tile_code[tile] == 4'h5 && random_chance(random_state, 50))
        set_code(tile, 4'hA);
    frame_run("1x1 under 2x2 and 4x4 bilinear, split halves", 0);
    split_halves_count(1'b1);
    u_dispatcher.split_halves = 1'b0;
  endtask

  function automatic void split_halves_count(bit banded);
    note($sformatf("beats sent between the halves of a W = 1 row of another tile row: %0d, of them %0d in row 0 under a band of W and H of 2 or more",
                   u_dispatcher.halves_interleaved, u_dispatcher.banded_interleaved));
    if (u_dispatcher.halves_interleaved == 0)
      fail("no beat was sent between the halves of a W = 1 row of another tile row");
    if (banded && u_dispatcher.banded_interleaved == 0)
      fail("no beat was sent between the halves of a W = 1 row 0 under a band of W and H of 2 or more");
  endfunction

  // Every write port is held not ready until 64 cycles after the frame's
  // last beat. Its blocks then wait in the slice and the station, and once
  // ready rises each port must send them in consecutive cycles.
  task automatic held_ports_frame();
    longint span;
    quiet_ports();
    sinks_set(0, 0);
    frame_prepare(16, 16, 1'b0);
    rates_fixed(4'h0);
    fork
      frame_run("ports held to the last beat", 0);
      begin
        do
          clk_cycles(1);
        while (!(u_checker.armed && u_checker.all_tiles_returned()));
        clk_cycles(64);
        sinks_set(100, 0);
      end
    join
    for (int port = 0; port < 4; port++) begin
      span = u_checker.port_last_cycle[port] - u_checker.port_first_cycle[port] + 1;
      if (span != longint'(u_checker.port_blocks[port]))
        fail($sformatf("wb%0d sent its %0d held blocks over %0d cycles, expected one a cycle",
                       port, u_checker.port_blocks[port], span));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test edges
  // --------------------------------------------------------------------------

  task automatic test_edges();
    quiet_ports();
    u_dispatcher.return_mode = RETURN_INTERLEAVE;

    random_frame("one tile", 16, 16, 1'b1);
    random_frame("one pixel", 1, 1, 1'b1);
    random_frame("one column", 1, 37, 1'b1);
    random_frame("one row", 37, 1, 1'b0);
    random_frame("inside one tile", 5, 3, 1'b1);
    random_frame("15 tiles wide", 240, 32, 1'b1);
    random_frame("15 tiles wide, ragged", 237, 20, 1'b0);
    random_frame("240 tiles wide", 3840, 16, 1'b1);
    random_frame("240 tiles wide, 6 rows", 3840, 6, 1'b0);
    random_frame("1000 x 40 nearest", 1000, 40, 1'b0);
    random_frame("1000 x 40 bilinear", 1000, 40, 1'b1);
    simple_frame("4096 rows", 16, 4096, 1'b0, 4'hA);
    simple_frame("zero width", 0, 16, 1'b1, 4'h0);
    simple_frame("zero height", 16, 0, 1'b0, 4'h0);

    // Tile 1 starts at a 32 MB boundary, so the address of tile 0's last
    // block column borrows through every low bit
    placed_frame("across a 32 MB boundary", 32'h4200_0000 - 32'd128, 4'h5);

    shorter_right_frame("last tile row beside shorter right tiles", 32, 0);
    shorter_right_frame("one tile row beside shorter right tiles", 16, 1);
    test_edge_halves();
  endtask

  function automatic bit [3:0] rate_code(int width, int height);
    return 4'({height == 4 ? 2'd2 : height == 2 ? 2'd1 : 2'd0, width == 4 ? 2'd2 : width == 2 ? 2'd1 : 2'd0});
  endfunction

  // The last tile row in nine groups of five tiles, W = a, b, a, b, a and
  // H = 4, 2, 1, 4, 1, so that every pair of widths stands at 4 over 2,
  // 2 over 1 and 4 over 1. The groups start at tile column 5g + offset, and
  // the two offsets put each pair at both parities of x. The rows above
  // are random.
  task automatic shorter_right_frame(input string label, input int height, input int offset);
    int widths[3] = '{1, 2, 4};
    int first;
    int second;
    int x;
    frame_prepare(720 + 16 * offset, height, 1'b1);
    rates_random();
    for (int group = 0; group < 9; group++) begin
      first  = widths[group / 3];
      second = widths[group % 3];
      x      = 5 * group + offset;
      set_code(tile_index(x, tiles_y - 1), rate_code(first, 4));
      set_code(tile_index(x + 1, tiles_y - 1), rate_code(second, 2));
      set_code(tile_index(x + 2, tiles_y - 1), rate_code(first, 1));
      set_code(tile_index(x + 3, tiles_y - 1), rate_code(second, 4));
      set_code(tile_index(x + 4, tiles_y - 1), rate_code(first, 1));
    end
    frame_run(label, 0);
  endtask

  // --------------------------------------------------------------------------
  // Test wide
  // --------------------------------------------------------------------------

  task automatic test_wide();
    quiet_ports();
    u_dispatcher.return_mode = RETURN_INTERLEAVE;
    simple_frame("1920 wide 2x2 bilinear", 1920, 48, 1'b1, 4'h5);
    simple_frame("1920 wide 4x4 bilinear", 1920, 48, 1'b1, 4'hA);

    // W = 4 beats of two S1 cycles among 4x4 beats of four lane cycles, so
    // that the ready check's limit on S1 cycles binds as well as its lane
    // limit
    frame_prepare(512, 64, 1'b1);
    rates_from(4'h2, 4'hA);
    frame_run("4x1 and 4x4 bilinear", 0);
    u_dispatcher.return_mode = RETURN_IN_ORDER;
    frame_prepare(512, 64, 1'b1);
    rates_from(4'h6, 4'hA);
    frame_run("4x2 and 4x4 bilinear, in order", 0);
  endtask

  // --------------------------------------------------------------------------
  // Test right_first
  // --------------------------------------------------------------------------

  task automatic test_right_first();
    quiet_ports();
    u_dispatcher.return_mode = RETURN_REVERSE;
    random_frame("reverse mixed bilinear", 256, 64, 1'b1);
    simple_frame("reverse 2x2 bilinear", 128, 96, 1'b1, 4'h5);
    simple_frame("reverse 4x1 bilinear", 192, 48, 1'b1, 4'h2);
    random_frame("reverse mixed nearest", 200, 50, 1'b0);

    // Two strips 40 tiles wide, so that a strip's last tiles still receive
    // while the next strip starts at the right edge
    simple_frame("reverse 40 x 32 tiles 4x4 bilinear", 640, 512, 1'b1, 4'hA);
  endtask

  // --------------------------------------------------------------------------
  // Test slots32
  // --------------------------------------------------------------------------

  // The hoarding dispatcher returns a beat only when the next tile in launch
  // order waits for its tile, so the tiles in flight reach the cap that the
  // launch rule leaves: every slot in a nearest frame, and at most one tile
  // a tile row of the strip in a bilinear frame.
  task automatic test_slots32();
    int bound;
    quiet_ports();

    frame_prepare(496, 256, 1'b0);
    rates_fixed(4'hA);
    bound = hoard_bound();
    u_dispatcher.return_mode    = RETURN_HOARD;
    u_dispatcher.liveness_check = 1'b1;
    frame_run("hoarded 31 x 16 tiles", 0);
    note($sformatf("tiles in flight: %0d at most, launch rule allows %0d for this frame with this order",
                   u_checker.max_receiving, bound));
    if (u_checker.max_receiving < bound)
      fail($sformatf("only %0d tiles in flight, the launch rule allows %0d", u_checker.max_receiving, bound));
    if (bound < SLOT_COUNT)
      note($sformatf("32 tiles in flight are not reachable under the launch rule: maximum seen %0d",
                     u_checker.max_receiving));

    dispatcher_set(RETURN_IN_ORDER, 100, 0);
    random_frame("one tile wide, tall", 16, 640, 1'b1);

    dispatcher_set(RETURN_REVERSE, 100, 70);
    simple_frame("wide 2x2 bilinear, slow returns", 1024, 32, 1'b1, 4'h5);
    note($sformatf("tiles in flight with slow returns: %0d at most", u_checker.max_receiving));

    dispatcher_set(RETURN_HOARD, 100, 0);
    simple_frame("hoarded 240 x 16 tiles 2x2 bilinear", 3840, 256, 1'b1, 4'h5);
    note($sformatf("slots 0 to %0d named, %0d tiles in flight at most",
                   u_checker.slots_named - 1, u_checker.max_receiving));

    // The first frame's size hoarded at 4x4 bilinear, with the latency limit
    // checked on every block
    simple_frame("hoarded 31 x 16 tiles 4x4 bilinear", 496, 256, 1'b1, 4'hA);

    // Two strips hoarded, so that the last tiles of a tile row in the upper
    // strip hold the same row of the lower strip back
    simple_frame("hoarded 40 x 32 tiles 4x4 bilinear", 640, 512, 1'b1, 4'hA);
  endtask

  // --------------------------------------------------------------------------
  // Test narrow
  // --------------------------------------------------------------------------

  task automatic test_narrow();
    quiet_ports();
    u_dispatcher.return_mode = RETURN_INTERLEAVE;
    simple_frame("16 wide 4x4 bilinear", 16, 160, 1'b1, 4'hA);
    simple_frame("16 wide 2x2 bilinear", 16, 96, 1'b1, 4'h5);
    simple_frame("64 wide 4x4 bilinear", 64, 96, 1'b1, 4'hA);
    simple_frame("64 wide 2x2 bilinear", 64, 128, 1'b1, 4'h5);
    random_frame("16 wide mixed bilinear", 16, 64, 1'b1);
    random_frame("64 wide mixed bilinear", 64, 64, 1'b1);
    u_dispatcher.bursty = 1'b1;
    random_frame("64 wide mixed bilinear, bursty returns", 64, 96, 1'b1);
    random_frame("16 wide mixed nearest, bursty returns", 16, 96, 1'b0);
    u_dispatcher.bursty = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test tall
  // --------------------------------------------------------------------------

  task automatic test_tall();
    quiet_ports();
    simple_frame("38 tile rows 4x4 bilinear", 40, 600, 1'b1, 4'hA);
    u_dispatcher.return_mode = RETURN_INTERLEAVE;
    random_frame("33 tile rows mixed bilinear", 64, 520, 1'b1);

    // Tile columns x and x + 16 meet on one column word address in a slice
    // that loses bit 4 of the column, which needs 32 tile columns and
    // enough tile rows for a diagonal to hold both
    simple_frame("32 tiles by 10 tile rows 2x2 bilinear", 512, 160, 1'b1, 4'h5);

    // 4x4 tiles under 2x1 tiles send a row 0 that only writes its column
    // word, and such jobs take a tap-select cycle that a backlog of blocks
    // alone does not count. A full strip of 4x4, 2x1 and 2x2 tiles with
    // interleaved returns keeps up to 16 rows of them receiving.
    u_dispatcher.return_mode = RETURN_INTERLEAVE;
    frame_prepare(1024, 256, 1'b1);
    rates_pool('{4'hA, 4'h1, 4'h5});
    frame_run("64 x 16 tiles 4x4, 2x1 and 2x2 bilinear", 0);
  endtask

  function automatic void rates_pool(bit [3:0] codes[$]);
    for (int tile = 0; tile < tile_count(); tile++)
      set_code(tile, codes[random_range(random_state, 0, codes.size() - 1)]);
  endfunction

  // --------------------------------------------------------------------------
  // Return port trace of a rate frame
  // --------------------------------------------------------------------------

  // Counts the beat span's cycles by the return port's state, and lists the
  // idle and ready-low stretches with their start in the span
  task automatic rate_note(input string label);
    longint span;
    int     waits;
    int     idle;
    int     run_start;
    int     wait_runs[int];
    string  idle_runs;
    string  wait_text;
    string  wait_places;
    int     wait_count;
    span      = u_checker.last_beat_cycle - u_checker.first_beat_cycle + 1;
    waits     = 0;
    idle      = 0;
    idle_runs   = "";
    wait_text   = "";
    wait_places = "";
    wait_count  = 0;
    for (int index = 0; index < span; index++) begin
      if (u_checker.return_trace[index] == "W")
        waits++;
      if (u_checker.return_trace[index] == "-")
        idle++;
      if (u_checker.return_trace[index] != "B" &&
          (index == 0 || u_checker.return_trace[index - 1] != u_checker.return_trace[index])) begin
        run_start = index;
        while (index + 1 < span && u_checker.return_trace[index + 1] == u_checker.return_trace[run_start]) begin
          index++;
          if (u_checker.return_trace[index] == "W")
            waits++;
          if (u_checker.return_trace[index] == "-")
            idle++;
        end
        if (u_checker.return_trace[run_start] == "-")
          idle_runs = {idle_runs, $sformatf(" %0d+%0d", run_start, index - run_start + 1)};
        else begin
          wait_count++;
          wait_places = {wait_places, $sformatf(" %0d+%0d", run_start, index - run_start + 1)};
          if (wait_runs.exists(index - run_start + 1))
            wait_runs[index - run_start + 1]++;
          else
            wait_runs[index - run_start + 1] = 1;
        end
      end
    end
    foreach (wait_runs[length])
      wait_text = {wait_text, $sformatf(" %0dx%0d", wait_runs[length], length)};
    if (wait_count > 0 && wait_count <= 12)
      wait_text = {wait_text, ", at", wait_places};
    note($sformatf("%s: %0d beats in %0d cycles, %0d with ret_ready low (stretches count x length:%s), %0d idle (start+length:%s)",
                   label, u_checker.beats_accepted, span, waits, wait_text == "" ? " none" : wait_text,
                   idle, idle_runs == "" ? " none" : idle_runs));
  endtask

  // --------------------------------------------------------------------------
  // Test rate_1x4
  // --------------------------------------------------------------------------

  task automatic test_rate_1x4();
    quiet_ports();
    simple_frame("1x4 nearest", 128, 64, 1'b0, 4'h8);
    $display("FIGURE beats_per_cycle_1x4 %0.3f", beats_per_cycle());
    rate_note("1x4 nearest");
    simple_frame("1x4 bilinear", 128, 64, 1'b1, 4'h8);
    $display("FIGURE beats_per_cycle_1x4_bilinear %0.3f", beats_per_cycle());
    rate_note("1x4 bilinear");
    u_dispatcher.return_mode = RETURN_INTERLEAVE;
    frame_prepare(96, 80, 1'b1);
    rates_from(4'h8, 4'h0);
    frame_run("1x4 and 1x1 bilinear", 0);

    u_dispatcher.return_mode = RETURN_IN_ORDER;
    simple_frame("4x1 nearest", 128, 64, 1'b0, 4'h2);
    $display("FIGURE beats_per_cycle_4x1 %0.3f", beats_per_cycle());
    rate_note("4x1 nearest");
    expect_no_ready_wait("4x1 nearest");
    simple_frame("2x2 nearest", 128, 64, 1'b0, 4'h5);
    $display("FIGURE beats_per_cycle_2x2 %0.3f", beats_per_cycle());
    rate_note("2x2 nearest");
    expect_no_ready_wait("2x2 nearest");

    simple_frame("4x1 bilinear", 128, 64, 1'b1, 4'h2);
    $display("FIGURE beats_per_cycle_4x1_bilinear %0.3f", beats_per_cycle());
    rate_note("4x1 bilinear");
    simple_frame("2x2 bilinear", 128, 64, 1'b1, 4'h5);
    $display("FIGURE beats_per_cycle_2x2_bilinear %0.3f", beats_per_cycle());
    rate_note("2x2 bilinear");
  endtask

  // --------------------------------------------------------------------------
  // Test round_trip
  // --------------------------------------------------------------------------

  // Workload-sized frames at each round trip of the dispatcher, outside the
  // sign-off runs
  task automatic test_round_trip();
    int       round_trips[$];
    int       value;
    int       width;
    int       height;
    bit [3:0] codes[3] = '{4'h0, 4'h5, 4'hA};
    string    rates[3] = '{"1x1", "2x2", "4x4"};
    if ($value$plusargs("round_trip=%d", value))
      round_trips.push_back(value);
    else
      round_trips = '{0, 128, 512, 2048};
    width  = 512;
    height = 64;
    void'($value$plusargs("round_trip_width=%d", width));
    void'($value$plusargs("round_trip_height=%d", height));
    quiet_ports();
    foreach (round_trips[step]) begin
      u_dispatcher.round_trip = round_trips[step];
      foreach (codes[index]) begin
        simple_frame($sformatf("%s bilinear, round trip %0d", rates[index], round_trips[step]),
                     width, height, 1'b1, codes[index]);
        $display("FIGURE beats_per_cycle_%s_round_trip_%0d %0.4f", rates[index], round_trips[step],
                 beats_per_cycle());
        $display("FIGURE pixels_per_lane_cycle_%s_round_trip_%0d %0.4f", rates[index], round_trips[step],
                 pixels_per_lane_cycle());
      end
    end
    u_dispatcher.round_trip = 0;
  endtask

  // --------------------------------------------------------------------------
  // Test errors
  // --------------------------------------------------------------------------

  task automatic test_errors();
    quiet_ports();
    rate_port_set(70, 70, 10);

    frame_prepare(1100, 48, 1'b1);
    rates_random();
    frame_run("rate responses with errors", 40);

    frame_prepare(200, 64, 1'b1);
    rates_random();
    rates_illegal(30);
    frame_run("illegal rate codes", 0);

    frame_prepare(180, 40, 1'b0);
    rates_random();
    rates_illegal(20);
    frame_run("errors and illegal codes, nearest", 50);

    u_dispatcher.return_mode   = RETURN_INTERLEAVE;
    u_dispatcher.stray_percent = 5;
    random_frame("stray beats", 160, 64, 1'b1);
    u_dispatcher.stray_percent = 0;

    // Sticky bits survive START
    sticky_keep = STATUS_CODE_ERR;
    frame_prepare(64, 32, 1'b1);
    rates_random();
    rates_illegal(50);
    frame_run("illegal codes, CODE_ERR kept", 0);
    sticky_keep  = '0;
    sticky_carry = STATUS_CODE_ERR;
    random_frame("CODE_ERR carried through START", 64, 32, 1'b1);
    sticky_carry = '0;

    random_frame("clean frame after errors", 96, 48, 1'b1);

    // One beat too many, some cycles after a tile's last
    u_dispatcher.extra_beats = 1'b1;
    random_frame("one beat past the last", 160, 64, 1'b1);
    u_dispatcher.extra_beats = 1'b0;
    note($sformatf("%0d beats sent past a tile's last", u_dispatcher.strays_sent));

    done_frames();
    early_beat_frames();
  endtask

  // --------------------------------------------------------------------------
  // Frame end with stray beats
  // --------------------------------------------------------------------------

  // STATUS is read back to back from the later of the frame's last block and
  // its last beat, so DONE_LIMIT covers the frame's end and up to two reads
  localparam int DONE_LIMIT = 48;
  localparam int DONE_WAIT  = 1900;

  int    done_delay_max   = -1;
  string done_delay_worst = "";

  task automatic done_frame(input string label, input int width, input int height, input bit bilinear,
                            input bit [3:0] code, input int stray_percent);
    bit [31:0] status;
    bit        done_seen;
    longint    last_cycle;
    longint    delay;
    int        strays_before;
    frame_prepare(width, height, bilinear);
    rates_fixed(code);
    frame_load(0);
    frame_configure();
    frame_start();

    while (!u_checker.frame_complete() || u_dispatcher.launch_queue.size() != 0 || ret_valid === 1'b1) begin
      clk_cycles(1);
      if (u_checker.cycle - u_checker.last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("%s: no progress for %0d clk cycles", label, STALL_LIMIT));
        break;
      end
    end
    last_cycle = u_checker.last_beat_cycle;
    for (int port = 0; port < 4; port++)
      if (u_checker.port_last_cycle[port] > last_cycle)
        last_cycle = u_checker.port_last_cycle[port];

    // Every slot is free once the last beat has been taken
    strays_before = u_dispatcher.strays_sent;
    if (stray_percent > 0) begin
      u_dispatcher.flood_slot    = 1;
      u_dispatcher.flood_index   = 1;
      u_dispatcher.flood_percent = stray_percent;
    end
    done_seen = 1'b0;
    status    = '0;
    while (!done_seen && u_checker.cycle - last_cycle < longint'(DONE_WAIT)) begin
      timed_read(STATUS, status);
      done_seen = (status & STATUS_DONE) != 0;
    end
    delay = u_checker.cycle - last_cycle;
    u_dispatcher.flood_slot = -1;

    if (!done_seen) begin
      fail($sformatf("%s: DONE still clear %0d clk cycles after the frame's last block and last beat (STATUS 0x%08x, %0d stray beats since)",
                     label, delay, status, u_dispatcher.strays_sent - strays_before));
    end else begin
      if ((status & STATUS_BUSY) != 0)
        fail($sformatf("%s: BUSY reads 1 with DONE", label));
      if (delay > DONE_LIMIT)
        fail($sformatf("%s: DONE read %0d clk cycles after the frame's last block and last beat, limit %0d (%0d stray beats since)",
                       label, delay, DONE_LIMIT, u_dispatcher.strays_sent - strays_before));
      if (delay > done_delay_max) begin
        done_delay_max   = int'(delay);
        done_delay_worst = label;
      end
    end
    note($sformatf("%s: DONE read %0d clk cycles after the last block and beat, %0d stray beats offered meanwhile were taken",
                   label, delay, u_dispatcher.strays_sent - strays_before));
    frame_finish(label);
  endtask

  task automatic done_frames();
    quiet_ports();
    done_frame("strays in every cycle after the last beat", 32, 16, 1'b0, 4'h0, 100);
    done_frame("strays in half the cycles after the last beat", 32, 16, 1'b0, 4'h0, 50);
    done_frame("no strays after the last beat", 32, 16, 1'b0, 4'h0, 0);

    u_dispatcher.return_mode   = RETURN_INTERLEAVE;
    u_dispatcher.stray_percent = 10;
    done_frame("bilinear 4x4, strays during and after the frame", 64, 32, 1'b1, 4'hA, 100);
    u_dispatcher.stray_percent = 0;
    note($sformatf("DONE read at most %0d clk cycles after the last block and beat (%s)",
                   done_delay_max, done_delay_worst));
  endtask

  // --------------------------------------------------------------------------
  // Beats before the launch transfer
  // --------------------------------------------------------------------------

  // A nearest 2x2 frame whose first descriptor waits for launch_ready while
  // a beat 0 for its slot is offered, with other samples than the tile's
  task automatic early_beat_frame(input string label, input bit with_launch);
    bit [31:0] status;
    int        slot;
    longint    start;
    u_dispatcher.launch_ready_percent = 0;
    frame_prepare(64, 16, 1'b0);
    rates_fixed(4'h5);
    frame_load(0);
    frame_configure();
    frame_start();

    start = u_checker.cycle;
    while (launch_valid !== 1'b1 && u_checker.cycle - start < 1000)
      clk_cycles(1);
    slot = int'(launch_desc[4:0]);
    clk_cycles(4);
    u_dispatcher.early_with_launch = with_launch;
    u_dispatcher.early_percent     = 100;
    start = u_checker.cycle;
    while (u_dispatcher.strays_sent == 0 && u_checker.cycle - start < 1000)
      clk_cycles(1);
    u_dispatcher.early_percent = 0;
    if (u_dispatcher.strays_sent == 0)
      fail($sformatf("%s: the beat for slot %0d was not taken", label, slot));

    if (with_launch) begin
      if (u_dispatcher.early_gaps[0] != 1)
        fail($sformatf("%s: the beat and the launch transfer did not fall on one edge", label));
    end else begin
      clk_cycles(8);
      timed_read(STATUS, status);
      if ((status & STATUS_STRAY) == 0)
        fail($sformatf("%s: STRAY clear after a beat for slot %0d, whose descriptor waits for launch_ready (STATUS 0x%08x)",
                       label, slot, status));
      if (u_checker.blocks_written != 0)
        fail($sformatf("%s: %0d blocks written before the descriptor was taken", label, u_checker.blocks_written));
    end
    u_dispatcher.launch_ready_percent = 100;
    u_dispatcher.early_with_launch    = 1'b0;
    frame_finish(label);
  endtask

  task automatic early_beat_frames();
    quiet_ports();
    early_beat_frame("beat 0 before the launch transfer", 1'b0);
    early_beat_frame("beat 0 at the edge of the launch transfer", 1'b1);

    // An early beat for every descriptor, launched at the next edge, so that
    // some of them still wait behind other tiles' beats in the skid buffer
    u_dispatcher.return_mode          = RETURN_INTERLEAVE;
    u_dispatcher.launch_ready_percent = 0;
    u_dispatcher.early_percent        = 100;
    u_dispatcher.early_then_launch    = 1'b1;
    random_frame("early beats", 160, 64, 1'b1);
    u_dispatcher.early_percent        = 0;
    u_dispatcher.early_then_launch    = 1'b0;
    note($sformatf("%0d early beats, each taken the cycle before its launch transfer", u_dispatcher.early_gaps[1]));
    if (u_dispatcher.early_gaps[0] + u_dispatcher.early_gaps[2] + u_dispatcher.early_gaps[3] != 0)
      fail("early beats: a beat was not taken the cycle before its launch transfer");
  endtask

  // --------------------------------------------------------------------------
  // Test registers
  // --------------------------------------------------------------------------

  function automatic bit [31:0] register_mask(bit [11:0] offset);
    case (offset)
      IMG_SIZE:              return 32'h1FFF_1FFF;
      RATE_BASE, RATE_PITCH: return 32'hFFFF_FF80;
      DST_BASE, DST_PITCH:   return 32'hFFFF_FFE0;
      default:               return 32'h0;
    endcase
  endfunction

  task automatic check_configuration(input bit [31:0] values[5], input string what);
    for (int index = 0; index < 5; index++)
      reg_expect(IMG_SIZE + 12'(4 * index), values[index] & register_mask(IMG_SIZE + 12'(4 * index)), what);
  endtask

  // Rate rows from an unaligned RATE_BASE and RATE_PITCH. The registers keep
  // bits 31:7, so the widest image's rows start at 0x...F80 and at 128-byte
  // steps, and the burst of row 0 ends exactly at a 4 KB boundary. Had bits
  // 6:4 been kept, row 0 would run from 0xF90 across the boundary, which the
  // rate slave fails.
  task automatic rate_alignment_frame();
    string label;
    label = "3840 x 64 4x4 nearest from an unaligned rate base";
    frame_prepare(3840, 64, 1'b0);
    frame_addresses(32'h1000_0F80, 32'h80, frame_dst_base, frame_dst_pitch);
    rates_fixed(4'hA);
    frame_load(0);
    frame_configure();
    reg_write(RATE_BASE, 32'h1000_0F9F);
    reg_write(RATE_PITCH, 32'h97);
    reg_expect(RATE_BASE, 32'h1000_0F80, "RATE_BASE after writing 0x1000_0F9F");
    reg_expect(RATE_PITCH, 32'h80, "RATE_PITCH after writing 0x97");
    frame_start();
    frame_finish(label);
    if (u_rate.page_end_bursts == 0)
      fail($sformatf("%s: no rate burst ended at a 4 KB boundary, the frame checks nothing", label));
    note($sformatf("%s: %0d rate bursts, %0d ending at a 4 KB boundary", label, u_rate.bursts,
                   u_rate.page_end_bursts));
  endtask

  task automatic test_registers();
    bit [31:0] values[5];
    bit [31:0] next_values[5];
    bit [31:0] data;
    bit [31:0] previous_count;
    bit [11:0] unmapped[7] = '{12'h024, 12'h028, 12'h030, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    bit        error;
    bit        bilinear_b;
    quiet_ports();

    // Identity and configuration registers
    timed_read(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08x, expected 0x%08x", data, ID_VALUE));
    reg_write(ID, 32'h0);
    reg_expect(ID, ID_VALUE, "ID after a write");
    for (int pass = 0; pass < 3; pass++) begin
      for (int index = 0; index < 5; index++) begin
        values[index] = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : random_next(random_state);
        timed_write(IMG_SIZE + 12'(4 * index), values[index]);
      end
      check_configuration(values, $sformatf("read-back pass %0d", pass));
    end

    // Unmapped offsets read zero and ignore writes
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], random_next(random_state));
      reg_expect(unmapped[index], 32'h0, "unmapped offset");
    end
    check_configuration(values, "configuration after unmapped writes");
    reg_expect(ID, ID_VALUE, "ID after unmapped writes");

    // CTRL.BILINEAR reads back, START reads 0
    timed_write(CTRL, 32'h2);
    timed_read(CTRL, data);
    if (data !== 32'h2)
      fail($sformatf("CTRL reads 0x%08x after writing BILINEAR, expected 0x2", data));
    timed_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, "CTRL after clearing BILINEAR");
    reg_expect(STATUS, 32'h0, "STATUS with no frame");

    // Cycles that start no access, and accesses behind another slave
    u_ahb.no_access(IMG_SIZE, 2'b00, 4);
    u_ahb.no_access(RATE_BASE, 2'b01, 4);
    check_configuration(values, "configuration after IDLE and BUSY cycles");
    for (int waits = 0; waits < 4; waits++) begin
      values[0] = random_next(random_state);
      ahb_access(IMG_SIZE, 1'b1, values[0], waits, data, error);
      if (error)
        fail("write behind another slave got ERROR");
      ahb_access(IMG_SIZE, 1'b0, 32'h0, waits, data, error);
      if (error || data !== (values[0] & register_mask(IMG_SIZE)))
        fail($sformatf("IMG_SIZE read behind another slave (%0d waits) gives 0x%08x, expected 0x%08x",
                       waits, data, values[0] & register_mask(IMG_SIZE)));
      ahb_access(CTRL, 1'b1, {30'b0, waits[0], 1'b0}, waits, data, error);
      ahb_access(CTRL, 1'b0, 32'h0, waits, data, error);
      if (error || data !== {30'b0, waits[0], 1'b0})
        fail($sformatf("CTRL read behind another slave gives 0x%08x", data));
    end
    reg_write(CTRL, 32'h0);

    // A zero-height frame sets DONE at once, for the STATUS write checks
    reg_write(IMG_SIZE, 32'h0000_0010);
    reg_write(CTRL, 32'h1);
    hclk_cycles(20);
    reg_expect(STATUS, STATUS_DONE, "STATUS after an empty frame");
    reg_expect(TILES_DONE, 32'h0, "TILES_DONE after an empty frame");
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, STATUS_DONE, "DONE after writing 0");
    reg_write(STATUS, STATUS_RATE_ERR | STATUS_CODE_ERR | STATUS_STRAY | STATUS_BUSY);
    reg_expect(STATUS, STATUS_DONE, "DONE after writing 1 to the other bits");
    reg_read(TILES_DONE, previous_count);
    reg_write(TILES_DONE, 32'h55);
    reg_expect(TILES_DONE, previous_count, "TILES_DONE after a write");
    reg_write(STATUS, STATUS_DONE);
    reg_expect(STATUS, 32'h0, "STATUS after writing 1 to DONE");

    // Frame A keeps its configuration while frame B's is written
    sinks_set(60, 2);
    frame_prepare(192, 96, 1'b1);
    rates_random();
    frame_load(0);
    frame_configure();
    frame_start();
    next_values[0] = {3'b0, 13'd40, 3'b0, 13'd144};
    next_values[1] = 32'h2000_0000 + 32'(random_range(random_state, 0, 1023)) * 128;
    next_values[2] = 32'd256;
    next_values[3] = 32'h6000_0000 + 32'(random_range(random_state, 0, 1023)) * 32;
    next_values[4] = 32'(32 * 40);
    for (int index = 0; index < 5; index++)
      timed_write(IMG_SIZE + 12'(4 * index), next_values[index]);
    bilinear_b = !frame_bilinear;
    timed_write(CTRL, {30'b0, bilinear_b, 1'b1});
    if (u_checker.frame_complete())
      fail("frame A finished before the register writes, the check is void");
    timed_read(STATUS, data);
    if ((data & STATUS_BUSY) == 0 && !u_checker.frame_complete())
      fail($sformatf("BUSY reads 0 during a frame (STATUS 0x%08x)", data));
    frame_finish("frame A under register writes");
    check_configuration(next_values, "configuration written during frame A");
    reg_expect(CTRL, {30'b0, bilinear_b, 1'b0}, "CTRL written during frame A");
    clk_cycles(300);
    reg_expect(STATUS, 32'h0, "STATUS after START while BUSY");

    quiet_ports();
    frame_prepare(144, 40, bilinear_b);
    frame_addresses(next_values[1], next_values[2], next_values[3], next_values[4]);
    rates_random();
    frame_load(0);
    frame_start();
    frame_finish("frame B with the configuration written during A");
    note($sformatf("core register accesses took %0d to %0d data-phase cycles", core_cycles_min, core_cycles_max));

    rate_alignment_frame();

    // Core writes with hclk at a quarter of its rate. The core then acts on a
    // request well within one hclk cycle of its toggle, so the write data
    // must already be held when the toggle changes.
    hclk_period = 4.0 * HCLK_PERIOD;
    hclk_cycles(2);
    for (int step = 0; step < 4; step++) begin
      data = step % 2 == 0 ? 32'h2 : 32'h0;
      reg_write(CTRL, data);
      reg_expect(CTRL, data, "CTRL written with hclk at a quarter rate");
    end
    hclk_period = HCLK_PERIOD;
    hclk_cycles(2);

    // Accesses whose address phase falls in the second cycle of the ERROR
    // that a core register gets during the core reset
    core_reset_assert();
    hclk_cycles(12);
    ahb_access_after_error(STATUS, ID, 1'b0, 32'h0, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID read right behind an ERROR gave 0x%08x%s, expected 0x%08x", data,
                     error ? " with ERROR" : "", ID_VALUE));
    values[4] = random_next(random_state) & 32'hFFFF_FFE0;
    ahb_access_after_error(TILES_DONE, DST_PITCH, 1'b1, values[4], data, error);
    if (error)
      fail("DST_PITCH write right behind an ERROR got ERROR");
    reg_expect(DST_PITCH, values[4], "DST_PITCH written right behind an ERROR");
    rst_n = 1'b1;
    hclk_cycles(12);
  endtask

  // --------------------------------------------------------------------------
  // Test resets
  // --------------------------------------------------------------------------

  // Rising edges of hclk from a time between edges up to an edge
  function automatic int hclk_edges_since(realtime start, realtime at_edge);
    return int'($floor((at_edge - start) / HCLK_PERIOD)) + 1;
  endfunction

  // Releases rst_n between two hclk edges and reads STATUS back to back:
  // ERROR while the core-reset indication crosses, OKAY from then on
  task automatic core_release_check(input string label);
    realtime   rise;
    bit [31:0] data;
    bit        error;
    bit        okay_seen;
    int        edges;
    @(posedge hclk);
    #(0.2 + real'(random_range(random_state, 0, 2000)) / 1000.0);
    rst_n           = 1'b1;
    rise            = $realtime;
    okay_seen       = 1'b0;
    u_ahb.start_now = 1'b1;
    for (int access = 0; access < 6; access++) begin
      ahb_access(STATUS, 1'b0, 32'h0, -1, data, error);
      edges = hclk_edges_since(rise, u_ahb.last_address_time);
      if (access == 0 && !error)
        fail($sformatf("%s: STATUS read in the first hclk cycle after rst_n rose got OKAY, ERROR expected", label));
      if (okay_seen && error)
        fail($sformatf("%s: STATUS read got ERROR after an OKAY (address at hclk edge %0d after rst_n rose)", label, edges));
      if (error && edges > 3)
        fail($sformatf("%s: STATUS read at hclk edge %0d after rst_n rose still got ERROR", label, edges));
      if (!error && data !== 32'h0)
        fail($sformatf("%s: STATUS reads 0x%08x after rst_n, expected 0", label, data));
      okay_seen = okay_seen || !error;
    end
    u_ahb.start_now = 1'b0;
  endtask

  // Writes and reads back a configuration register from the first hclk cycle
  // after hresetn rose
  task automatic fabric_release_access(input string label);
    bit [31:0] value;
    bit [31:0] data;
    bit        error;
    value = random_next(random_state);
    @(posedge hclk);
    #(0.1);
    hresetn         = 1'b1;
    u_ahb.start_now = 1'b1;
    ahb_access(RATE_PITCH, 1'b1, value, -1, data, error);
    if (error || u_ahb.last_waits != 0)
      fail($sformatf("%s: RATE_PITCH write in the first hclk cycle after hresetn got %s after %0d waits",
                     label, error ? "ERROR" : "OKAY", u_ahb.last_waits));
    ahb_access(RATE_PITCH, 1'b0, 32'h0, -1, data, error);
    u_ahb.start_now = 1'b0;
    if (error || data !== (value & register_mask(RATE_PITCH)))
      fail($sformatf("%s: RATE_PITCH reads 0x%08x after the first-cycle write of 0x%08x", label, data, value));
  endtask

  // A frame running until a third of its blocks are written
  task automatic frame_until_third(input string label);
    frame_prepare(256, 64, 1'b1);
    rates_random();
    frame_load(0);
    frame_configure();
    frame_start();
    while (u_checker.blocks_written < u_checker.blocks_expected / 3) begin
      clk_cycles(8);
      if (u_checker.cycle - u_checker.last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("%s: no progress before the reset", label));
        u_checker.report_state();
        break;
      end
    end
    #(real'(random_range(random_state, 0, 999)) / 1000.0);
  endtask

  // --------------------------------------------------------------------------
  // Scan shift
  // --------------------------------------------------------------------------

  localparam int SCAN_CHAINS    = 160;
  localparam int SCAN_TOP_FIRST = 96;
  localparam int SCAN_DEPTH_MAX = 250;
  localparam int SCAN_SHIFTS    = 600;

  bit [SCAN_SHIFTS-1:0] scan_sent [SCAN_CHAINS];
  bit [SCAN_SHIFTS-1:0] scan_seen [SCAN_CHAINS];

  // New bits go in at the falling edge, and scan_out is read there before
  // them, so a chain of n flops returns a bit n shifts later
  task automatic scan_shift_chains(input bit fabric);
    int unsigned state;
    bit [31:0]   word;
    state = random_seed(seed, fabric ? 6 : 5);
    for (int shift = 0; shift < SCAN_SHIFTS; shift++) begin
      if (fabric)
        @(negedge hclk);
      else
        @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if ((chain == SCAN_CHAINS - 1) != fabric)
          continue;
        if (chain % 32 == 0 || chain == SCAN_CHAINS - 1)
          word = random_next(state);
        scan_seen[chain][shift] = scan_out[chain];
        scan_sent[chain][shift] = word[chain % 32];
        scan_in[chain]          = word[chain % 32];
      end
    end
  endtask

  // Chain depth from the shifted bits, 0 when no depth fits. The layout's
  // chains run through flops with an inverted output, so a chain may return
  // every bit inverted.
  function automatic int scan_depth(int chain);
    bit fits;
    for (int depth = 2; depth <= SCAN_DEPTH_MAX; depth++)
      for (int invert = 0; invert < 2; invert++) begin
        fits = 1'b1;
        for (int shift = SCAN_DEPTH_MAX + 2; shift < SCAN_SHIFTS && fits; shift++)
          if (scan_seen[chain][shift] != (scan_sent[chain][shift - depth] ^ 1'(invert)))
            fits = 1'b0;
        if (fits)
          return depth;
      end
    return 0;
  endfunction

  // The slices' chains are stitched in their own layout and are open in the
  // RTL, so only the top's chains are followed
  task automatic scan_shift_check();
    int depth;
    int depth_min;
    int depth_max;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    fork
      scan_shift_chains(1'b0);
      scan_shift_chains(1'b1);
    join
    scan_en   = 1'b0;
    test_mode = 1'b0;
    depth_min = SCAN_DEPTH_MAX;
    depth_max = 0;
    for (int chain = SCAN_TOP_FIRST; chain < SCAN_CHAINS; chain++) begin
      depth = scan_depth(chain);
      if (depth == 0) begin
        fail($sformatf("scan chain %0d: scan_out does not return scan_in within %0d shifts", chain, SCAN_DEPTH_MAX));
        continue;
      end
      if (depth < depth_min)
        depth_min = depth;
      if (depth > depth_max)
        depth_max = depth;
    end
    note($sformatf("scan chains %0d to %0d shift through %0d to %0d flops", SCAN_TOP_FIRST, SCAN_CHAINS - 1,
                   depth_min, depth_max));
  endtask

  // --------------------------------------------------------------------------
  // Port outputs at a reset
  // --------------------------------------------------------------------------

  localparam int PORT_OUTPUTS = 8;

  function automatic logic port_output(int index);
    case (index)
      0:       return rimg_arvalid;
      1:       return launch_valid;
      2:       return ret_ready;
      3:       return rimg_rready;
      default: return wb_valid[index - 4];
    endcase
  endfunction

  function automatic string port_output_name(int index);
    case (index)
      0:       return "rimg_arvalid";
      1:       return "launch_valid";
      2:       return "ret_ready";
      3:       return "rimg_rready";
      default: return $sformatf("wb%0d_valid", index - 4);
    endcase
  endfunction

  // rst_n falls between two clk edges while the chosen output is high, and
  // every valid and ready output must be low from the fall
  task automatic core_reset_at_output(input int index, input string label);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (port_output(index) !== 1'b1 && cycles < 2000);
    if (port_output(index) !== 1'b1)
      fail($sformatf("%s: %s not high within %0d clk cycles", label, port_output_name(index), cycles));
    #(clk_period * real'(random_range(random_state, 50, 450)) / 1000.0);
    core_reset_assert();
    #(0.001);
    for (int other = 0; other < PORT_OUTPUTS; other++)
      if (port_output(other) !== 1'b0)
        fail($sformatf("%s: %s is %b 1 ps after rst_n fell, low expected from the fall", label,
                       port_output_name(other), port_output(other)));
    #(core_reset_length());
    core_release_check(label);
  endtask

  task automatic test_core_reset_ports();
    // A burst request waiting on rimg_arready held low
    quiet_ports();
    rate_port_set(0, 100, 4);
    frame_prepare(64, 32, 1'b0);
    rates_fixed(4'h0);
    frame_load(0);
    frame_configure();
    frame_start();
    clk_cycles(8);
    core_reset_at_output(0, "rst_n with a burst request waiting");

    // Each of the other outputs high at the fall, under back-pressure
    for (int index = 1; index < PORT_OUTPUTS; index++) begin
      sinks_set(70, 5);
      dispatcher_set(RETURN_IN_ORDER, 50, 20);
      rate_port_set(100, 40, 4);
      frame_prepare(64, 32, 1'b1);
      rates_random();
      frame_load(0);
      frame_configure();
      frame_start();
      core_reset_at_output(index, $sformatf("rst_n with %s high", port_output_name(index)));
    end
    quiet_ports();
    random_frame("frame after the port resets", 64, 32, 1'b1);
  endtask

  // hresetn falls between two hclk edges while a STATUS read waits, or in
  // the first cycle of its ERROR, delay hclk edges after the address phase
  task automatic fabric_reset_in_response(input int delay, input bit error_expected, input string label);
    bit [31:0] data;
    bit        error;
    bit        waiting;
    @(posedge hclk);
    #(0.1);
    u_ahb.start_now = 1'b1;
    fork
      ahb_access(STATUS, 1'b0, 32'h0, -1, data, error);
      begin
        repeat (delay)
          @(posedge hclk);
        #(0.2 + real'(random_range(random_state, 0, 2000)) / 1000.0);
        waiting = ahb_hreadyout === 1'b0 && ahb_hresp === error_expected;
        hresetn = 1'b0;
        #(0.001);
        expect_fabric_port_idle($sformatf("1 ps after the fall, %s", label));
      end
    join
    u_ahb.start_now = 1'b0;
    if (!waiting)
      fail($sformatf("%s: the read was not waiting with ahb_hresp %b when hresetn fell", label, error_expected));
    #(fabric_reset_length());
    fabric_release_access(label);
  endtask

  task automatic test_fabric_reset_ports();
    for (int delay = 1; delay <= 3; delay++)
      fabric_reset_in_response(delay, 1'b0, $sformatf("hresetn %0d hclk edges into a STATUS read", delay));

    // ERROR for a core access while rst_n holds the core
    core_reset_assert();
    hclk_cycles(4);
    fabric_reset_in_response(1, 1'b1, "hresetn in the first cycle of an ERROR");
    core_release_check("hresetn in the first cycle of an ERROR");
    reg_expect(ID, ID_VALUE, "ID after the fabric resets");
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit        error;
    quiet_ports();

    // Start without reset, random inputs
    rst_n     = 1'b1;
    hresetn   = 1'b1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 160'({5{random_next(random_state)}});
    noise     = 1'b1;
    #(200.0);
    scan_shift_check();

    // Both resets at the minimum length
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(0.01);
    noise   = 1'b0;
    u_checker.enabled = 1'b1;
    u_edge.enabled    = 1'b1;
    #(reset_length());
    fabric_release_access("start-up");
    core_release_check("start-up");
    reg_expect(ID, ID_VALUE, "ID after start-up");
    random_frame("first frame after start-up", 96, 48, 1'b1);

    // rst_n alone in mid-traffic
    frame_until_third("core reset");
    core_reset_assert();
    #(reset_length());
    core_release_check("core reset in a frame");
    reg_expect(STATUS, 32'h0, "STATUS after rst_n in a frame");
    random_frame("frame after core reset", 128, 48, 1'b1);

    // hresetn alone in mid-traffic: the frame goes on
    frame_until_third("fabric reset");
    hresetn = 1'b0;
    #(reset_length());
    fabric_release_access("fabric reset in a frame");
    frame_finish("frame through fabric reset");

    // Both in mid-traffic
    frame_until_third("both resets");
    core_reset_assert();
    hresetn = 1'b0;
    #(reset_length());
    fabric_release_access("both resets in a frame");
    core_release_check("both resets in a frame");
    reg_expect(STATUS, 32'h0, "STATUS after both resets in a frame");
    random_frame("frame after both resets", 128, 32, 1'b0);

    // test_mode holds the synchronized core reset released
    frame_until_third("test mode");
    test_mode                = 1'b1;
    u_checker.reset_checks   = 1'b0;
    rst_n                    = 1'b0;
    #(reset_length());
    rst_n                    = 1'b1;
    hclk_cycles(4);
    test_mode                = 1'b0;
    u_checker.reset_checks   = 1'b1;
    frame_finish("frame through rst_n in test mode");

    // Accesses while the core is held in reset
    reg_write(CTRL, 32'h0);
    core_reset_assert();
    hclk_cycles(4);
    ahb_access(STATUS, 1'b0, 32'h0, -1, data, error);
    if (!error)
      fail("STATUS read during rst_n got OKAY, ERROR expected");
    ahb_access(CTRL, 1'b1, 32'h2, -1, data, error);
    if (!error)
      fail("CTRL write during rst_n got OKAY, ERROR expected");
    reg_write(DST_PITCH, 32'h0000_1240);
    reg_expect(DST_PITCH, 32'h0000_1240, "configuration access during rst_n");
    hclk_cycles(8);
    core_release_check("long core reset");
    reg_expect(CTRL, 32'h0, "CTRL after a write during rst_n");
    random_frame("frame after a long core reset", 64, 48, 1'b1);

    // hresetn in each cycle of a core write
    for (int delay = 0; delay < 10; delay++) begin
      reg_write(CTRL, 32'h0);
      fork
        ahb_access(CTRL, 1'b1, 32'h2, -1, data, error);
        begin
          @(posedge hclk);
          repeat (delay + 1)
            @(posedge hclk);
          #(0.3);
          hresetn = 1'b0;
        end
      join
      wait (hresetn === 1'b0);
      #(reset_length());
      @(posedge hclk);
      #(0.1);
      hresetn = 1'b1;
      hclk_cycles(4);
      reg_read(CTRL, data);
      if (data !== 32'h0 && data !== 32'h2)
        fail($sformatf("CTRL reads 0x%08x after hresetn %0d cycles into a write of 0x2", data, delay));
      reg_write(CTRL, 32'h0);
      reg_expect(CTRL, 32'h0, $sformatf("CTRL after hresetn sweep step %0d", delay));
      reg_expect(STATUS, 32'h0, $sformatf("STATUS after hresetn sweep step %0d", delay));
    end

    // rst_n in each cycle of a core read, each followed by a frame
    for (int delay = 0; delay < 10; delay++) begin
      core_reset_in_read(STATUS, "STATUS", delay);
      random_frame($sformatf("frame after rst_n sweep step %0d", delay), 32, 16, delay % 2 == 0);
    end

    // STATUS reads 0 between frames, so CTRL holds BILINEAR for the read
    // data to show whether it is the value from before the reset
    for (int delay = 0; delay < 10; delay++) begin
      reg_write(CTRL, 32'h2);
      core_reset_in_read(CTRL, "CTRL", delay);
    end

    // rst_n in each cycle of a CTRL write
    for (int delay = 0; delay < 10; delay++)
      core_reset_in_write(delay);

    // Port outputs from the fall of each reset
    test_core_reset_ports();
    test_fabric_reset_ports();

    test_reset_sweep();
  endtask

  // The core half answers every request, so an access that rst_n meets ends
  // within the usual access time, and an ERROR takes one cycle more
  function automatic void check_reset_wait(string label, bit error);
    int cycles;
    cycles = u_ahb.last_waits + 1;
    if (clk_period <= 1.0 && cycles > (error ? 9 : 8))
      fail($sformatf("%s: %s after %0d data-phase cycles, at most %0d expected", label,
                     error ? "ERROR" : "OKAY", cycles, error ? 9 : 8));
  endfunction

  // As for the write below, with a read. A read that ends with OKAY returns
  // the value that the register held before the reset.
  task automatic core_reset_in_read(input bit [11:0] offset, input string name, input int delay);
    string     label;
    realtime   fall;
    realtime   done;
    int        edge_count;
    bit [31:0] held;
    bit [31:0] data;
    bit        error;
    label = $sformatf("rst_n %0d hclk cycles into a %s read", delay, name);
    reg_read(offset, held);
    @(posedge hclk);
    #(0.1);
    u_ahb.start_now = 1'b1;
    fork
      begin
        ahb_access(offset, 1'b0, 32'h0, -1, data, error);
        done = $realtime;
      end
      begin
        repeat (delay + 1)
          @(posedge hclk);
        #(0.3);
        fall = $realtime;
        core_reset_assert();
      end
    join
    u_ahb.start_now = 1'b0;
    edge_count = done > fall ? hclk_edges_since(fall, done) : 0;
    note($sformatf("%s: %s with 0x%08x at hclk edge %0d after the fall, 0x%08x before", label, error ? "ERROR" : "OKAY",
                   data, edge_count, held));
    check_reset_wait(label, error);
    if (!error && data !== held)
      fail($sformatf("%s: OKAY with 0x%08x, %s held 0x%08x before the reset", label, data, name, held));
    #(reset_length());
    core_release_check(label);
    reg_expect(offset, 32'h0, label);
  endtask

  // rst_n falls 0.3 ns after hclk edge delay + 1 of a CTRL write. The write
  // ends with OKAY if the core half carried it out before the core reset,
  // and with the two-cycle ERROR otherwise. CTRL reads its reset value after
  // the reset in both cases.
  task automatic core_reset_in_write(input int delay);
    string     label;
    realtime   fall;
    realtime   done;
    int        edge_count;
    bit [31:0] data;
    bit        error;
    label = $sformatf("rst_n %0d hclk cycles into a CTRL write", delay);
    reg_write(CTRL, 32'h0);
    @(posedge hclk);
    #(0.1);
    u_ahb.start_now = 1'b1;
    fork
      begin
        ahb_access(CTRL, 1'b1, 32'h2, -1, data, error);
        done = $realtime;
      end
      begin
        repeat (delay + 1)
          @(posedge hclk);
        #(0.3);
        fall = $realtime;
        core_reset_assert();
      end
    join
    u_ahb.start_now = 1'b0;
    edge_count = done > fall ? hclk_edges_since(fall, done) : 0;
    note($sformatf("%s: %s at hclk edge %0d after the fall", label, error ? "ERROR" : "OKAY", edge_count));
    check_reset_wait(label, error);
    #(reset_length());
    core_release_check(label);
    reg_expect(CTRL, 32'h0, label);
  endtask

  // --------------------------------------------------------------------------
  // Reset sweeps
  // --------------------------------------------------------------------------

  // Every access of a sweep starts in the clk phase of sweep_origin, so one
  // access without reset gives the cycle at which each swept access ends
  realtime   sweep_origin;
  int        sweep_reference;
  bit        sweep_error;
  bit [31:0] sweep_data;
  int        sweep_waits;
  realtime   sweep_fall;
  bit        rate_request_seen;

  always @(posedge clk)
    if (rimg_arvalid === 1'b1)
      rate_request_seen = 1'b1;

  function automatic bit sweep_in_phase(realtime at);
    real cycles;
    real offset;
    cycles = (at - sweep_origin) / clk_period;
    offset = cycles - $floor(cycles + 0.5);
    return offset < 0.002 && offset > -0.002;
  endfunction

  task automatic sweep_align();
    int edges;
    edges = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (edges < 20 && !sweep_in_phase($realtime));
    if (!sweep_in_phase($realtime))
      fail("reset sweep: no hclk edge in the clk phase of the sweep within 20 edges");
    #(0.1);
  endtask

  // A core access started in the sweep's phase, with rst_n (or hresetn when
  // fabric is set) falling delay ns after the address phase is driven
  task automatic sweep_access(input bit [11:0] offset, input bit write, input bit [31:0] value,
                              input real delay, input bit fabric);
    sweep_align();
    u_ahb.start_now = 1'b1;
    fork
      ahb_access(offset, write, value, -1, sweep_data, sweep_error);
      begin
        #(delay);
        sweep_fall = $realtime;
        if (fabric)
          hresetn = 1'b0;
        else
          core_reset_assert();
      end
    join
    u_ahb.start_now = 1'b0;
    sweep_waits = u_ahb.last_waits;
  endtask

  task automatic sweep_reference_access(input bit [11:0] offset, input bit write, input bit [31:0] value);
    @(posedge hclk);
    sweep_origin = $realtime;
    sweep_align();
    u_ahb.start_now = 1'b1;
    ahb_access(offset, write, value, -1, sweep_data, sweep_error);
    u_ahb.start_now = 1'b0;
    sweep_reference = u_ahb.last_waits;
    if (sweep_error)
      fail($sformatf("reset sweep: reference access at 0x%03x got ERROR", offset));
  endtask

  // rst_n held for its minimum length from the fall, then the core-reset
  // indication's crossing into hclk
  task automatic sweep_core_release();
    realtime left;
    left = sweep_fall + core_reset_length() - $realtime;
    if (left > 0.0)
      #(left);
    rst_n = 1'b1;
    hclk_cycles(3);
  endtask

  // hresetn held for its minimum length, released after an hclk edge, with a
  // configuration access in the first cycle
  task automatic sweep_fabric_release(input string label);
    realtime left;
    left = sweep_fall + fabric_reset_length() - $realtime;
    if (left > 0.0)
      #(left);
    fabric_release_access(label);
  endtask

  // The same response at the cycle of an access without reset, ERROR one
  // cycle later, and OKAY never followed by ERROR at a later fall
  function automatic void sweep_judge(string label, bit okay_seen);
    int expected;
    expected = sweep_reference + (sweep_error ? 1 : 0);
    if (sweep_waits != expected)
      fail($sformatf("reset sweep: %s: %s after %0d wait cycles, %0d expected from the access without reset",
                     label, sweep_error ? "ERROR" : "OKAY", sweep_waits, expected));
    if (okay_seen && sweep_error)
      fail($sformatf("reset sweep: %s: ERROR after an OKAY at an earlier fall", label));
  endfunction

  // A frame that stops on the closed launch port once its rate rows are in:
  // BUSY stays set, and the rows give RATE_ERR and CODE_ERR
  bit [31:0] stalled_status;

  task automatic stalled_frame_prepare();
    dispatcher_set(RETURN_IN_ORDER, 0, 0);
    frame_prepare(64, 32, 1'b0);
    rates_fixed(4'h0);
    set_code(tile_index(2, 1), 4'h3);
    frame_load(1);
    stalled_status = STATUS_BUSY;
    if (expect_rate_error())
      stalled_status |= STATUS_RATE_ERR;
    if (expect_code_error())
      stalled_status |= STATUS_CODE_ERR;
  endtask

  task automatic stalled_frame_begin();
    u_checker.frame_begin(1'b0);
    u_dispatcher.frame_begin();
    u_rate.frame_begin();
    rate_request_seen = 1'b0;
  endtask

  task automatic stalled_frame_rows();
    int cycles;
    cycles = 0;
    while (!u_rate.all_rows_read() && cycles < 400) begin
      clk_cycles(4);
      cycles += 4;
    end
    clk_cycles(24);
  endtask

  // rst_n across the wait of a STATUS read of BUSY, RATE_ERR and CODE_ERR,
  // from the address phase's cycle to the end of the access
  task automatic sweep_core_reads();
    string   label;
    int      falls;
    bit      okay_seen;
    real     delay;
    real     error_last;
    real     okay_first;
    stalled_frame_prepare();
    frame_configure();
    stalled_frame_begin();
    reg_write(CTRL, 32'h1);
    stalled_frame_rows();
    sweep_reference_access(STATUS, 1'b0, 32'h0);
    if (sweep_data !== stalled_status)
      fail($sformatf("reset sweep: STATUS reads 0x%08x in the stalled frame, expected 0x%08x", sweep_data, stalled_status));
    falls      = (sweep_reference + 2) * int'(HCLK_PERIOD / SWEEP_STEP);
    okay_seen  = 1'b0;
    error_last = -1.0;
    okay_first = -1.0;
    for (int fall = 0; fall < falls; fall++) begin
      delay = real'(fall) * SWEEP_STEP;
      label = $sformatf("rst_n %0.2f ns into a STATUS read", delay);
      if (fall > 0) begin
        stalled_frame_begin();
        reg_write(CTRL, 32'h1);
        stalled_frame_rows();
      end
      sweep_access(STATUS, 1'b0, 32'h0, delay, 1'b0);
      sweep_judge(label, okay_seen);
      if (!sweep_error && sweep_data !== stalled_status)
        fail($sformatf("reset sweep: %s: OKAY with 0x%08x, STATUS held 0x%08x", label, sweep_data, stalled_status));
      if (sweep_error)
        error_last = delay;
      else if (!okay_seen)
        okay_first = delay;
      okay_seen = okay_seen || !sweep_error;
      sweep_core_release();
    end
    note($sformatf("reset sweep: %0d falls of rst_n in a STATUS read of 0x%08x (%0d wait cycles), ERROR up to %0.2f ns, OKAY from %0.2f ns",
                   falls, stalled_status, sweep_reference, error_last, okay_first));
  endtask

  // rst_n across the wait of a CTRL write of START and BILINEAR into the
  // stalled frame. A write answered with ERROR must have started no frame,
  // and a frame seen from the write's START must come with an OKAY.
  task automatic sweep_core_writes();
    string   label;
    int      falls;
    bit      okay_seen;
    bit      started_seen;
    real     delay;
    real     error_last;
    real     okay_first;
    real     started_first;
    bit [31:0] data;
    stalled_frame_prepare();
    frame_configure();
    stalled_frame_begin();
    sweep_reference_access(CTRL, 1'b1, 32'h3);
    stalled_frame_rows();
    if (!rate_request_seen)
      fail("reset sweep: the reference START read no rate row");
    core_reset(core_reset_length());
    hclk_cycles(3);
    falls         = (sweep_reference + 2) * int'(HCLK_PERIOD / SWEEP_STEP);
    okay_seen     = 1'b0;
    started_seen  = 1'b0;
    error_last    = -1.0;
    okay_first    = -1.0;
    started_first = -1.0;
    for (int fall = 0; fall < falls; fall++) begin
      delay = real'(fall) * SWEEP_STEP;
      label = $sformatf("rst_n %0.2f ns into a CTRL write of START", delay);
      stalled_frame_begin();
      sweep_access(CTRL, 1'b1, 32'h3, delay, 1'b0);
      sweep_judge(label, okay_seen);
      if (sweep_error && rate_request_seen)
        fail($sformatf("reset sweep: %s: ERROR, but the START was carried out and read a rate row", label));
      if (started_seen && !rate_request_seen)
        fail($sformatf("reset sweep: %s: no rate row read, though the START of an earlier fall read one", label));
      if (sweep_error)
        error_last = delay;
      else if (!okay_seen)
        okay_first = delay;
      if (rate_request_seen && !started_seen)
        started_first = delay;
      okay_seen    = okay_seen || !sweep_error;
      started_seen = started_seen || rate_request_seen;
      sweep_core_release();
      if (fall % 8 == 0) begin
        reg_read(CTRL, data);
        if (data !== 32'h0)
          fail($sformatf("reset sweep: %s: CTRL reads 0x%08x after the reset", label, data));
      end
    end
    // A START carried out at the fall's second clk edge starts the rate
    // reader only after the core reset, and the port shows a rate request
    // only if it rises before the fall, not in the three clk edges between
    // the fall and the synchronized reset. Up to six clk cycles of falls
    // therefore end with OKAY and no rate row.
    if (okay_first < 0.0 || started_first < 0.0 || started_first - okay_first > 6.0 * clk_period + SWEEP_STEP)
      fail($sformatf("reset sweep: CTRL write: OKAY from a fall at %0.2f ns, a rate row read from %0.2f ns",
                     okay_first, started_first));
    note($sformatf("reset sweep: %0d falls of rst_n in a CTRL write of START (%0d wait cycles), ERROR up to %0.2f ns, OKAY from %0.2f ns, rate row read from %0.2f ns",
                   falls, sweep_reference, error_last, okay_first, started_first));
  endtask

  // hresetn in each clk phase of an idle crossing. The last core access is
  // a STATUS write that clears every sticky bit, and RATE_ERR and CODE_ERR
  // set after it, so a repeated write shows as a lost bit. The crossing
  // toggles once an access, so the extra read changes its parity.
  task automatic sweep_fabric_idle();
    string     label;
    real       delay;
    int        phases;
    bit [31:0] data;
    phases = int'(clk_period / SWEEP_STEP);
    stalled_frame_prepare();
    for (int phase = 0; phase < phases; phase++)
      for (int extra = 0; extra < 2; extra++) begin
        delay = real'(phase) * SWEEP_STEP;
        label = $sformatf("hresetn %0.2f ns after a clk edge, idle crossing, %s access count",
                          delay, extra == 1 ? "other" : "one");
        core_reset(core_reset_length());
        hclk_cycles(3);
        frame_configure();
        rate_port_set(100, 0, 0);
        stalled_frame_begin();
        reg_write(CTRL, 32'h3);
        if (extra == 1)
          reg_read(TILES_DONE, data);
        reg_write(STATUS, STATUS_STICKY);
        rate_port_set(100, 100, 0);
        stalled_frame_rows();
        @(posedge clk);
        #(delay);
        sweep_fall = $realtime;
        hresetn    = 1'b0;
        sweep_fabric_release(label);
        reg_read(STATUS, data);
        if (data !== stalled_status)
          fail($sformatf("reset sweep: %s: STATUS reads 0x%08x, 0x%08x set after the last write", label, data, stalled_status));
        reg_read(CTRL, data);
        if (data !== 32'h2)
          fail($sformatf("reset sweep: %s: CTRL reads 0x%08x, 0x00000002 written", label, data));
      end
    note($sformatf("reset sweep: %0d falls of hresetn in an idle crossing, STATUS 0x%08x set after the last write",
                   2 * phases, stalled_status));
  endtask

  // Frame of the hresetn write sweep, in which every configuration register
  // holds a distinct non-zero value
  localparam int        SWEEP_WIDTH       = 36;
  localparam int        SWEEP_HEIGHT      = 20;
  localparam bit [31:0] SWEEP_RATE_BASE   = 32'h1357_9B80;
  localparam bit [31:0] SWEEP_RATE_PITCH  = 32'h0000_0A80;
  localparam bit [31:0] SWEEP_DST_BASE    = 32'h2468_ACE0;
  localparam bit [31:0] SWEEP_DST_PITCH   = 32'h0000_0360;
  localparam int        SWEEP_FRAME_LIMIT = 2000;

  task automatic sweep_frame_prepare();
    frame_prepare(SWEEP_WIDTH, SWEEP_HEIGHT, 1'b0);
    frame_addresses(SWEEP_RATE_BASE, SWEEP_RATE_PITCH, SWEEP_DST_BASE, SWEEP_DST_PITCH);
    rates_fixed(4'hA);
    frame_load(0);
  endtask

  task automatic sweep_frame_begin();
    u_checker.frame_begin(1'b0);
    u_edge.frame_samples.delete();
    u_dispatcher.frame_begin();
    u_rate.frame_begin();
    rate_request_seen = 1'b0;
  endtask

  // The rate slave checks each row's address and length and the block
  // checker each block's address, against the configured values. DONE before
  // the last block is what a START that copied cleared configuration gives,
  // since a frame of width or height 0 ends at once.
  task automatic sweep_frame_finish(input string label, input bit [31:0] status);
    bit [31:0] tiles;
    bit        ended;
    ended = 1'b1;
    while (!u_checker.frame_complete() && ended) begin
      if ((status & STATUS_DONE) != 0) begin
        fail($sformatf("reset sweep: %s: STATUS 0x%08x with %0d of %0d blocks of the %0dx%0d frame written",
                       label, status, u_checker.blocks_written, u_checker.blocks_expected, frame_width, frame_height));
        ended = 1'b0;
      end else if (u_checker.cycle - u_checker.last_progress > longint'(SWEEP_FRAME_LIMIT)) begin
        fail($sformatf("reset sweep: %s: no block for %0d clk cycles, %0d of %0d written", label,
                       SWEEP_FRAME_LIMIT, u_checker.blocks_written, u_checker.blocks_expected));
        ended = 1'b0;
      end else begin
        clk_cycles(16);
        reg_read(STATUS, status);
      end
    end

    // DONE follows the last block by a few cycles
    for (int poll = 0; poll < 20 && ended && (status & STATUS_DONE) == 0; poll++)
      reg_read(STATUS, status);
    if (ended && status !== STATUS_DONE)
      fail($sformatf("reset sweep: %s: STATUS 0x%08x after the last block, 0x%08x expected", label, status, STATUS_DONE));
    if (ended) begin
      reg_read(TILES_DONE, tiles);
      if (tiles != 32'(tile_count()))
        fail($sformatf("reset sweep: %s: TILES_DONE reads %0d, the frame has %0d tiles", label, tiles, tile_count()));
      if (!u_rate.all_rows_read())
        fail($sformatf("reset sweep: %s: not every rate row was read", label));
      for (int wait_cycles = 0; wait_cycles < SWEEP_FRAME_LIMIT && !u_dispatcher.idle(); wait_cycles += 4)
        clk_cycles(4);
      if (!u_checker.all_tiles_returned())
        fail($sformatf("reset sweep: %s: not every tile returned its beats", label));
    end
    u_checker.frame_end();
    u_rate.frame_active = 1'b0;

    // A frame left running would refuse the next START
    if (!ended) begin
      core_reset(core_reset_length());
      hclk_cycles(3);
    end
  endtask

  // hresetn across the wait of a CTRL write of START over BILINEAR, with the
  // sweep's frame configured before each write because the fabric reset
  // clears the configuration. The write is carried out with its data (CTRL 0
  // and the frame run from the configured values) or not at all (CTRL 0x2,
  // STATUS 0 and no rate row read).
  task automatic sweep_fabric_writes();
    string     label;
    int        falls;
    int        carried;
    real       delay;
    bit [31:0] control;
    bit [31:0] status;
    core_reset(core_reset_length());
    hclk_cycles(3);
    sweep_frame_prepare();
    frame_configure();
    reg_write(STATUS, STATUS_STICKY);
    reg_write(CTRL, 32'h2);
    sweep_frame_begin();
    sweep_reference_access(CTRL, 1'b1, 32'h1);
    reg_read(STATUS, status);
    sweep_frame_finish("reference START", status);
    falls   = (sweep_reference + 2) * int'(HCLK_PERIOD / SWEEP_STEP);
    carried = 0;
    for (int fall = 0; fall < falls; fall++) begin
      delay = real'(fall) * SWEEP_STEP;
      label = $sformatf("hresetn %0.2f ns into a CTRL write of START", delay);
      frame_configure();
      reg_write(STATUS, STATUS_STICKY);
      reg_write(CTRL, 32'h2);
      sweep_frame_begin();
      sweep_access(CTRL, 1'b1, 32'h1, delay, 1'b1);
      sweep_fabric_release(label);
      reg_read(CTRL, control);
      reg_read(STATUS, status);
      if (control === 32'h0 && (status === STATUS_BUSY || status === STATUS_DONE)) begin
        carried++;
        sweep_frame_finish(label, status);
      end else if (control === 32'h2 && status === 32'h0) begin
        if (rate_request_seen)
          fail($sformatf("reset sweep: %s: CTRL keeps 0x%08x, but a rate row was read", label, control));
        u_checker.frame_end();
        u_rate.frame_active = 1'b0;
      end else begin
        fail($sformatf("reset sweep: %s: CTRL 0x%08x and STATUS 0x%08x, neither the write of 0x1 nor none",
                       label, control, status));
        u_checker.frame_end();
        u_rate.frame_active = 1'b0;
        core_reset(core_reset_length());
        hclk_cycles(3);
      end
    end
    note($sformatf("reset sweep: %0d falls of hresetn in a CTRL write (%0d wait cycles), %0d carried out, each a %0dx%0d frame at the configured addresses",
                   falls, sweep_reference, carried, frame_width, frame_height));
  endtask

  // Both resets at once across one hclk cycle of a waiting STATUS read, each
  // held for its minimum length. hresetn is released first, with a
  // configuration access in the first cycle after it, then rst_n, with
  // STATUS read back to back from the first cycle after it.
  task automatic sweep_both();
    string     label;
    int        falls;
    real       delay;
    realtime   left;
    bit [31:0] data;
    falls = int'(HCLK_PERIOD / SWEEP_STEP);
    sweep_reference_access(STATUS, 1'b0, 32'h0);
    for (int fall = 0; fall < falls; fall++) begin
      delay = HCLK_PERIOD + real'(fall) * SWEEP_STEP;
      label = $sformatf("both resets %0.2f ns into a STATUS read", delay);
      reg_write(CTRL, 32'h2);
      fork
        sweep_access(STATUS, 1'b0, 32'h0, delay, 1'b0);
        begin
          wait (rst_n === 1'b0);
          hresetn = 1'b0;
        end
      join
      sweep_fabric_release(label);

      // A wait on $realtime here does not compile in the sign-off bench
      // build (Verilator with split functions), so the rest of the core
      // reset is a computed delay
      left = sweep_fall + core_reset_length() - $realtime;
      if (left > 0.0)
        #(left);
      core_release_check(label);
      reg_expect(CTRL, 32'h0, label);
      reg_write(CTRL, 32'h2);
      reg_expect(CTRL, 32'h2, label);
    end
    note($sformatf("reset sweep: %0d falls of both resets in a STATUS read", falls));
  endtask

  task automatic test_reset_sweep();
    quiet_ports();
    sweep_core_reads();
    sweep_core_writes();
    sweep_fabric_idle();
    quiet_ports();
    sweep_fabric_writes();
    quiet_ports();
    sweep_both();
    quiet_ports();
  endtask

  // --------------------------------------------------------------------------
  // Test edge_halves
  // --------------------------------------------------------------------------

  // A W = 1 tile under a tile of W and H of 2 or more, with each tile's beats
  // returned 30 cycles apart and every port ready. Where the image ends in
  // slice 1's columns or in the lower tile's first coarse row, slice 1's
  // block of that row needs only the first half of the row, and the block
  // checker holds it to the latency limit from that half's beat. The last
  // frame has column 8 inside the image, so its upper band needs the second
  // half. The frame end waits for the last beat, because with spaced beats
  // the blocks can be written long before it and DONE follows the beat. The
  // edges run ends with these frames.
  task automatic lower_tile_frame(input string label, input int width, input int height,
                                  input bit [3:0] upper, input bit [3:0] lower);
    frame_prepare(width, height, 1'b1);
    for (int x = 0; x < tiles_x; x++) begin
      set_code(tile_index(x, 0), upper);
      set_code(tile_index(x, 1), lower);
    end
    frame_load(0);
    frame_configure();
    frame_start();
    do
      clk_cycles(16);
    while (!u_checker.all_tiles_returned());
    frame_finish(label);
  endtask

  task automatic test_edge_halves();
    quiet_ports();
    u_dispatcher.beat_spacing = 30;
    lower_tile_frame("right edge at column 4, 1x1 under 4x2", 5, 32, 4'h6, 4'h0);
    lower_tile_frame("bottom edge at row 16, 1x2 under 2x2", 16, 17, 4'h5, 4'h4);
    lower_tile_frame("right edge at column 7, 1x4 under 4x4", 8, 32, 4'hA, 4'h8);
    lower_tile_frame("right edge at column 21, 1x1 under 2x2", 22, 32, 4'h5, 4'h0);
    lower_tile_frame("bottom edge at row 16, 1x1 under 4x4", 16, 17, 4'hA, 4'h0);
    lower_tile_frame("bottom edge at row 19, 1x4 under 2x4", 16, 20, 4'h9, 4'h8);
    lower_tile_frame("corner at (6, 17), 1x2 under 4x2", 7, 18, 4'h6, 4'h4);
    lower_tile_frame("column 8 inside, 1x1 under 4x2", 9, 32, 4'h6, 4'h0);
    u_dispatcher.beat_spacing = 0;
  endtask

  // --------------------------------------------------------------------------
  // Test pressure_end
  // --------------------------------------------------------------------------

  // Write port 1 is not ready for a few cycles in every 47, counted from
  // the frame's preparation, while the beats come at full rate. A block
  // whose last beat is accepted after the end of back-pressure is held to
  // the latency limit by the block checker, and each frame must have such
  // blocks. The random run ends with these frames.
  task automatic pressure_frame(input string label, input int width, input int height,
                                input bit bilinear, input bit [3:0] code, input int low_cycles);
    u_sink1.stall_period = 47;
    u_sink1.stall_length = low_cycles;
    u_sink1.stall_phase  = int'(u_sink1.cycle % 47);
    simple_frame($sformatf("%s, wb1_ready low %0d in 47", label, low_cycles), width, height, bilinear, code);
    if (u_checker.judged_blocks == 0)
      fail($sformatf("%s: no block judged after back-pressure", label));
    u_sink1.stall_period = 0;
  endtask

  task automatic test_pressure_end();
    quiet_ports();
    pressure_frame("128 x 32 4x2 nearest", 128, 32, 1'b0, 4'h6, 5);
    pressure_frame("128 x 32 4x2 bilinear", 128, 32, 1'b1, 4'h6, 3);
    pressure_frame("128 x 32 4x4 nearest", 128, 32, 1'b0, 4'hA, 8);
    pressure_frame("128 x 32 2x2 bilinear", 128, 32, 1'b1, 4'h5, 6);
    pressure_frame("256 x 64 2x2 nearest", 256, 64, 1'b0, 4'h5, 4);
    pressure_frame("256 x 64 4x4 bilinear", 256, 64, 1'b1, 4'hA, 7);
    pressure_frame("256 x 64 4x4 nearest", 256, 64, 1'b0, 4'hA, 5);
    pressure_frame("256 x 64 4x2 bilinear", 256, 64, 1'b1, 4'h6, 8);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  // The resets test starts with both resets high and noise on the inputs
  initial begin
    rst_n     = $test$plusargs("test=resets") ? 1'b1 : 1'b0;
    hresetn   = rst_n;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    #(0.002);
    u_ahb.reseed(seed);
    u_rate.reseed(seed);
    u_dispatcher.reseed(seed);
    u_sink0.reseed(seed);
    u_sink1.reseed(seed);
    u_sink2.reseed(seed);
    u_sink3.reseed(seed);
    sample_style = 0;
    $timeformat(-9, 1, " ns", 10);
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, hclk phase %0.3f ns",
                   test_name, seed, clk_period, hclk_phase));

    if (test_name != "resets") begin
      power_on();
      core_release_wait();
    end
    case (test_name)
      "workload":           test_workload();
      "random":             test_random();
      "edges":              test_edges();
      "wide":               test_wide();
      "right_first":        test_right_first();
      "slots32":            test_slots32();
      "narrow":             test_narrow();
      "tall":               test_tall();
      "rate_1x4":           test_rate_1x4();
      "resets":             test_resets();
      "reset_sweep":        test_reset_sweep();
      "core_reset_ports":   test_core_reset_ports();
      "fabric_reset_ports": test_fabric_reset_ports();
      "registers":          test_registers();
      "errors":             test_errors();
      "round_trip":         test_round_trip();
      "edge_halves":        test_edge_halves();
      "pressure_end":       test_pressure_end();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // The core-reset indication needs a few hclk cycles after power-on
  task automatic core_release_wait();
    hclk_cycles(6);
  endtask

endmodule
