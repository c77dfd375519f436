// ----------------------------------------------------------------------------
// vrs_launch.sv   tile walk, rate lookup and slot allocation
// ----------------------------------------------------------------------------
module vrs_launch (
  input  logic        clk,
  input  logic        rst_n,

  // Frame
  input  logic        frame_start,
  input  logic [12:0] frame_width,
  input  logic [12:0] frame_height,
  input  logic        frame_bilinear,
  input  logic [31:5] frame_dst_base,
  input  logic [31:5] frame_dst_pitch,
  output logic        frame_done,
  output logic        set_code_err,

  // Rate reader
  input  logic [8:0]  rows_fetched,
  output logic [8:0]  rows_launched,
  output logic        lookup_valid,
  output logic [7:0]  lookup_x,
  output logic [7:0]  lookup_y,
  input  logic        lookup_ready,
  input  logic        result_valid,
  input  logic [3:0]  result_rate,

  // Neighbour search
  output logic [7:0]  check_x,
  output logic [7:0]  check_y,
  output logic [7:0]  check_right_x,
  output logic [7:0]  check_upper_y,
  output logic        check_has_upper,
  output logic        check_has_strip,
  input  logic        check_blocked,
  input  logic        check_free_valid,
  input  logic [4:0]  check_free_slot,

  // Allocation
  output logic        alloc_valid,
  output logic [4:0]  alloc_slot,
  output logic [7:0]  alloc_x,
  output logic [7:0]  alloc_y,
  output logic [3:0]  alloc_rate,
  output logic [3:0]  alloc_up_rate,
  output logic        alloc_up_pair,
  output logic [26:0] alloc_base,
  output logic        alloc_last_column,
  output logic [4:0]  alloc_columns,
  output logic        alloc_last_row,
  output logic [4:0]  alloc_rows,

  // Dispatcher
  output logic        launch_valid,
  input  logic        launch_ready,
  output logic [63:0] launch_desc,

  // Completion
  input  logic        slots_free,
  input  logic        return_idle,
  input  logic [3:0]  slice_idle,
  input  logic [3:0]  writeback_idle
);

  localparam logic [12:0] MAX_WIDTH  = 13'd3840;
  localparam logic [12:0] MAX_HEIGHT = 13'd4096;
  localparam int unsigned PREFETCH   = 4;

  // --------------------------------------------------------------------------
  // Frame constants
  // --------------------------------------------------------------------------

  logic [12:0] width_clamped;
  logic [12:0] height_clamped;
  logic [11:0] width_less_one;
  logic [11:0] height_less_one;

  assign width_clamped   = (frame_width > MAX_WIDTH) ? MAX_WIDTH : frame_width;
  assign height_clamped  = (frame_height > MAX_HEIGHT) ? MAX_HEIGHT : frame_height;
  assign width_less_one  = 12'(width_clamped - 13'd1);
  assign height_less_one = 12'(height_clamped - 13'd1);

  logic [7:0]  last_x;
  logic [7:0]  last_y;
  logic        unused_pitch;

  assign unused_pitch = ^frame_dst_pitch[31:29];

  // The last tile's position is compared in the walk every cycle
  always_ff @(posedge clk) begin
    if (frame_start) begin
      last_x <= width_less_one[11:4];
      last_y <= height_less_one[11:4];
    end
  end

  // The core registers load the frame's settings on the edge that raises
  // frame_start and hold them until the next start, so the rest is worked
  // out from them without a copy
  logic        frame_empty;
  logic [4:0]  columns_last;
  logic [4:0]  rows_last;
  logic        bilinear;
  logic [26:0] dst_base;
  logic [23:0] dst_pitch;

  assign frame_empty  = (frame_width == 13'd0) || (frame_height == 13'd0);
  assign columns_last = {1'b0, width_less_one[3:0]} + 5'd1;
  assign rows_last    = {1'b0, height_less_one[3:0]} + 5'd1;
  assign bilinear     = frame_bilinear;
  assign dst_base     = frame_dst_base;
  assign dst_pitch    = frame_dst_pitch[28:5];

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  logic       setup;
  logic       frame_active;
  logic       quiet;
  logic [2:0] quiet_cycles;
  logic       launched_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup        <= 1'b0;
      frame_active <= 1'b0;
      quiet_cycles <= 3'd0;
      frame_done   <= 1'b0;
    end else begin
      setup      <= frame_start;
      frame_done <= 1'b0;
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (quiet && quiet_cycles == 3'd7) begin
        frame_active <= 1'b0;
        frame_done   <= 1'b1;
      end
      if (quiet && !frame_start) begin
        quiet_cycles <= quiet_cycles + 3'd1;
      end else begin
        quiet_cycles <= 3'd0;
      end
    end
  end

  // The idle flags come through registers of different depths, so the frame
  // ends only after all of them have agreed for eight cycles.
  assign quiet = frame_active && !setup && launched_all && slots_free && return_idle &&
                 (&slice_idle) && (&writeback_idle);

  // --------------------------------------------------------------------------
  // Tile walk
  // --------------------------------------------------------------------------

  logic       walk_valid;
  logic [3:0] strip;
  logic [3:0] strip_last_row;
  logic [7:0] start_x;
  logic [7:0] start_gap;
  logic [3:0] start_row;
  logic [7:0] walk_x;
  logic [7:0] walk_gap;
  logic [3:0] walk_row;
  logic       walk_advance;
  logic       step_down;
  logic       strip_end;
  logic [3:0] next_strip_last_row;

  // The gaps count the tile columns right of the walk, so that a step down
  // and to the right tests two bits instead of comparing with the last column
  assign step_down = (walk_row != strip_last_row) && (walk_gap[7:1] != 7'd0);
  assign strip_end = (start_x == 8'd0) && (start_row == strip_last_row);
  assign next_strip_last_row = (last_y[7:4] == strip + 4'd1) ? last_y[3:0] : 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (setup) begin
      walk_valid <= !frame_empty;
    end else if (walk_advance && !step_down && strip_end && strip == last_y[7:4]) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      strip          <= 4'd0;
      strip_last_row <= (last_y[7:4] == 4'd0) ? last_y[3:0] : 4'd15;
      start_x        <= last_x;
      start_gap      <= 8'd0;
      start_row      <= 4'd0;
      walk_x         <= last_x;
      walk_gap       <= 8'd0;
      walk_row       <= 4'd0;
    end else if (walk_advance) begin
      if (step_down) begin
        walk_x   <= walk_x + 8'd2;
        walk_gap <= walk_gap - 8'd2;
        walk_row <= walk_row + 4'd1;
      end else if (strip_end) begin
        strip          <= strip + 4'd1;
        strip_last_row <= next_strip_last_row;
        start_x        <= last_x;
        start_gap      <= 8'd0;
        start_row      <= 4'd0;
        walk_x         <= last_x;
        walk_gap       <= 8'd0;
        walk_row       <= 4'd0;
      end else if (start_x != 8'd0) begin
        start_x   <= start_x - 8'd1;
        start_gap <= start_gap + 8'd1;
        walk_x    <= start_x - 8'd1;
        walk_gap  <= start_gap + 8'd1;
        walk_row  <= start_row;
      end else begin
        // Past the left edge the next diagonal starts one row lower
        start_x   <= (last_x == 8'd0) ? 8'd0 : 8'd1;
        start_gap <= (last_x == 8'd0) ? 8'd0 : start_gap - 8'd1;
        start_row <= start_row + 4'd1;
        walk_x    <= (last_x == 8'd0) ? 8'd0 : 8'd1;
        walk_gap  <= (last_x == 8'd0) ? 8'd0 : start_gap - 8'd1;
        walk_row  <= start_row + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rate lookup
  // --------------------------------------------------------------------------

  logic [2:0] prefetch_used;
  logic       fifo_pop;

  assign lookup_x     = walk_x;
  assign lookup_y     = {strip, walk_row};
  assign lookup_valid = walk_valid && ({1'b0, lookup_y} < rows_fetched) &&
                        (prefetch_used != 3'(PREFETCH));
  assign walk_advance = lookup_valid && lookup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      prefetch_used <= 3'd0;
    end else begin
      prefetch_used <= prefetch_used + 3'(walk_advance) - 3'(fifo_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Block row address, three stages beside the lookup
  // --------------------------------------------------------------------------

  // Only bits 23:0 of y DST_PITCH reach the 27-bit block address. The eight
  // partial products, DST_BASE and the column are reduced in carry-save form,
  // so the only carry chain is the final two-input add.
  function automatic logic [47:0] carry_save(input logic [23:0] a, input logic [23:0] b,
                                             input logic [23:0] c);
    logic [23:0] sum;
    logic [22:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {carry, 1'b0, sum};
  endfunction

  logic [7:0][23:0] partial;
  logic [47:0]      level1_a;
  logic [47:0]      level1_b;
  logic [47:0]      level2_a;
  logic [47:0]      level2_b;
  logic [47:0]      level3;
  logic [47:0]      level4;

  logic        stage1_valid;
  logic [7:0]  stage1_x;
  logic [7:0]  stage1_y;
  logic        stage2_valid;
  logic [7:0]  stage2_x;
  logic [7:0]  stage2_y;
  logic [23:0] stage2_sum;
  logic [23:0] stage2_carry;
  logic        stage3_valid;
  logic [7:0]  stage3_x;
  logic [7:0]  stage3_y;
  logic [3:0]  stage3_rate;
  logic [26:2] stage3_sum;
  logic [26:2] stage3_carry;
  logic [26:0] merge_last_sum;
  logic [25:0] merge_last_carry;
  logic [26:0] merge_column;
  logic [26:0] merge_sum;
  logic [26:0] merge_carry;
  logic [26:0] merge_first_sum;
  logic [26:0] merge_first_carry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = stage1_y[i] ? (dst_pitch << i) : 24'd0;
    end
    level1_a = carry_save(partial[0], partial[1], partial[2]);
    level1_b = carry_save(partial[3], partial[4], partial[5]);
    level2_a = carry_save(level1_a[23:0], level1_a[47:24], level1_b[23:0]);
    level2_b = carry_save(level1_b[47:24], partial[6], partial[7]);
    level3   = carry_save(level2_a[23:0], level2_a[47:24], level2_b[23:0]);
    level4   = carry_save(level3[23:0], level3[47:24], level2_b[47:24]);
  end

  assign merge_column      = {17'd0, stage2_x, 2'b00};
  assign merge_sum         = {stage2_sum, 3'b000};
  assign merge_carry       = {stage2_carry, 3'b000};
  assign merge_first_sum   = dst_base ^ merge_column ^ merge_sum;
  assign merge_first_carry = {(dst_base[25:0] & merge_column[25:0]) | (dst_base[25:0] & merge_sum[25:0]) |
                              (merge_column[25:0] & merge_sum[25:0]), 1'b0};
  assign merge_last_sum    = merge_first_sum ^ merge_first_carry ^ merge_carry;
  assign merge_last_carry  = (merge_first_sum[25:0] & merge_first_carry[25:0]) |
                             (merge_first_sum[25:0] & merge_carry[25:0]) |
                             (merge_first_carry[25:0] & merge_carry[25:0]);

  logic unused_merge;
  assign unused_merge = ^{merge_last_sum[1:0], merge_last_carry[0]};

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      set_code_err <= 1'b0;
    end else begin
      stage1_valid <= walk_advance;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      set_code_err <= result_valid && ((result_rate[1:0] == 2'd3) || (result_rate[3:2] == 2'd3));
    end
  end

  // The reader answers exactly two cycles after the lookup, in stage 2
  always_ff @(posedge clk) begin
    stage1_x         <= walk_x;
    stage1_y         <= lookup_y;
    stage2_x         <= stage1_x;
    stage2_y         <= stage1_y;
    stage2_sum       <= level4[23:0];
    stage2_carry     <= level4[47:24];
    stage3_x         <= stage2_x;
    stage3_y         <= stage2_y;
    stage3_rate[1:0] <= (result_rate[1:0] == 2'd3) ? 2'd0 : result_rate[1:0];
    stage3_rate[3:2] <= (result_rate[3:2] == 2'd3) ? 2'd0 : result_rate[3:2];
    stage3_sum       <= merge_last_sum[26:2];
    stage3_carry     <= merge_last_carry[25:1];
  end

  // Tile base DST_BASE + 8y DST_PITCH + 128x, in units of 32 bytes. Neither
  // sum term reaches bits 1:0, which are DST_BASE's and are added back at
  // the allocation.
  logic [26:2] stage3_base;
  logic        stage3_last_column;
  logic        stage3_last_row;

  assign stage3_base        = stage3_sum + stage3_carry;
  assign stage3_last_column = stage3_x == last_x;
  assign stage3_last_row    = stage3_y == last_y;

  // --------------------------------------------------------------------------
  // Prefetch queue
  // --------------------------------------------------------------------------

  logic [7:0]  fifo_x            [PREFETCH];
  logic [7:0]  fifo_y            [PREFETCH];
  logic [3:0]  fifo_rate         [PREFETCH];
  logic [24:0] fifo_base         [PREFETCH];
  logic        fifo_last_column  [PREFETCH];
  logic        fifo_first_column [PREFETCH];
  logic        fifo_last_row     [PREFETCH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_write <= fifo_write + 2'(stage3_valid);
      fifo_read  <= fifo_read + 2'(fifo_pop);
      fifo_count <= fifo_count + 3'(stage3_valid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      fifo_x[fifo_write]            <= stage3_x;
      fifo_y[fifo_write]            <= stage3_y;
      fifo_rate[fifo_write]         <= stage3_rate;
      fifo_base[fifo_write]         <= stage3_base;
      fifo_last_column[fifo_write]  <= stage3_last_column;
      fifo_first_column[fifo_write] <= stage3_x == 8'd0;
      fifo_last_row[fifo_write]     <= stage3_last_row;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate
  // --------------------------------------------------------------------------

  logic        candidate_valid;
  logic [1:0]  candidate_age;
  logic [7:0]  candidate_x;
  logic [7:0]  candidate_y;
  logic [3:0]  candidate_rate;
  logic [26:2] candidate_base;
  logic        candidate_last_column;
  logic        candidate_first_column;
  logic        candidate_last_row;
  logic [3:0]  candidate_up_rate;
  logic        go;

  assign fifo_pop = (fifo_count != 3'd0) && (!candidate_valid || go);

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      candidate_valid <= 1'b0;
      candidate_age   <= 2'd0;
    end else begin
      if (fifo_pop) begin
        candidate_valid <= 1'b1;
      end else if (go) begin
        candidate_valid <= 1'b0;
      end
      if (fifo_pop || go) begin
        candidate_age <= 2'd0;
      end else if (candidate_age != 2'd3) begin
        candidate_age <= candidate_age + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      candidate_x            <= fifo_x[fifo_read];
      candidate_y            <= fifo_y[fifo_read];
      candidate_rate         <= fifo_rate[fifo_read];
      candidate_base         <= fifo_base[fifo_read];
      candidate_last_column  <= fifo_last_column[fifo_read];
      candidate_first_column <= fifo_first_column[fifo_read];
      candidate_last_row     <= fifo_last_row[fifo_read];
      check_right_x          <= fifo_x[fifo_read] + 8'd1;
      check_upper_y          <= fifo_y[fifo_read] - 8'd1;
      check_has_upper        <= fifo_y[fifo_read] != 8'd0;
      check_has_strip        <= fifo_y[fifo_read][7:4] != 4'd0;
    end
  end

  assign check_x = candidate_x;
  assign check_y = candidate_y;

  // --------------------------------------------------------------------------
  // Upper tile rate per tile column
  // --------------------------------------------------------------------------

  // The upper width is used only with an upper band, which needs an upper
  // height of 2 or more, so a column keeps one of seven codes in 3 bits:
  // 0 for a height of 1, 1 + W for a height of 2 and 4 + W for a height of
  // 4, with W and the height as log2 fields. At a height of 1 the width
  // reads back as 1.
  function automatic logic [2:0] pack_rate(input logic [3:0] rate);
    if (rate[3]) begin
      return {1'b1, rate[1:0]};
    end else if (rate[2]) begin
      return {1'b0, rate[1:0] + 2'd1};
    end
    return 3'd0;
  endfunction

  function automatic logic [3:0] unpack_rate(input logic [2:0] code);
    if (code[2]) begin
      return {2'd2, code[1:0]};
    end else if (code[1:0] != 2'd0) begin
      return {2'd1, code[1:0] - 2'd1};
    end
    return 4'd0;
  endfunction

  // The read takes the two cycles the candidate waits for its search, first
  // sixteen to one within each of the 15 groups, then between the groups.
  logic [2:0]       column_rate [240];
  logic [14:0][2:0] column_group;
  logic [2:0]       candidate_up_code;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 15; g++) begin
      column_group[g] <= column_rate[{4'(g), candidate_x[3:0]}];
    end
    candidate_up_code <= column_group[candidate_x[7:4]];
    if (alloc_valid) begin
      column_rate[alloc_x] <= pack_rate(alloc_rate);
    end
  end

  assign candidate_up_rate = unpack_rate(candidate_up_code);

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // The allocation is written one cycle after the decision, so the search
  // result that may be used is the one started one cycle after a new
  // candidate, three cycles after it is loaded. The upper rate is read again
  // every cycle and sees the column write by then too.
  // A nearest frame reads no sample of another tile, so its tiles wait for a
  // free slot alone
  assign go = candidate_valid && candidate_age == 2'd3 && (!check_blocked || !bilinear) &&
              check_free_valid && !launch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      alloc_slot         <= check_free_slot;
      alloc_x            <= candidate_x;
      alloc_y            <= candidate_y;
      alloc_rate         <= candidate_rate;
      alloc_up_rate      <= candidate_up_rate;
      alloc_up_pair      <= bilinear && check_has_upper && candidate_up_rate[3:2] != 2'd0;
      alloc_base[26:2]   <= candidate_base;
      alloc_last_column  <= candidate_last_column;
      alloc_columns      <= candidate_last_column ? columns_last : 5'd16;
      alloc_last_row     <= candidate_last_row;
      alloc_rows         <= candidate_last_row ? rows_last : 5'd16;
    end
  end

  assign alloc_base[1:0] = dst_base[1:0];

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  logic [4:0] last_beat;

  assign last_beat = 5'd31 >> ({1'b0, candidate_rate[1:0]} + {1'b0, candidate_rate[3:2]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else if (go) begin
      launch_valid <= 1'b1;
    end else if (launch_ready) begin
      launch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      launch_desc[30:0] <= {bilinear, last_beat, candidate_rate, candidate_y, candidate_x, check_free_slot};
    end
  end

  assign launch_desc[63:31] = 33'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      rows_launched <= 9'd0;
    end else if (go && candidate_first_column) begin
      rows_launched <= rows_launched + 9'd1;
    end
  end

  assign launched_all = !walk_valid && prefetch_used == 3'd0 && !candidate_valid && !launch_valid;

endmodule
