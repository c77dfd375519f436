// ----------------------------------------------------------------------------
// vrs_rate_reader.sv   rate image reader and 16-row rate cache
// ----------------------------------------------------------------------------
module vrs_rate_reader (
  input  logic         clk,
  input  logic         rst_n,

  // Frame
  input  logic         frame_start,
  input  logic [12:0]  frame_width,
  input  logic [12:0]  frame_height,
  input  logic [31:7]  frame_rate_base,
  input  logic [31:7]  frame_rate_pitch,

  // Rate image, AXI4 read
  output logic         rimg_arvalid,
  input  logic         rimg_arready,
  output logic [31:0]  rimg_araddr,
  output logic [7:0]   rimg_arlen,
  output logic [2:0]   rimg_arsize,
  output logic [1:0]   rimg_arburst,
  input  logic         rimg_rvalid,
  output logic         rimg_rready,
  input  logic [127:0] rimg_rdata,
  input  logic [1:0]   rimg_rresp,
  input  logic         rimg_rlast,

  // Row flow control
  input  logic [8:0]   rows_launched,
  output logic [8:0]   rows_fetched,

  // Rate lookup
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_x,
  input  logic [7:0]   lookup_y,
  output logic         lookup_ready,
  output logic         result_valid,
  output logic [3:0]   result_rate,

  output logic         set_rate_err
);

  // --------------------------------------------------------------------------
  // Frame geometry
  // --------------------------------------------------------------------------
  logic [13:0] height_rounded;
  logic [12:0] width_less_one;
  logic [8:0]  height_tiles;
  logic [2:0]  frame_arlen;

  assign height_rounded = {1'b0, frame_height} + 14'd15;
  assign width_less_one = frame_width - 13'd1;

  // Sizes beyond the specified range are clamped to the cache. The frame's
  // size stays in the core registers for the whole frame, and a burst is
  // issued neither in the frame_start cycle nor before the first start.
  assign height_tiles = (height_rounded[13:4] > 10'd256) ? 9'd256 : height_rounded[12:4];
  assign frame_arlen  = width_less_one[12] ? 3'd7 : width_less_one[11:9];

  // --------------------------------------------------------------------------
  // Address channel
  // --------------------------------------------------------------------------
  logic [8:0]  next_row;
  logic [31:7] row_address;
  logic        fetch_allowed;
  logic        issue;
  logic        address_handshake;
  logic        burst_active;
  logic        burst_stale;
  logic [3:0]  burst_line;
  logic [2:0]  beat_count;
  logic        beat_handshake;
  logic        beat_last;

  assign rimg_arsize  = 3'd4;
  assign rimg_arburst = 2'd1;

  // The allowance is registered and so one cycle old. It can only be stale
  // right after an issue, which the open burst blocks anyway, or right after
  // a frame start, which clears it.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      fetch_allowed <= 1'b0;
    end else begin
      fetch_allowed <= (next_row < height_tiles) & ({1'b0, next_row} < ({1'b0, rows_launched} + 10'd16));
    end
  end

  assign issue             = fetch_allowed & ~rimg_arvalid & ~burst_active & ~frame_start;
  assign address_handshake = rimg_arvalid & rimg_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rimg_arvalid <= 1'b0;
    end else if (issue) begin
      rimg_arvalid <= 1'b1;
    end else if (address_handshake) begin
      rimg_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rimg_araddr[31:7] <= '0;
      rimg_arlen[2:0]   <= '0;
      burst_line        <= '0;
    end else if (issue) begin
      rimg_araddr[31:7] <= row_address;
      rimg_arlen[2:0]   <= frame_arlen;
      burst_line        <= next_row[3:0];
    end
  end

  // Base and pitch are 128-byte aligned and a row is at most eight beats, so
  // a burst never crosses a 4 KB boundary.
  assign rimg_araddr[6:0] = 7'd0;
  assign rimg_arlen[7:3]  = 5'd0;

  // Next row
  // The row address adds its two halves on successive cycles. The address
  // channel and then the burst hold the next issue off for two cycles at
  // least, so the upper half is complete at every issue.
  logic [11:0] row_low_sum;
  logic        row_carry;
  logic        row_high_due;

  assign row_low_sum = {1'b0, row_address[17:7]} + {1'b0, frame_rate_pitch[17:7]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row     <= '0;
      row_address  <= '0;
      row_carry    <= 1'b0;
      row_high_due <= 1'b0;
    end else if (frame_start) begin
      next_row     <= '0;
      row_address  <= frame_rate_base;
      row_high_due <= 1'b0;
    end else begin
      if (issue) begin
        next_row          <= next_row + 9'd1;
        row_address[17:7] <= row_low_sum[10:0];
        row_carry         <= row_low_sum[11];
      end
      if (row_high_due) begin
        row_address[31:18] <= row_address[31:18] + frame_rate_pitch[31:18] + 14'(row_carry);
      end
      row_high_due <= issue;
    end
  end

  // --------------------------------------------------------------------------
  // Data channel
  // --------------------------------------------------------------------------
  // The beat register is freed on the edge that writes its second half, so
  // ready is low only in the first write cycle and a beat passes every two
  // cycles. The beat count, not RLAST, closes the burst.
  assign beat_handshake = rimg_rvalid & rimg_rready;
  assign beat_last      = (beat_count == rimg_arlen[2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      beat_count   <= '0;
      rimg_rready  <= 1'b0;
    end else begin
      if (address_handshake) begin
        burst_active <= 1'b1;
        beat_count   <= '0;
      end else if (beat_handshake) begin
        burst_active <= ~beat_last;
        beat_count   <= beat_count + 3'd1;
      end
      rimg_rready <= address_handshake | (burst_active & ~beat_handshake);
    end
  end

  // A burst still open at a frame start belongs to the old frame. It is
  // drained and written but not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_stale <= 1'b0;
    end else if (frame_start) begin
      burst_stale <= rimg_arvalid | (burst_active & ~(beat_handshake & beat_last));
    end else if (beat_handshake && beat_last) begin
      burst_stale <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Cache write
  // --------------------------------------------------------------------------
  logic [127:0] beat_data;
  logic         write_first;
  logic         write_second;
  logic         write_completes_row;
  logic [3:0]   write_line;
  logic [2:0]   write_beat;
  logic         sram_busy;

  // An error beat is stored as rate 0 for all its tiles. The beat register
  // loads whenever rready is high, so that rvalid stays off its 135 enables.
  // rready is low in the first write cycle, and the second write reads the
  // register before the edge that may load it again.
  always_ff @(posedge clk) begin
    if (rimg_rready) begin
      beat_data  <= (rimg_rresp == 2'd0) ? rimg_rdata : 128'd0;
      write_line <= burst_line;
      write_beat <= beat_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first         <= 1'b0;
      write_second        <= 1'b0;
      write_completes_row <= 1'b0;
      sram_busy           <= 1'b0;
      set_rate_err        <= 1'b0;
    end else begin
      write_first  <= beat_handshake;
      write_second <= write_first;
      sram_busy    <= beat_handshake | write_first;
      set_rate_err <= beat_handshake & (rimg_rresp != 2'd0);
      if (frame_start) begin
        write_completes_row <= 1'b0;
      end else if (beat_handshake) begin
        write_completes_row <= beat_last & ~burst_stale;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      rows_fetched <= '0;
    end else if (write_second && write_completes_row) begin
      rows_fetched <= rows_fetched + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Rate cache
  // --------------------------------------------------------------------------
  // Word w of a line sits in memory w mod 2 at address {line, w / 2}, so a
  // beat fills two addresses of both memories.
  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [31:0] sram_even_wdata;
  logic [31:0] sram_odd_wdata;
  logic [31:0] sram_even_rdata;
  logic [31:0] sram_odd_rdata;
  logic        lookup_accepted;

  assign lookup_ready    = ~sram_busy;
  assign lookup_accepted = lookup_valid & ~sram_busy;
  assign sram_enable     = sram_busy | lookup_valid;
  assign sram_address    = sram_busy ? {write_line, write_beat, write_second} : {lookup_y[3:0], lookup_x[7:4]};
  assign sram_even_wdata = write_second ? beat_data[95:64]  : beat_data[31:0];
  assign sram_odd_wdata  = write_second ? beat_data[127:96] : beat_data[63:32];

  vrs_sram_256x32 u_cache_even (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_busy),
    .address   (sram_address),
    .write_data(sram_even_wdata),
    .read_data (sram_even_rdata)
  );

  vrs_sram_256x32 u_cache_odd (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_busy),
    .address   (sram_address),
    .write_data(sram_odd_wdata),
    .read_data (sram_odd_rdata)
  );

  // --------------------------------------------------------------------------
  // Lookup result
  // --------------------------------------------------------------------------
  logic        lookup_read;
  logic [3:0]  lookup_select;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_read  <= lookup_accepted;
      result_valid <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_accepted) begin
      lookup_select <= lookup_x[3:0];
    end
  end

  assign read_word = lookup_select[3] ? sram_odd_rdata : sram_even_rdata;

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      result_rate <= read_word[4*lookup_select[2:0] +: 4];
    end
  end

  // Upper lookup bits name rows and columns the cache does not hold apart
  logic unused_inputs;
  assign unused_inputs = ^{lookup_y[7:4], rimg_rlast, rimg_arlen[7:3], height_rounded[3:0], width_less_one[8:0]};

endmodule
