// ----------------------------------------------------------------------------
// vrs_regs_core.sv   core registers and core half of crossing
// ----------------------------------------------------------------------------
module vrs_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,

  // Crossing from the register port
  input  logic        xreq_toggle,
  input  logic        xreq_write,
  input  logic [3:0]  xreq_offset,
  input  logic [31:0] xreq_wdata,
  output logic        xack_toggle,
  output logic [31:0] xack_rdata,
  output logic        xack_performed,

  // Fabric configuration
  input  logic [12:0] cfg_width,
  input  logic [12:0] cfg_height,
  input  logic [31:7] cfg_rate_base,
  input  logic [31:7] cfg_rate_pitch,
  input  logic [31:5] cfg_dst_base,
  input  logic [31:5] cfg_dst_pitch,

  // Frame control
  output logic        frame_start,
  output logic        frame_busy,
  output logic        frame_bilinear,
  output logic [12:0] frame_width,
  output logic [12:0] frame_height,
  output logic [31:7] frame_rate_base,
  output logic [31:7] frame_rate_pitch,
  output logic [31:5] frame_dst_base,
  output logic [31:5] frame_dst_pitch,

  // Events
  input  logic        frame_done,
  input  logic        tile_done,
  input  logic        set_rate_err,
  input  logic        set_code_err,
  input  logic        set_stray
);

  localparam logic [3:0] OFFSET_CTRL       = 4'h0;
  localparam logic [3:0] OFFSET_STATUS     = 4'h1;
  localparam logic [3:0] OFFSET_TILES_DONE = 4'h7;

  logic        req_sync;
  logic        req_seen;
  logic        execute;

  logic        execute_write;
  logic        write_ctrl;
  logic        write_status;
  logic        start_request;
  logic        start_accepted;
  logic        empty_frame;

  logic        bilinear;
  logic        status_done;
  logic        status_rate_err;
  logic        status_code_err;
  logic        status_stray;
  logic [15:0] tiles_done;
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  // The handshake state takes the crossing reset alone and is kept through a
  // core reset, so no acknowledge toggles while a core reset crosses.
  vrs_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk     (clk),
    .rst_n   (fabric_rst_n),
    .async_in(xreq_toggle),
    .sync_out(req_sync)
  );

  // Detect, then execute one cycle later from the held request fields
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      req_seen <= 1'b0;
      execute  <= 1'b0;
    end else begin
      req_seen <= req_sync;
      execute  <= (req_sync != req_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------
  // Every request is answered. The access is performed if the core reset,
  // which resets the core registers on the same edge, is not asserted at
  // the edge on which the core half acts; the flag is held with the data.
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      xack_toggle    <= 1'b0;
      xack_rdata     <= '0;
      xack_performed <= 1'b0;
    end else if (execute) begin
      xack_toggle    <= ~xack_toggle;
      xack_rdata     <= read_value;
      xack_performed <= rst_n;
    end
  end

  always_comb begin
    case (xreq_offset)
      OFFSET_CTRL:       read_value = {30'd0, bilinear, 1'b0};
      OFFSET_STATUS:     read_value = {27'd0, status_stray, status_code_err, status_rate_err, status_done, frame_busy};
      OFFSET_TILES_DONE: read_value = {16'd0, tiles_done};
      default:           read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  // The fabric side clears the request fields only two hclk edges after
  // hresetn falls, by when the crossing reset has asserted here; gating
  // with it keeps a request about to execute from writing after that.
  assign execute_write  = execute & fabric_rst_n & xreq_write;
  assign write_ctrl     = execute_write & (xreq_offset == OFFSET_CTRL);
  assign write_status   = execute_write & (xreq_offset == OFFSET_STATUS);
  assign start_request  = write_ctrl & xreq_wdata[0];
  assign start_accepted = start_request & ~frame_busy;
  assign empty_frame    = (cfg_width == 13'd0) | (cfg_height == 13'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bilinear <= 1'b0;
    end else if (write_ctrl) begin
      bilinear <= xreq_wdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Frame start
  // --------------------------------------------------------------------------
  // An empty frame sets DONE at once and sends no frame_start, so the units
  // downstream keep the previous frame's copy and never see it. The BILINEAR
  // bit of the starting write is the one captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start      <= 1'b0;
      frame_busy       <= 1'b0;
      frame_bilinear   <= 1'b0;
      frame_width      <= '0;
      frame_height     <= '0;
      frame_rate_base  <= '0;
      frame_rate_pitch <= '0;
      frame_dst_base   <= '0;
      frame_dst_pitch  <= '0;
    end else begin
      frame_start <= start_accepted & ~empty_frame;
      if (start_accepted && !empty_frame) begin
        frame_busy       <= 1'b1;
        frame_bilinear   <= xreq_wdata[1];
        frame_width      <= cfg_width;
        frame_height     <= cfg_height;
        frame_rate_base  <= cfg_rate_base;
        frame_rate_pitch <= cfg_rate_pitch;
        frame_dst_base   <= cfg_dst_base;
        frame_dst_pitch  <= cfg_dst_pitch;
      end else if (frame_done) begin
        frame_busy       <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // A set in the same cycle as a write-1-to-clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done     <= 1'b0;
      status_rate_err <= 1'b0;
      status_code_err <= 1'b0;
      status_stray    <= 1'b0;
    end else begin
      if ((start_accepted && empty_frame) || (frame_done && frame_busy)) begin
        status_done <= 1'b1;
      end else if (start_accepted || (write_status && xreq_wdata[1])) begin
        status_done <= 1'b0;
      end

      if (set_rate_err) begin
        status_rate_err <= 1'b1;
      end else if (write_status && xreq_wdata[2]) begin
        status_rate_err <= 1'b0;
      end

      if (set_code_err) begin
        status_code_err <= 1'b1;
      end else if (write_status && xreq_wdata[3]) begin
        status_code_err <= 1'b0;
      end

      if (set_stray) begin
        status_stray <= 1'b1;
      end else if (write_status && xreq_wdata[4]) begin
        status_stray <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile counter
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_done <= '0;
    end else if (start_accepted) begin
      tiles_done <= '0;
    end else if (tile_done) begin
      tiles_done <= tiles_done + 16'd1;
    end
  end

  logic unused_wdata;
  assign unused_wdata = ^xreq_wdata[31:5];

endmodule
