// ----------------------------------------------------------------------------
// vrs_reset_sync.sv   reset synchronizer, assert and release on a clock edge
// ----------------------------------------------------------------------------
module vrs_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // The reset input is taken as data through both stages, so the reset
  // asserts on a clock edge as it releases on one, and every register that
  // it resets takes it on the same timed edge
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Test mode holds the reset released so that scan shifts through every flop
  assign sync_rst_n = stage2 | test_mode;

endmodule
