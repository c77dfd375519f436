// ============================================================================
// vrs_edge_probe.sv    slice 3 job port probe for the edge latency check
// ============================================================================

`timescale 1ns / 1ps

module vrs_edge_probe (
  input  logic         clk,
  input  logic         cfg_bilinear,
  input  logic         beat_valid,
  input  logic [4:0]   beat_slot,
  input  logic [3:0]   beat_row,
  input  logic [127:0] beat_samples,
  input  logic [31:0]  halo_right,
  input  logic [7:0]   desc_column,
  input  logic [3:0]   desc_rate,
  input  logic [2:0]   desc_xlimit,
  input  logic [4:0]   desc_ylimit,
  input  logic         desc_up_pair,
  input  logic         desc_band_only,
  input  logic         desc_column_skip,
  input  logic         desc_own_split,
  input  logic         desc_row_pair,
  input  logic [3:0]   desc_up_rate
);

  import vrs_edge_pkg::*;

  // The probe is bound into every slice and reports its slice's index
  int    slice;
  string path;

  initial begin
    path  = $sformatf("%m");
    slice = -1;
    for (int index = 0; index + 9 <= path.len(); index++)
      if (path.substr(index, index + 7) == ".u_slice" && path[index + 8] inside {"0", "1", "2", "3"})
        slice = path[index + 8] - "0";
    if (slice >= 0)
      slice_probes++;
    if (slice == 3)
      edge_probes++;
  end

  always @(posedge clk)
    if (slice >= 0 && beat_valid === 1'b1)
      edge_jobs.push_back('{
        cycle:       edge_cycle,
        slice:       slice,
        bilinear:    cfg_bilinear,
        slot:        beat_slot,
        row:         beat_row,
        right:       halo_right,
        second:      beat_samples[63:32],
        column:      desc_column,
        rate:        desc_rate,
        xlimit:      desc_xlimit,
        ylimit:      desc_ylimit,
        up_pair:     desc_up_pair,
        band_only:   desc_band_only,
        column_skip: desc_column_skip,
        own_split:   desc_own_split,
        row_pair:    desc_row_pair,
        up_rate:     desc_up_rate
      });

endmodule

// The sign-off bench may not reach inside the design, so this bind is
// compiled only by the edge latency check and never listed with the bench
bind vrs_slice vrs_edge_probe u_edge_probe (
  .clk              (clk),
  .cfg_bilinear     (cfg_bilinear),
  .beat_valid       (beat_valid),
  .beat_slot        (beat_slot),
  .beat_row         (beat_row),
  .beat_samples     (beat_samples),
  .halo_right       (halo_right),
  .desc_column      (desc_column),
  .desc_rate        (desc_rate),
  .desc_xlimit      (desc_xlimit),
  .desc_ylimit      (desc_ylimit),
  .desc_up_pair     (desc_up_pair),
  .desc_band_only   (desc_band_only),
  .desc_column_skip (desc_column_skip),
  .desc_own_split   (desc_own_split),
  .desc_row_pair    (desc_row_pair),
  .desc_up_rate     (desc_up_rate)
);
