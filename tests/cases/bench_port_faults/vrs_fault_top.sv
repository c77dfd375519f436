// ============================================================================
// vrs_fault_top.sv    vrs_top with port faults, for bench self-checks
// ============================================================================

`timescale 1ns / 1ps

// The design's own top is compiled as vrs_top_core by the fault script. This
// module takes its place under the testbench and spoils one port behaviour,
// chosen by +fault=N, so that each check of the bench is seen to fail.

module vrs_top #(
  parameter int unsigned SLICE_CHAINS = 24,
  parameter int unsigned TOP_CHAINS   = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hclk,
  input  logic                                  hresetn,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [4*SLICE_CHAINS+TOP_CHAINS-1:0]  scan_in,
  output logic [4*SLICE_CHAINS+TOP_CHAINS-1:0]  scan_out,

  // Shader return
  input  logic                                  ret_valid,
  output logic                                  ret_ready,
  input  logic [31:0]                           ret_tag,
  input  logic [255:0]                          ret_data,

  // Launch
  output logic                                  launch_valid,
  input  logic                                  launch_ready,
  output logic [63:0]                           launch_desc,

  // Rate image, AXI4 read
  output logic                                  rimg_arvalid,
  input  logic                                  rimg_arready,
  output logic [31:0]                           rimg_araddr,
  output logic [7:0]                            rimg_arlen,
  output logic [2:0]                            rimg_arsize,
  output logic [1:0]                            rimg_arburst,
  input  logic                                  rimg_rvalid,
  output logic                                  rimg_rready,
  input  logic [127:0]                          rimg_rdata,
  input  logic [1:0]                            rimg_rresp,
  input  logic                                  rimg_rlast,

  // Register port, AHB-Lite on hclk
  input  logic                                  ahb_hsel,
  input  logic [11:0]                           ahb_haddr,
  input  logic [1:0]                            ahb_htrans,
  input  logic                                  ahb_hwrite,
  input  logic [2:0]                            ahb_hsize,
  input  logic [31:0]                           ahb_hwdata,
  input  logic                                  ahb_hready,
  output logic                                  ahb_hreadyout,
  output logic [31:0]                           ahb_hrdata,
  output logic                                  ahb_hresp,

  // Write-back, one port per slice
  output logic                                  wb0_valid,
  input  logic                                  wb0_ready,
  output logic [31:0]                           wb0_addr,
  output logic [255:0]                          wb0_data,
  output logic [31:0]                           wb0_strb,
  output logic                                  wb1_valid,
  input  logic                                  wb1_ready,
  output logic [31:0]                           wb1_addr,
  output logic [255:0]                          wb1_data,
  output logic [31:0]                           wb1_strb,
  output logic                                  wb2_valid,
  input  logic                                  wb2_ready,
  output logic [31:0]                           wb2_addr,
  output logic [255:0]                          wb2_data,
  output logic [31:0]                           wb2_strb,
  output logic                                  wb3_valid,
  input  logic                                  wb3_ready,
  output logic [31:0]                           wb3_addr,
  output logic [255:0]                          wb3_data,
  output logic [31:0]                           wb3_strb
);


  // --------------------------------------------------------------------------
  // Fault selection
  // --------------------------------------------------------------------------

  int fault;

  initial begin
    fault = 0;
    if ($value$plusargs("fault=%d", fault))
      $display("fault %0d injected", fault);
  end

  // --------------------------------------------------------------------------
  // Core outputs
  // --------------------------------------------------------------------------

  logic                 core_ret_valid;
  logic                 core_ret_ready;
  logic                 core_launch_valid;
  logic [63:0]          core_launch_desc;
  logic                 core_arvalid;
  logic [31:0]          core_araddr;
  logic [7:0]           core_arlen;
  logic [2:0]           core_arsize;
  logic [1:0]           core_arburst;
  logic                 core_rready;
  logic                 core_hreadyout;
  logic [31:0]          core_hrdata;
  logic                 core_hresp;
  logic [159:0]         core_scan_out;
  logic [3:0]           core_wb_valid;
  logic [3:0]           core_wb_ready;
  logic [3:0][31:0]     core_wb_addr;
  logic [3:0][255:0]    core_wb_data;
  logic [3:0][31:0]     core_wb_strb;

  logic [3:0]           port_valid;
  logic [3:0]           port_ready;
  logic [3:0][31:0]     port_addr;
  logic [3:0][255:0]    port_data;
  logic [3:0][31:0]     port_strb;

  vrs_top_core u_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (core_scan_out),
    .ret_valid     (core_ret_valid),
    .ret_ready     (core_ret_ready),
    .ret_tag       (ret_tag),
    .ret_data      (ret_data),
    .launch_valid  (core_launch_valid),
    .launch_ready  (launch_ready),
    .launch_desc   (core_launch_desc),
    .rimg_arvalid  (core_arvalid),
    .rimg_arready  (rimg_arready),
    .rimg_araddr   (core_araddr),
    .rimg_arlen    (core_arlen),
    .rimg_arsize   (core_arsize),
    .rimg_arburst  (core_arburst),
    .rimg_rvalid   (rimg_rvalid),
    .rimg_rready   (core_rready),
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
    .ahb_hreadyout (core_hreadyout),
    .ahb_hrdata    (core_hrdata),
    .ahb_hresp     (core_hresp),
    .wb0_valid     (core_wb_valid[0]),
    .wb0_ready     (core_wb_ready[0]),
    .wb0_addr      (core_wb_addr[0]),
    .wb0_data      (core_wb_data[0]),
    .wb0_strb      (core_wb_strb[0]),
    .wb1_valid     (core_wb_valid[1]),
    .wb1_ready     (core_wb_ready[1]),
    .wb1_addr      (core_wb_addr[1]),
    .wb1_data      (core_wb_data[1]),
    .wb1_strb      (core_wb_strb[1]),
    .wb2_valid     (core_wb_valid[2]),
    .wb2_ready     (core_wb_ready[2]),
    .wb2_addr      (core_wb_addr[2]),
    .wb2_data      (core_wb_data[2]),
    .wb2_strb      (core_wb_strb[2]),
    .wb3_valid     (core_wb_valid[3]),
    .wb3_ready     (core_wb_ready[3]),
    .wb3_addr      (core_wb_addr[3]),
    .wb3_data      (core_wb_data[3]),
    .wb3_strb      (core_wb_strb[3])
  );

  // --------------------------------------------------------------------------
  // Traffic counters
  // --------------------------------------------------------------------------

  int           blocks;
  int           cycle;
  logic [11:0]  read_address;
  logic         read_phase;
  logic [31:0]  replay_addr;
  logic [255:0] replay_data;
  logic [31:0]  replay_strb;
  logic         replay;

  initial begin
    blocks     = 0;
    cycle      = 0;
    read_phase = 1'b0;
    replay     = 1'b0;
  end

  assign port_ready = {wb3_ready, wb2_ready, wb1_ready, wb0_ready};

  always @(posedge clk) begin
    cycle  <= cycle + 1;
    replay <= 1'b0;
    for (int port = 0; port < 4; port++)
      if (port_valid[port] && port_ready[port])
        blocks <= blocks + 1;
    if (fault == 17 && port_valid[2] && port_ready[2] && blocks >= 600 && blocks < 604) begin
      replay      <= 1'b1;
      replay_addr <= port_addr[2];
      replay_data <= port_data[2];
      replay_strb <= port_strb[2];
    end
  end

  always @(posedge hclk)
    if (ahb_hready) begin
      read_address <= ahb_haddr;
      read_phase   <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end

  // --------------------------------------------------------------------------
  // Faults
  // --------------------------------------------------------------------------

  always_comb begin
    core_ret_valid = ret_valid;
    core_wb_ready  = port_ready;
    port_valid     = core_wb_valid;
    port_addr      = core_wb_addr;
    port_data      = core_wb_data;
    port_strb      = core_wb_strb;
    ret_ready      = core_ret_ready;
    launch_valid   = core_launch_valid;
    launch_desc    = core_launch_desc;
    rimg_arvalid   = core_arvalid;
    rimg_araddr    = core_araddr;
    rimg_arlen     = core_arlen;
    rimg_arsize    = core_arsize;
    rimg_arburst   = core_arburst;
    rimg_rready    = core_rready;
    ahb_hreadyout  = core_hreadyout;
    ahb_hrdata     = core_hrdata;
    ahb_hresp      = core_hresp;
    scan_out       = core_scan_out;
    case (fault)
      // wb0 and wb1 swapped
      1: begin
        port_valid[1:0]    = {core_wb_valid[0], core_wb_valid[1]};
        port_addr[1:0]     = {core_wb_addr[0], core_wb_addr[1]};
        port_data[1:0]     = {core_wb_data[0], core_wb_data[1]};
        port_strb[1:0]     = {core_wb_strb[0], core_wb_strb[1]};
        core_wb_ready[1:0] = {port_ready[0], port_ready[1]};
      end
      // one strobe bit flipped
      2: if (blocks == 300)
        port_strb[2][5] = ~core_wb_strb[2][5];
      // one data bit flipped
      3: if (blocks == 400)
        port_data[3][77] = ~core_wb_data[3][77];
      // one address moved
      4: if (blocks == 500)
        port_addr[1] = core_wb_addr[1] + 32'd128;
      // reserved descriptor bit set
      5: launch_desc[40] = 1'b1;
      // rate field of column 3 changed
      6: if (core_launch_desc[12:5] == 8'd3)
        launch_desc[24:21] = core_launch_desc[24:21] ^ 4'h1;
      // one block dropped
      7: if (blocks == 200) begin
        port_valid[2]    = 1'b0;
        core_wb_ready[2] = 1'b1;
      end
      // ret_ready high in reset
      8: if (!rst_n)
        ret_ready = 1'b1;
      // STATUS reads DONE
      9: if (read_phase && read_address == 12'h004 && core_hreadyout)
        ahb_hrdata = core_hrdata | 32'h2;
      // wrong burst size
      10: rimg_arsize = 3'd3;
      // burst address moved
      11: rimg_araddr = core_araddr + 32'd16;
      // launch_valid dropped
      12: if (core_launch_valid && cycle % 7 == 3)
        launch_valid = 1'b0;
      // wb3 stalled internally
      13: if (cycle % 3 == 0) begin
        core_wb_ready[3] = 1'b0;
        port_valid[3]    = 1'b0;
      end
      // one-cycle ERROR response
      14: if (core_hresp && !core_hreadyout)
        ahb_hresp = 1'b0;
      // TILES_DONE off by one
      15: if (read_phase && read_address == 12'h01C && core_hreadyout)
        ahb_hrdata = core_hrdata + 32'd1;
      // ID bit flipped
      16: if (read_phase && read_address == 12'h020 && core_hreadyout)
        ahb_hrdata = core_hrdata ^ 32'h100;
      // block written twice
      17: if (replay) begin
        port_valid[2]    = 1'b1;
        port_addr[2]     = replay_addr;
        port_data[2]     = replay_data;
        port_strb[2]     = replay_strb;
        core_wb_ready[2] = 1'b0;
      end
      // every tile on slot 0
      18: launch_desc[4:0] = 5'd0;
      // TILES_DONE read hangs
      19: if (read_phase && read_address == 12'h01C)
        ahb_hreadyout = 1'b0;
      // return port stops
      20: if (blocks > 300) begin
        core_ret_valid = 1'b0;
        ret_ready      = 1'b0;
      end
      // wb0_valid falls while waiting
      21: if (core_wb_valid[0] && !port_ready[0] && cycle % 5 == 0) begin
        port_valid[0]    = 1'b0;
        core_wb_ready[0] = 1'b0;
      end
      default: ;
    endcase
  end

  assign wb0_valid = port_valid[0];
  assign wb0_addr  = port_addr[0];
  assign wb0_data  = port_data[0];
  assign wb0_strb  = port_strb[0];
  assign wb1_valid = port_valid[1];
  assign wb1_addr  = port_addr[1];
  assign wb1_data  = port_data[1];
  assign wb1_strb  = port_strb[1];
  assign wb2_valid = port_valid[2];
  assign wb2_addr  = port_addr[2];
  assign wb2_data  = port_data[2];
  assign wb2_strb  = port_strb[2];
  assign wb3_valid = port_valid[3];
  assign wb3_addr  = port_addr[3];
  assign wb3_data  = port_data[3];
  assign wb3_strb  = port_strb[3];

endmodule
