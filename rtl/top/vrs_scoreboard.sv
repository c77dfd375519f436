// ----------------------------------------------------------------------------
// vrs_scoreboard.sv   slot entries and neighbour search
// ----------------------------------------------------------------------------
module vrs_scoreboard (
  input  logic        clk,
  input  logic        rst_n,

  // Neighbour search: block one cycle after the candidate, free slot two
  // cycles after it
  input  logic [7:0]  check_x,
  input  logic [7:0]  check_y,
  input  logic [7:0]  check_right_x,
  input  logic [7:0]  check_upper_y,
  input  logic        check_has_upper,
  input  logic        check_has_strip,
  output logic        check_blocked,
  output logic        check_free_valid,
  output logic [4:0]  check_free_slot,

  // Allocation
  input  logic        alloc_valid,
  input  logic [4:0]  alloc_slot,
  input  logic [7:0]  alloc_x,
  input  logic [7:0]  alloc_y,
  input  logic [3:0]  alloc_rate,
  input  logic [3:0]  alloc_up_rate,
  input  logic        alloc_up_pair,
  input  logic [26:0] alloc_base,
  input  logic        alloc_last_column,
  input  logic [4:0]  alloc_columns,
  input  logic        alloc_last_row,
  input  logic [4:0]  alloc_rows,

  // Launch transfer of the allocated slot
  input  logic        launch_valid,
  input  logic        launch_ready,
  output logic        start_valid,

  // Entry read for the slot look-up, one-hot select
  input  logic [31:0] read_select,
  output logic        read_receiving,
  output logic [4:0]  read_next,
  output logic [7:0]  read_x,
  output logic [3:0]  read_strip_row,
  output logic [3:0]  read_rate,
  output logic [3:0]  read_up_rate,
  output logic        read_up_pair,
  output logic [26:0] read_base,
  output logic        read_last_column,
  output logic [4:0]  read_columns,
  output logic        read_last_row,
  output logic [4:0]  read_rows,

  // Beat passed by the slot look-up
  input  logic        commit_valid,
  input  logic [4:0]  commit_slot,
  input  logic [4:0]  commit_next,
  input  logic        commit_last,
  output logic        tile_done,

  output logic        all_free
);

  localparam int unsigned SLOTS = 32;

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

  logic        receiving   [SLOTS];
  logic [4:0]  next_beat   [SLOTS];
  logic [7:0]  tile_x      [SLOTS];
  logic [7:0]  tile_y      [SLOTS];
  logic [3:0]  rate        [SLOTS];
  logic [2:0]  up_code     [SLOTS];
  logic        up_pair     [SLOTS];
  logic [23:0] base        [SLOTS];
  logic        last_column [SLOTS];
  logic        last_row    [SLOTS];

  // A slot turns RECEIVING at the edge after its launch transfer, because a
  // beat taken at the transfer's own edge was offered before the dispatcher
  // had the descriptor. It is in use from its allocation, so that the free
  // slot search and the neighbour compare see it while its descriptor waits.
  // alloc_slot still names it in the cycle after the transfer, because the
  // next allocation waits for launch_valid to fall. A slot is allocated only
  // after its last beat has been committed, so one slot never sees both in
  // the same cycle.
  logic [SLOTS-1:0] in_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= launch_valid && launch_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!rst_n) begin
        receiving[i] <= 1'b0;
      end else if (start_valid && alloc_slot == 5'(i)) begin
        receiving[i] <= 1'b1;
      end else if (commit_valid && commit_slot == 5'(i) && commit_last) begin
        receiving[i] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      in_use[i] = receiving[i] || ((launch_valid || start_valid) && alloc_slot == 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid && alloc_slot == 5'(i)) begin
        next_beat[i] <= 5'd0;
      end else if (commit_valid && commit_slot == 5'(i)) begin
        next_beat[i] <= commit_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid && alloc_slot == 5'(i)) begin
        tile_x[i]      <= alloc_x;
        tile_y[i]      <= alloc_y;
        rate[i]        <= alloc_rate;
        up_code[i]     <= pack_rate(alloc_up_rate);
        up_pair[i]     <= alloc_up_pair;
        base[i]        <= alloc_base[26:3];
        last_column[i] <= alloc_last_column;
        last_row[i]    <= alloc_last_row;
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
      tile_done <= commit_valid && commit_last;
      all_free  <= in_use == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour search, stage 1, compare with every entry
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] blocking;
  logic [SLOTS-1:0] free;
  logic             unused_upper_y;

  // An entry whose last beat is committed in this cycle no longer counts.
  // When a candidate of strip s is searched, every tile of strip s-1 has been
  // allocated, and the last tile of each of its rows only after row y-16 had
  // returned, so every tile of strip s-2 has returned. All receiving entries
  // then lie within 32 rows, and the upper row and the row of the strip
  // above compare by their five low bits.
  assign unused_upper_y = ^check_upper_y[7:5];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      logic right_hit;
      logic upper_hit;
      logic strip_hit;
      logic finishing;
      right_hit   = tile_y[i] == check_y && tile_x[i] == check_right_x;
      upper_hit   = check_has_upper && tile_y[i][4:0] == check_upper_y[4:0] && tile_x[i] == check_x;
      strip_hit   = check_has_strip && tile_y[i][4:0] == {~check_y[4], check_y[3:0]};
      finishing   = commit_valid && commit_last && commit_slot == 5'(i);
      blocking[i] <= in_use[i] && !finishing && (right_hit || upper_hit || strip_hit);
      free[i]     <= !in_use[i];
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

  // The block is reduced straight into the launch decision, so that a
  // neighbour's last beat through the slot look-up releases the candidate two
  // edges later
  assign check_blocked = |blocking;

  always_ff @(posedge clk) begin
    check_free_valid <= |group_free;
    check_free_slot  <= {first_group, group_lowest[first_group]};
  end

  // --------------------------------------------------------------------------
  // Entry read, AND-OR on the one-hot select
  // --------------------------------------------------------------------------

  logic [2:0]  read_up_code;
  logic [26:3] read_base_high;

  assign read_up_rate = unpack_rate(read_up_code);
  assign read_base    = {read_base_high, frame_base_low[2] ^ read_x[0], frame_base_low[1:0]};
  assign read_columns = read_last_column ? edge_columns : 5'd16;
  assign read_rows    = read_last_row ? edge_rows : 5'd16;

  always_comb begin
    read_receiving   = 1'b0;
    read_next        = 5'd0;
    read_x           = 8'd0;
    read_strip_row   = 4'd0;
    read_rate        = 4'd0;
    read_up_code     = 3'd0;
    read_up_pair     = 1'b0;
    read_base_high   = 24'd0;
    read_last_column = 1'b0;
    read_last_row    = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      read_receiving   = read_receiving | (receiving[i] & read_select[i]);
      read_next        = read_next | (next_beat[i] & {5{read_select[i]}});
      read_x           = read_x | (tile_x[i] & {8{read_select[i]}});
      read_strip_row   = read_strip_row | (tile_y[i][3:0] & {4{read_select[i]}});
      read_rate        = read_rate | (rate[i] & {4{read_select[i]}});
      read_up_code     = read_up_code | (up_code[i] & {3{read_select[i]}});
      read_up_pair     = read_up_pair | (up_pair[i] & read_select[i]);
      read_base_high   = read_base_high | (base[i] & {24{read_select[i]}});
      read_last_column = read_last_column | (last_column[i] & read_select[i]);
      read_last_row    = read_last_row | (last_row[i] & read_select[i]);
    end
  end

endmodule
