// ----------------------------------------------------------------------------
// vrs_fill_lane.sv   one pixel of bilinear fill, four channels
// ----------------------------------------------------------------------------
module vrs_fill_lane (
  input  logic [31:0]     s00,
  input  logic [31:0]     s10,
  input  logic [31:0]     s01,
  input  logic [31:0]     s11,
  input  logic [3:0][4:0] select,
  output logic [31:0]     pixel
);

  // (4-a)S + aT = 2(a[1] ? T : S) + (a[0] ? T : S) + S, and likewise for b,
  // where b runs to 4 and then takes the lower row alone. The selects of each
  // channel are a[1], a[0], b >= 2, b[0] or b[2], and b[2]. Both blends are
  // multiplied out into nine terms of one sum, so that one carry chain is
  // left. The pixel goes straight to the wb_ register and the output queue,
  // so keep any new logic off this path.

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [7:0]  upper_near;
    logic [7:0]  upper_far;
    logic [7:0]  lower_near;
    logic [7:0]  lower_far;
    logic [7:0]  double_near;
    logic [7:0]  double_high;
    logic [7:0]  double_low;
    logic [7:0]  single_near;
    logic [7:0]  single_high;
    logic [7:0]  single_low;
    logic [7:0]  extra_near;
    logic [7:0]  extra_high;
    logic [7:0]  extra_low;
    logic [11:0] sum;
    logic [3:0]  unused_fraction;
    logic        high_far;
    logic        low_far;
    logic        take_double;
    logic        take_single;
    logic        take_extra;

    assign {high_far, low_far, take_double, take_single, take_extra} = select[channel];

    assign upper_near = s00[8*channel +: 8];
    assign upper_far  = s10[8*channel +: 8];
    assign lower_near = s01[8*channel +: 8];
    assign lower_far  = s11[8*channel +: 8];

    // Terms of the doubled vertical weight
    assign double_near = take_double ? lower_near : upper_near;
    assign double_high = take_double ? (high_far ? lower_far : lower_near)
                                     : (high_far ? upper_far : upper_near);
    assign double_low  = take_double ? (low_far ? lower_far : lower_near)
                                     : (low_far ? upper_far : upper_near);

    // Terms of the two single vertical weights
    assign single_near = take_single ? lower_near : upper_near;
    assign single_high = take_single ? (high_far ? lower_far : lower_near)
                                     : (high_far ? upper_far : upper_near);
    assign single_low  = take_single ? (low_far ? lower_far : lower_near)
                                     : (low_far ? upper_far : upper_near);

    assign extra_near = take_extra ? lower_near : upper_near;
    assign extra_high = take_extra ? (high_far ? lower_far : lower_near)
                                   : (high_far ? upper_far : upper_near);
    assign extra_low  = take_extra ? (low_far ? lower_far : lower_near)
                                   : (low_far ? upper_far : upper_near);

    // Sum and rounding
    assign sum = {2'd0, double_high, 2'd0} + {3'd0, double_low, 1'b0} + {3'd0, double_near, 1'b0}
                 + {3'd0, single_high, 1'b0} + {4'd0, single_low} + {4'd0, single_near}
                 + {3'd0, extra_high, 1'b0} + {4'd0, extra_low} + {4'd0, extra_near}
                 + 12'd8;

    assign unused_fraction = sum[3:0];
    assign pixel[8*channel +: 8] = sum[11:4];
  end

endmodule
