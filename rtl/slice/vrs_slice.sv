// ----------------------------------------------------------------------------
// vrs_slice.sv   fill slice, one quarter of the tile columns
// ----------------------------------------------------------------------------
module vrs_slice #(
  parameter int unsigned LANES       = 8,
  parameter int unsigned SCAN_CHAINS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Frame configuration
  input  logic                   cfg_bilinear,
  input  logic [26:0]            cfg_pitch,

  // Jobs from the return station
  input  logic                   beat_valid,
  input  logic [4:0]             beat_slot,
  input  logic [3:0]             beat_row,
  input  logic [127:0]           beat_samples,
  input  logic [31:0]            halo_right,
  input  logic [7:0]             desc_column,
  input  logic [3:0]             desc_rate,
  input  logic [2:0]             desc_xlimit,
  input  logic [4:0]             desc_ylimit,
  input  logic                   desc_has_lower,
  input  logic                   desc_up_pair,
  input  logic                   desc_band_only,
  input  logic                   desc_column_skip,
  input  logic                   desc_own_split,
  input  logic                   desc_row_pair,
  input  logic [3:0]             desc_up_rate,
  input  logic [31:0]            desc_base,

  // Credits and state
  output logic                   stat_done,
  output logic                   stat_idle,

  // Write-back
  output logic                   wb_valid,
  input  logic                   wb_ready,
  output logic [31:0]            wb_addr,
  output logic [255:0]           wb_data,
  output logic [31:0]            wb_strb
);

  import vrs_slice_pkg::*;

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  job_t        beat_job;
  logic        frame_bilinear;
  logic [26:0] frame_pitch;
  logic        take;
  logic        head_valid;
  job_t        head_job;
  logic        input_busy;

  assign beat_job = '{
    slot:        beat_slot,
    row:         beat_row,
    samples:     beat_samples,
    right:       halo_right,
    column:      desc_column,
    rate:        desc_rate,
    xlimit:      desc_xlimit,
    ylimit:      desc_ylimit,
    has_lower:   desc_has_lower,
    up_pair:     desc_up_pair,
    band_only:   desc_band_only,
    column_skip: desc_column_skip,
    own_split:   desc_own_split,
    row_pair:    desc_row_pair,
    up_rate:     desc_up_rate,
    base:        desc_base
  };

  vrs_slice_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_bilinear  (cfg_bilinear),
    .cfg_pitch     (cfg_pitch),
    .beat_valid    (beat_valid),
    .beat_job      (beat_job),
    .frame_bilinear(frame_bilinear),
    .frame_pitch   (frame_pitch),
    .take          (take),
    .head_valid    (head_valid),
    .head_job      (head_job),
    .busy          (input_busy)
  );

  // --------------------------------------------------------------------------
  // Row store
  // --------------------------------------------------------------------------

  logic [159:0] upper_row;
  logic         pass;
  logic         write_only;

  vrs_row_store u_row_store (
    .clk       (clk),
    .bilinear  (frame_bilinear),
    .take      (take),
    .pass      (pass),
    .job       (head_job),
    .write_only(write_only),
    .upper_row (upper_row)
  );

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  logic lane_clk;
  logic emit;
  logic tap_valid;

  // The tap registers load only while a block enters them
  vrs_clock_gate u_lane_clock_gate (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Tap select
  // --------------------------------------------------------------------------

  logic             stall;
  logic             job_done;
  logic             tap_busy;
  logic [3:0][31:0] tap_s00;
  logic [3:0][31:0] tap_s10;
  logic [3:0][31:0] tap_s01;
  logic [3:0][31:0] tap_s11;
  logic [7:0][3:0][4:0] lane_select;
  logic [31:0]      tap_strobe;
  logic [31:0]      tap_base;
  logic [26:0]      tap_offset;

  vrs_tap_select u_tap_select (
    .clk            (clk),
    .lane_clk       (lane_clk),
    .rst_n          (rst_n),
    .bilinear       (frame_bilinear),
    .pitch          (frame_pitch),
    .head_valid     (head_valid),
    .head_job       (head_job),
    .take           (take),
    .pass           (pass),
    .head_write_only(write_only),
    .upper_row      (upper_row),
    .stall          (stall),
    .job_done       (job_done),
    .busy           (tap_busy),
    .emit           (emit),
    .block_valid    (tap_valid),
    .tap_s00        (tap_s00),
    .tap_s10        (tap_s10),
    .tap_s01        (tap_s01),
    .tap_s11        (tap_s11),
    .lane_select    (lane_select),
    .block_strobe   (tap_strobe),
    .block_base     (tap_base),
    .block_offset   (tap_offset)
  );

  // --------------------------------------------------------------------------
  // Fill lanes
  // --------------------------------------------------------------------------

  // Lane 4r+n fills pixel (n, r) of the block, so the lanes line up with the
  // block's byte order. The lanes feed the output stage without a register.
  logic [255:0] pixel_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vrs_fill_lane u_lane (
      .s00     (tap_s00[lane % 4]),
      .s10     (tap_s10[lane % 4]),
      .s01     (tap_s01[lane % 4]),
      .s11     (tap_s11[lane % 4]),
      .select  (lane_select[lane]),
      .pixel   (pixel_data[32*lane +: 32])
    );
  end

  // Address beside the lanes
  logic [31:0] pixel_address;

  assign pixel_address = {fast_sum(tap_base[31:5], tap_offset), tap_base[4:0]};

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic output_busy;

  vrs_output_stage u_output_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .block_valid  (tap_valid),
    .block_address(pixel_address),
    .block_strobe (tap_strobe),
    .block_data   (pixel_data),
    .stall        (stall),
    .busy         (output_busy),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data),
    .wb_strb      (wb_strb)
  );

  // --------------------------------------------------------------------------
  // Credits and state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_done <= 1'b0;
      stat_idle <= 1'b1;
    end else begin
      stat_done <= job_done;
      stat_idle <= !(beat_valid || input_busy || tap_busy || output_busy);
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout
  logic unused_test;

  assign scan_out    = '0;
  assign unused_test = ^{scan_in, test_mode};

endmodule
