// ----------------------------------------------------------------------------
// vrs_regs.sv   AHB-Lite register port, fabric half of crossing
// ----------------------------------------------------------------------------
module vrs_regs (
  input  logic        hclk,
  // The fabric reset is released on hclk; its late copy clears the
  // acknowledge synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_in_reset,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Configuration
  output logic [12:0] cfg_width,
  output logic [12:0] cfg_height,
  output logic [31:7] cfg_rate_base,
  output logic [31:7] cfg_rate_pitch,
  output logic [31:5] cfg_dst_base,
  output logic [31:5] cfg_dst_pitch,

  // Crossing to the core registers
  output logic        xreq_toggle,
  output logic        xreq_write,
  output logic [3:0]  xreq_offset,
  output logic [31:0] xreq_wdata,
  input  logic        xack_toggle,
  input  logic [31:0] xack_rdata,
  input  logic        xack_performed
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [3:0]  OFFSET_CTRL       = 4'h0;
  localparam logic [3:0]  OFFSET_STATUS     = 4'h1;
  localparam logic [3:0]  OFFSET_IMG_SIZE   = 4'h2;
  localparam logic [3:0]  OFFSET_RATE_BASE  = 4'h3;
  localparam logic [3:0]  OFFSET_RATE_PITCH = 4'h4;
  localparam logic [3:0]  OFFSET_DST_BASE   = 4'h5;
  localparam logic [3:0]  OFFSET_DST_PITCH  = 4'h6;
  localparam logic [3:0]  OFFSET_TILES_DONE = 4'h7;
  localparam logic [3:0]  OFFSET_ID         = 4'h8;
  localparam logic [31:0] ID_VALUE          = 32'h5652_5301;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_LAUNCH,
    STATE_WAIT_ACK,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;

  logic        address_phase;
  logic        mapped;
  logic [3:0]  offset;
  logic        core_access;
  logic        slave_ready;
  logic        slave_error;

  logic        config_write;
  logic [3:0]  config_offset;

  logic        ack_sync;
  logic        ack_arrived;
  logic [1:0]  hresetn_delay;
  logic        hresetn_late;

  logic [12:0] width_next;
  logic [12:0] height_next;
  logic [31:7] rate_base_next;
  logic [31:7] rate_pitch_next;
  logic [31:5] dst_base_next;
  logic [31:5] dst_pitch_next;
  logic [31:0] config_rdata;

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & ((state == STATE_IDLE) | (state == STATE_ERROR_SECOND));
  assign offset        = ahb_haddr[5:2];
  assign mapped        = (ahb_haddr[11:6] == 6'd0) & (offset <= OFFSET_ID);
  assign core_access   = mapped & ((offset == OFFSET_CTRL) | (offset == OFFSET_STATUS) | (offset == OFFSET_TILES_DONE));

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  // Write data arrives in the data phase, one cycle after the decode.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_write  <= 1'b0;
      config_offset <= 4'h0;
    end else begin
      config_write  <= address_phase & ahb_hwrite & mapped & ~core_access;
      config_offset <= offset;
    end
  end

  always_comb begin
    width_next      = cfg_width;
    height_next     = cfg_height;
    rate_base_next  = cfg_rate_base;
    rate_pitch_next = cfg_rate_pitch;
    dst_base_next   = cfg_dst_base;
    dst_pitch_next  = cfg_dst_pitch;
    if (config_write) begin
      case (config_offset)
        OFFSET_IMG_SIZE: begin
          width_next  = ahb_hwdata[12:0];
          height_next = ahb_hwdata[28:16];
        end
        OFFSET_RATE_BASE:  rate_base_next  = ahb_hwdata[31:7];
        OFFSET_RATE_PITCH: rate_pitch_next = ahb_hwdata[31:7];
        OFFSET_DST_BASE:   dst_base_next   = ahb_hwdata[31:5];
        OFFSET_DST_PITCH:  dst_pitch_next  = ahb_hwdata[31:5];
        default: ;
      endcase
    end
  end

  // The late copy of hresetn clears them, so that a START that the core
  // half carries out while the fabric reset crosses copies whole values
  always_ff @(posedge hclk) begin
    if (!hresetn_late) begin
      cfg_width      <= '0;
      cfg_height     <= '0;
      cfg_rate_base  <= '0;
      cfg_rate_pitch <= '0;
      cfg_dst_base   <= '0;
      cfg_dst_pitch  <= '0;
    end else begin
      cfg_width      <= width_next;
      cfg_height     <= height_next;
      cfg_rate_base  <= rate_base_next;
      cfg_rate_pitch <= rate_pitch_next;
      cfg_dst_base   <= dst_base_next;
      cfg_dst_pitch  <= dst_pitch_next;
    end
  end

  // Read data
  // A read is decoded from the next register values, so that a read right
  // behind a write to the same register returns the new value.
  always_comb begin
    config_rdata = 32'd0;
    if (mapped) begin
      case (offset)
        OFFSET_IMG_SIZE:   config_rdata = {3'd0, height_next, 3'd0, width_next};
        OFFSET_RATE_BASE:  config_rdata = {rate_base_next, 7'd0};
        OFFSET_RATE_PITCH: config_rdata = {rate_pitch_next, 7'd0};
        OFFSET_DST_BASE:   config_rdata = {dst_base_next, 5'd0};
        OFFSET_DST_PITCH:  config_rdata = {dst_pitch_next, 5'd0};
        OFFSET_ID:         config_rdata = ID_VALUE;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Late copy of the fabric reset
  // --------------------------------------------------------------------------
  // The request toggle, the held access and the acknowledge synchronizer
  // take a copy of hresetn that asserts two hclk edges after it falls and
  // releases with it. By then the crossing reset has blocked the core half,
  // so no change that this reset makes reaches it.
  always_ff @(posedge hclk) begin
    hresetn_delay <= {hresetn_delay[0], hresetn};
  end

  assign hresetn_late = hresetn | hresetn_delay[1];

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------
  vrs_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk     (hclk),
    .rst_n   (hresetn_late),
    .async_in(xack_toggle),
    .sync_out(ack_sync)
  );

  assign ack_arrived = (ack_sync == xreq_toggle);

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  // The handshake is kept through a core reset: the core half answers every
  // request, and its acknowledge says whether the access was performed. A
  // waiting access ends with OKAY only on a performed acknowledge, and with
  // the two-cycle ERROR otherwise. An access started while the core is in
  // reset gets the ERROR and sends no request.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= STATE_IDLE;
      slave_ready   <= 1'b1;
      slave_error   <= 1'b0;
    end else begin
      case (state)
        STATE_WRITE_LAUNCH: begin
          if (core_in_reset) begin
            state         <= STATE_ERROR_FIRST;
            slave_error   <= 1'b1;
          end else begin
            state         <= STATE_WAIT_ACK;
          end
        end

        STATE_WAIT_ACK: begin
          if (ack_arrived && xack_performed) begin
            state         <= STATE_IDLE;
            slave_ready   <= 1'b1;
          end else if (ack_arrived) begin
            state         <= STATE_ERROR_FIRST;
            slave_error   <= 1'b1;
          end
        end

        STATE_ERROR_FIRST: begin
          state           <= STATE_ERROR_SECOND;
          slave_ready     <= 1'b1;
        end

        default: begin
          if (address_phase && core_access && core_in_reset) begin
            state         <= STATE_ERROR_FIRST;
            slave_ready   <= 1'b0;
            slave_error   <= 1'b1;
          end else if (address_phase && core_access && ahb_hwrite) begin
            state         <= STATE_WRITE_LAUNCH;
            slave_ready   <= 1'b0;
            slave_error   <= 1'b0;
          end else if (address_phase && core_access) begin
            state         <= STATE_WAIT_ACK;
            slave_ready   <= 1'b0;
            slave_error   <= 1'b0;
          end else begin
            state         <= STATE_IDLE;
            slave_ready   <= 1'b1;
            slave_error   <= 1'b0;
          end
        end
      endcase
    end
  end

  // hresetn drives the response idle from its fall, before the first hclk
  // edge resets the transfer state. A slave in reset must hold HREADYOUT
  // high, and the fall is asynchronous to hclk.
  assign ahb_hreadyout = slave_ready | ~hresetn;
  assign ahb_hresp     = slave_error & hresetn;

  // The request toggle and the held access follow the transfer state's
  // registers alone and never read hresetn as data, so that a write launched
  // at the edge of its fall sends its toggle and its data together. The
  // late copy resets them.
  always_ff @(posedge hclk) begin
    if (!hresetn_late) begin
      xreq_toggle <= 1'b0;
      xreq_write  <= 1'b0;
      xreq_offset <= 4'h0;
    end else if ((state == STATE_WRITE_LAUNCH) && !core_in_reset) begin
      xreq_toggle <= ~xreq_toggle;
    end else if (address_phase && core_access && !core_in_reset) begin
      xreq_toggle <= xreq_toggle ^ ~ahb_hwrite;
      xreq_write  <= ahb_hwrite;
      xreq_offset <= offset;
    end
  end

  // Write data is launched with the toggle and held until the acknowledge
  always_ff @(posedge hclk) begin
    if (!hresetn_late) begin
      xreq_wdata <= '0;
    end else if (state == STATE_WRITE_LAUNCH) begin
      xreq_wdata <= ahb_hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if ((state == STATE_WAIT_ACK) && ack_arrived && xack_performed) begin
      ahb_hrdata <= xack_rdata;
    end else if (address_phase && !ahb_hwrite && !core_access) begin
      ahb_hrdata <= config_rdata;
    end
  end

  // Only word accesses are defined, so size and byte lane are not checked
  logic unused_inputs;
  assign unused_inputs = ^{ahb_hsize, ahb_haddr[1:0], ahb_htrans[0]};

endmodule
