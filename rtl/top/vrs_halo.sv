// ----------------------------------------------------------------------------
// vrs_halo.sv   halo SRAMs and slice 3 job register
// ----------------------------------------------------------------------------
module vrs_halo (
  input  logic         clk,
  input  logic         rst_n,

  // Column accesses of the S1 cycle, own copy written and the other read
  input  logic         bank,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_sample,
  input  logic         read,
  input  logic [7:0]   read_address,

  // Slice 3 job from S1
  input  logic         in_valid,
  input  logic [4:0]   in_slot,
  input  logic [3:0]   in_row,
  input  logic [127:0] in_samples,
  input  logic [7:0]   in_column,
  input  logic [3:0]   in_rate,
  input  logic [2:0]   in_xlimit,
  input  logic [4:0]   in_ylimit,
  input  logic         in_has_lower,
  input  logic         in_up_pair,
  input  logic         in_band_only,
  input  logic         in_own_split,
  input  logic         in_row_pair,
  input  logic [3:0]   in_up_rate,
  input  logic [26:0]  in_base,
  input  logic         in_right_read,
  input  logic         in_right_keep,

  // Slice 3 job
  output logic         job_valid,
  output logic [4:0]   job_slot,
  output logic [3:0]   job_row,
  output logic [127:0] job_samples,
  output logic [31:0]  job_right,
  output logic [7:0]   job_column,
  output logic [3:0]   job_rate,
  output logic [2:0]   job_xlimit,
  output logic [4:0]   job_ylimit,
  output logic         job_has_lower,
  output logic         job_up_pair,
  output logic         job_band_only,
  output logic         job_own_split,
  output logic         job_row_pair,
  output logic [3:0]   job_up_rate,
  output logic [31:0]  job_base
);

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  // A word holds one sample, so every write is a whole word. The two copies
  // are of opposite column parity, and a tile writes its own while it reads
  // its right neighbour's, so a write and a read never meet in one SRAM.
  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0][7:0]   sram_address;
  logic [1:0][127:0] sram_read_data;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      sram_write[j]   = write && bank == j[0];
      sram_enable[j]  = sram_write[j] || (read && bank != j[0]);
      sram_address[j] = (bank == j[0]) ? write_address : read_address;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_sram
    vrs_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (sram_enable[j]),
      .write     (sram_write[j]),
      .address   (sram_address[j]),
      .write_data({96'd0, write_sample}),
      .read_data (sram_read_data[j])
    );
  end

  logic read_bank;

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= !bank;
    end
  end

  // --------------------------------------------------------------------------
  // Slice 3 job register
  // --------------------------------------------------------------------------

  // The right sample read in S1 joins the job here. A split row's first job
  // keeps it for the clamped band's own job, which takes the second sample,
  // at the last image row, in column 1. Without a read the right sample is
  // zero: no right tile, or a nearest frame.
  logic [31:0] right_sample;
  logic [31:0] kept_right;

  assign right_sample = sram_read_data[read_bank][31:0];

  always_ff @(posedge clk) begin
    if (in_right_keep) begin
      kept_right <= right_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_slot      <= in_slot;
    job_row       <= in_row;
    job_column    <= in_column;
    job_rate      <= in_rate;
    job_xlimit    <= in_xlimit;
    job_ylimit    <= in_ylimit;
    job_has_lower <= in_has_lower;
    job_up_pair   <= in_up_pair;
    job_band_only <= in_band_only;
    job_own_split <= in_own_split;
    job_row_pair  <= in_row_pair;
    job_up_rate   <= in_up_rate;
    job_base      <= {in_base, 5'd0};
    if (in_band_only) begin
      job_samples <= {in_samples[127:64], right_sample, in_samples[31:0]};
      job_right   <= kept_right;
    end else begin
      job_samples <= in_samples;
      job_right   <= in_right_read ? right_sample : 32'd0;
    end
  end

endmodule
