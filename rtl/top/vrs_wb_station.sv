// ----------------------------------------------------------------------------
// vrs_wb_station.sv   write-back port register with skid entry
// ----------------------------------------------------------------------------
module vrs_wb_station (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [31:0]  in_addr,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_strb,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_addr,
  output logic [255:0] out_data,
  output logic [31:0]  out_strb,

  output logic         idle
);

  localparam int unsigned PIXELS = 8;

  // Blocks are 32-byte aligned and a pixel's four byte strobes are equal, so
  // only the block address and one strobe per pixel are kept
  logic [26:0]       in_block;
  logic [PIXELS-1:0] in_pixels;
  logic              unused_in;

  assign in_block = in_addr[31:5];

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_in_pixel
    assign in_pixels[pixel] = in_strb[4*pixel];
  end

  assign unused_in = ^{in_addr[4:0], in_strb};

  // The port register and the skid entry hold the complement of the block.
  // The kit's flop has only an inverted output, and synthesis keeps each
  // register's polarity, so this drops the inverter behind every bit.
  logic [26:0]       out_block_n;
  logic [255:0]      out_data_n;
  logic [PIXELS-1:0] out_pixels_n;

  logic              skid_valid;
  logic [26:0]       skid_block_n;
  logic [255:0]      skid_data_n;
  logic [PIXELS-1:0] skid_pixels_n;

  logic              take_in;
  logic              load_out;

  // Handshakes
  assign take_in  = in_valid & in_ready;
  assign load_out = out_ready | ~out_valid;

  // Port register
  // The skid entry only fills while the port register is stalled, so it is
  // always the older block and moves out first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= skid_valid | take_in;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      if (skid_valid) begin
        out_block_n  <= skid_block_n;
        out_data_n   <= skid_data_n;
        out_pixels_n <= skid_pixels_n;
      end else if (take_in) begin
        out_block_n  <= ~in_block;
        out_data_n   <= ~in_data;
        out_pixels_n <= ~in_pixels;
      end
    end
  end

  assign out_addr = {~out_block_n, 5'd0};
  assign out_data = ~out_data_n;

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_out_pixel
    assign out_strb[4*pixel +: 4] = {4{~out_pixels_n[pixel]}};
  end

  // Skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (load_out) begin
      skid_valid <= 1'b0;
    end else if (take_in) begin
      skid_valid <= 1'b1;
    end
  end

  // The entry takes every block offered while it is empty, which keeps
  // out_ready off its enable. Its content counts only once skid_valid is set,
  // in the cycle that it takes a block the port register cannot.
  always_ff @(posedge clk) begin
    if (in_valid && !skid_valid) begin
      skid_block_n  <= ~in_block;
      skid_data_n   <= ~in_data;
      skid_pixels_n <= ~in_pixels;
    end
  end

  // Input ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= load_out | (~skid_valid & ~take_in);
    end
  end

  assign idle = ~out_valid & ~skid_valid;

endmodule
