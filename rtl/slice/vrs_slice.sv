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

endmodule
