// ----------------------------------------------------------------------------
// vrs_scan_ports.sv   registered scan ports at the pins
// ----------------------------------------------------------------------------
module vrs_scan_ports #(
  parameter int unsigned CHAINS = 160
) (
  input  logic              clk,
  input  logic              hclk,

  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,

  output logic [CHAINS-1:0] chain_in,
  input  logic [CHAINS-1:0] chain_out
);

  // The last chain runs on hclk, the others on clk
  localparam int unsigned FABRIC = CHAINS - 1;

  logic [FABRIC-1:0] core_in_stage;
  logic [FABRIC-1:0] core_out_stage;
  logic              fabric_in_stage;
  logic              fabric_out_stage;

  // Stages carry no reset, because the kit's scan flop has none and the
  // stages hold only shift data
  always_ff @(posedge clk) begin
    core_in_stage  <= scan_in[FABRIC-1:0];
    core_out_stage <= chain_out[FABRIC-1:0];
  end

  always_ff @(posedge hclk) begin
    fabric_in_stage  <= scan_in[FABRIC];
    fabric_out_stage <= chain_out[FABRIC];
  end

  assign chain_in = {fabric_in_stage, core_in_stage};
  assign scan_out = {fabric_out_stage, core_out_stage};

endmodule
