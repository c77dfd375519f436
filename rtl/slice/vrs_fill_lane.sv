// ----------------------------------------------------------------------------
// vrs_fill_lane.sv   one pixel of bilinear fill, four channels
// ----------------------------------------------------------------------------
module vrs_fill_lane (
  input  logic        clk,
  input  logic [31:0] s00,
  input  logic [31:0] s10,
  input  logic [31:0] s01,
  input  logic [31:0] s11,
  input  logic [1:0]  weight_a,
  input  logic [2:0]  weight_b,
  output logic [31:0] pixel
);

  // The weight sums are split into a horizontal and a vertical blend:
  // (4-a)S + aT = 2(a[1] ? T : S) + (a[0] ? T : S) + S, and likewise for b.
  // Weight b runs to 4, which takes the lower blend alone. Both blends
  // share one cycle so that a block leaves a cycle sooner. The path then
  // takes the whole clock period at SS, so keep any new logic off it.

  logic take_double;
  logic take_single;
  logic take_extra;

  assign take_double = weight_b >= 3'd2;
  assign take_single = weight_b[0] || weight_b[2];
  assign take_extra  = weight_b[2];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [7:0]  upper_near;
    logic [7:0]  upper_far;
    logic [7:0]  lower_near;
    logic [7:0]  lower_far;
    logic [9:0]  upper_blend;
    logic [9:0]  lower_blend;
    logic [11:0] sum;
    logic [3:0]  unused_fraction;

    assign upper_near = s00[8*channel +: 8];
    assign upper_far  = s10[8*channel +: 8];
    assign lower_near = s01[8*channel +: 8];
    assign lower_far  = s11[8*channel +: 8];

    // Horizontal blends
    assign upper_blend = {1'b0, weight_a[1] ? upper_far : upper_near, 1'b0}
                         + {2'd0, weight_a[0] ? upper_far : upper_near}
                         + {2'd0, upper_near};
    assign lower_blend = {1'b0, weight_a[1] ? lower_far : lower_near, 1'b0}
                         + {2'd0, weight_a[0] ? lower_far : lower_near}
                         + {2'd0, lower_near};

    // Vertical blend and rounding
    assign sum = {1'b0, take_double ? lower_blend : upper_blend, 1'b0}
                 + {2'd0, take_single ? lower_blend : upper_blend}
                 + {2'd0, take_extra ? lower_blend : upper_blend}
                 + 12'd8;

    assign unused_fraction = sum[3:0];

    always_ff @(posedge clk) begin
      pixel[8*channel +: 8] <= sum[11:4];
    end
  end

endmodule
