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

  logic         skid_valid;
  logic [31:0]  skid_addr;
  logic [255:0] skid_data;
  logic [31:0]  skid_strb;

  logic         take_in;
  logic         load_out;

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
        out_addr <= skid_addr;
        out_data <= skid_data;
        out_strb <= skid_strb;
      end else if (take_in) begin
        out_addr <= in_addr;
        out_data <= in_data;
        out_strb <= in_strb;
      end
    end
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

  always_ff @(posedge clk) begin
    if (take_in && !load_out) begin
      skid_addr <= in_addr;
      skid_data <= in_data;
      skid_strb <= in_strb;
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
