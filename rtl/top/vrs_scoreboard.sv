// ----------------------------------------------------------------------------
// vrs_scoreboard.sv   slot entries and neighbour search
// ----------------------------------------------------------------------------
module vrs_scoreboard (
  input  logic        clk,
  input  logic        rst_n,

  // Neighbour search: block and left neighbour one cycle after the
  // candidate, free slot two cycles after it
  input  logic [7:0]  check_x,
  input  logic [7:0]  check_y,
  input  logic [7:0]  check_left_x,
  input  logic [7:0]  check_right_x,
  input  logic [7:0]  check_upper_y,
  input  logic        check_has_left,
  input  logic        check_has_upper,
  output logic        check_blocked,
  output logic        check_free_valid,
  output logic [4:0]  check_free_slot,
  output logic        check_left_valid,
  output logic [4:0]  check_left_slot,
  output logic [3:0]  check_left_rate,
  output logic [3:0]  check_left_up_rate,

  // Allocation
  input  logic        alloc_valid,
  input  logic [4:0]  alloc_slot,
  input  logic [7:0]  alloc_x,
  input  logic [7:0]  alloc_y,
  input  logic [3:0]  alloc_rate,
  input  logic [3:0]  alloc_up_rate,
  input  logic        alloc_up_pair,
  input  logic        alloc_held,
  input  logic        alloc_left_valid,
  input  logic [4:0]  alloc_left_slot,
  input  logic [3:0]  alloc_left_rate,
  input  logic [3:0]  alloc_left_up_rate,
  input  logic        alloc_left_up_pair,
  input  logic [26:0] alloc_base,
  input  logic        alloc_last_column,
  input  logic [4:0]  alloc_columns,
  input  logic        alloc_last_row,
  input  logic [4:0]  alloc_rows,

  // Entry read for the return station, one-hot select
  input  logic [31:0] read_select,
  output logic        read_receiving,
  output logic [4:0]  read_next,
  output logic [7:0]  read_x,
  output logic [3:0]  read_rate,
  output logic [3:0]  read_up_rate,
  output logic        read_up_pair,
  output logic        read_held,
  output logic        read_left_valid,
  output logic [4:0]  read_left_slot,
  output logic [3:0]  read_left_rate,
  output logic [3:0]  read_left_up_rate,
  output logic        read_left_up_pair,
  output logic [26:0] read_base,
  output logic        read_last_column,
  output logic [4:0]  read_columns,
  output logic        read_last_row,
  output logic [4:0]  read_rows,

  // Beat accepted
  input  logic        advance_valid,
  input  logic [4:0]  advance_slot,
  input  logic [4:0]  advance_next,
  input  logic        advance_last,
  output logic        tile_done,

  // Held tile released after its last replay
  input  logic        release_valid,
  input  logic [4:0]  release_slot,

  output logic        all_free
);

  localparam int unsigned SLOTS = 32;

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] RECEIVING = 2'd1;
  localparam logic [1:0] HELD      = 2'd2;

  // Upper rates in the launch unit's 3-bit code, which drops the width under
  // a height of 1 where no band uses it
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

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [1:0]  state        [SLOTS];
  logic [4:0]  next_beat    [SLOTS];
  logic [7:0]  tile_x       [SLOTS];
  logic [7:0]  tile_y       [SLOTS];
  logic [3:0]  rate         [SLOTS];
  logic [2:0]  up_code      [SLOTS];
  logic        upper_pair   [SLOTS];
  logic        held         [SLOTS];
  logic        left_valid   [SLOTS];
  logic [4:0]  left_slot    [SLOTS];
  logic [3:0]  left_rate    [SLOTS];
  logic [2:0]  left_up_code [SLOTS];
  logic [23:0] base         [SLOTS];
  logic        last_column  [SLOTS];
  logic        last_row     [SLOTS];

  // Launch, return and halo touch disjoint states, so one slot never sees
  // two of them in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else if (alloc_valid && alloc_slot == 5'(i)) begin
        state[i] <= RECEIVING;
      end else if (advance_valid && advance_slot == 5'(i) && advance_last) begin
        state[i] <= held[i] ? HELD : FREE;
      end else if (release_valid && release_slot == 5'(i)) begin
        state[i] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid && alloc_slot == 5'(i)) begin
        next_beat[i] <= 5'd0;
      end else if (advance_valid && advance_slot == 5'(i)) begin
        next_beat[i] <= advance_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid && alloc_slot == 5'(i)) begin
        tile_x[i]       <= alloc_x;
        tile_y[i]       <= alloc_y;
        rate[i]         <= alloc_rate;
        up_code[i]      <= pack_rate(alloc_up_rate);
        upper_pair[i]   <= alloc_up_pair | alloc_left_up_pair;
        held[i]         <= alloc_held;
        left_valid[i]   <= alloc_left_valid;
        left_slot[i]    <= alloc_left_slot;
        left_rate[i]    <= alloc_left_rate;
        left_up_code[i] <= pack_rate(alloc_left_up_rate);
        base[i]         <= alloc_base[26:3];
        last_column[i]  <= alloc_last_column;
        last_row[i]     <= alloc_last_row;
      end
    end
  end

  // Low base bits
  // A tile's base adds 4x and a multiple of 8 to DST_BASE, so bits 1:0 are
  // those of DST_BASE and bit 2 is DST_BASE's bit 2 flipped by x[0]. The
  // frame's three bits are kept once, from every allocation, and an entry
  // keeps bits 26:3 in its base field.
  logic [2:0] frame_base_low;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      frame_base_low <= {alloc_base[2] ^ alloc_x[0], alloc_base[1:0]};
    end
  end

  // Edge tile sizes
  // Every tile in the last column or row of a frame has the same width or
  // height in pixels, and a frame starts only when every slot is free, so one
  // copy of each serves all entries.
  logic [4:0] edge_columns;
  logic [4:0] edge_rows;

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_last_column) begin
      edge_columns <= alloc_columns;
    end
    if (alloc_valid && alloc_last_row) begin
      edge_rows <= alloc_rows;
    end
  end

  // --------------------------------------------------------------------------
  // Tile completion and occupancy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
      all_free  <= 1'b1;
    end else begin
      tile_done <= advance_valid && advance_last;
      all_free  <= 1'b1;
      for (int i = 0; i < SLOTS; i++) begin
        if (state[i] != FREE) begin
          all_free <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour search, stage 1, compare with every entry
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] blocking;
  logic [SLOTS-1:0] left_held;
  logic [SLOTS-1:0] free;
  logic             unused_upper_y;

  // The upper row counts only for entries in RECEIVING, and an entry whose
  // last beat goes through S1 in this cycle no longer counts. When a candidate of
  // strip s is searched, every tile of strip s-1 has been allocated, and so
  // every tile of strip s-2 has returned, which puts all RECEIVING entries
  // within 32 rows and lets the upper row compare by its five low bits. The
  // left neighbour also counts in HELD, so its row compares in full.
  assign unused_upper_y = ^check_upper_y[7:5];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      logic same_row;
      logic upper_row;
      logic left_hit;
      logic upper_hit;
      logic upper_right_hit;
      logic finishing;
      same_row        = tile_y[i] == check_y;
      upper_row       = check_has_upper && tile_y[i][4:0] == check_upper_y[4:0];
      left_hit        = check_has_left && same_row && tile_x[i] == check_left_x;
      upper_hit       = upper_row && tile_x[i] == check_x;
      upper_right_hit = upper_row && tile_x[i] == check_right_x;
      finishing       = advance_valid && advance_last && advance_slot == 5'(i);
      blocking[i]     <= state[i] == RECEIVING && !finishing && (left_hit || upper_hit || upper_right_hit);
      left_held[i]    <= (state[i] == HELD || (state[i] == RECEIVING && finishing && held[i])) && left_hit;
      free[i]         <= state[i] == FREE;
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour search, stage 2, reduce
  // --------------------------------------------------------------------------

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (bits[n]) begin
        index = 3'(n);
      end
    end
    return index;
  endfunction

  // Lowest free slot, by groups of eight
  logic [3:0]      group_free;
  logic [3:0][2:0] group_lowest;
  logic [1:0]      first_group;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_free[g]   = |free[8*g +: 8];
      group_lowest[g] = lowest_of_eight(free[8*g +: 8]);
    end
    if (group_free[0]) begin
      first_group = 2'd0;
    end else if (group_free[1]) begin
      first_group = 2'd1;
    end else if (group_free[2]) begin
      first_group = 2'd2;
    end else begin
      first_group = 2'd3;
    end
  end

  // At most one entry holds the left position
  logic [4:0] left_index;
  logic [3:0] left_entry_rate;
  logic [2:0] left_entry_up_code;

  always_comb begin
    left_index         = 5'd0;
    left_entry_rate    = 4'd0;
    left_entry_up_code = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      left_index         = left_index | (5'(i) & {5{left_held[i]}});
      left_entry_rate    = left_entry_rate | (rate[i] & {4{left_held[i]}});
      left_entry_up_code = left_entry_up_code | (up_code[i] & {3{left_held[i]}});
    end
  end

  // The block and the left neighbour are reduced straight into the launch
  // decision, so that a neighbour's last beat through S1 releases the
  // candidate two edges later
  assign check_blocked = |blocking;

  assign check_left_valid   = |left_held;
  assign check_left_slot    = left_index;
  assign check_left_rate    = left_entry_rate;
  assign check_left_up_rate = unpack_rate(left_entry_up_code);

  always_ff @(posedge clk) begin
    check_free_valid   <= |group_free;
    check_free_slot    <= {first_group, group_lowest[first_group]};
  end

  // --------------------------------------------------------------------------
  // Entry read, AND-OR on the one-hot select
  // --------------------------------------------------------------------------

  logic        read_upper_pair;
  logic [2:0]  read_up_code;
  logic [2:0]  read_left_up_code;
  logic [26:3] read_base_high;

  // Both pair flags need a bilinear frame and an upper tile, so an entry keeps
  // that condition once and each flag is rebuilt from its own upper height.
  // The condition is stored as the OR of the two flags, which differs only
  // where both heights are 1 and both flags are low anyway.
  assign read_up_rate      = unpack_rate(read_up_code);
  assign read_left_up_rate = unpack_rate(read_left_up_code);
  assign read_up_pair      = read_upper_pair && read_up_rate[3:2] != 2'd0;
  assign read_left_up_pair = read_upper_pair && read_left_up_rate[3:2] != 2'd0;

  assign read_base    = {read_base_high, frame_base_low[2] ^ read_x[0], frame_base_low[1:0]};
  assign read_columns = read_last_column ? edge_columns : 5'd16;
  assign read_rows    = read_last_row ? edge_rows : 5'd16;

  always_comb begin
    read_receiving    = 1'b0;
    read_next         = 5'd0;
    read_x            = 8'd0;
    read_rate         = 4'd0;
    read_up_code      = 3'd0;
    read_upper_pair   = 1'b0;
    read_held         = 1'b0;
    read_left_valid   = 1'b0;
    read_left_slot    = 5'd0;
    read_left_rate    = 4'd0;
    read_left_up_code = 3'd0;
    read_base_high    = 24'd0;
    read_last_column  = 1'b0;
    read_last_row     = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      read_receiving    = read_receiving | (read_select[i] && state[i] == RECEIVING);
      read_next         = read_next | (next_beat[i] & {5{read_select[i]}});
      read_x            = read_x | (tile_x[i] & {8{read_select[i]}});
      read_rate         = read_rate | (rate[i] & {4{read_select[i]}});
      read_up_code      = read_up_code | (up_code[i] & {3{read_select[i]}});
      read_upper_pair   = read_upper_pair | (upper_pair[i] & read_select[i]);
      read_held         = read_held | (held[i] & read_select[i]);
      read_left_valid   = read_left_valid | (left_valid[i] & read_select[i]);
      read_left_slot    = read_left_slot | (left_slot[i] & {5{read_select[i]}});
      read_left_rate    = read_left_rate | (left_rate[i] & {4{read_select[i]}});
      read_left_up_code = read_left_up_code | (left_up_code[i] & {3{read_select[i]}});
      read_base_high    = read_base_high | (base[i] & {24{read_select[i]}});
      read_last_column  = read_last_column | (last_column[i] & read_select[i]);
      read_last_row     = read_last_row | (last_row[i] & read_select[i]);
    end
  end

endmodule
