// ----------------------------------------------------------------------------
// vrs_halo.sv   slice 3 job queue and held-row replay
// ----------------------------------------------------------------------------
module vrs_halo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bilinear,

  // Slice 3 row or halo word write, from the return station
  input  logic         in_direct,
  input  logic         in_write,
  input  logic [4:0]   in_slot,
  input  logic [3:0]   in_row,
  input  logic [127:0] in_samples,
  input  logic [7:0]   in_column,
  input  logic [3:0]   in_rate,
  input  logic [2:0]   in_xlimit,
  input  logic [4:0]   in_ylimit,
  input  logic         in_has_lower,
  input  logic         in_up_pair,
  input  logic         in_band_only,
  input  logic         in_column_skip,
  input  logic [3:0]   in_up_rate,
  input  logic [26:0]  in_base,
  output logic         room,

  // The return station's row of this cycle, taken at once when nothing is
  // queued or on its way
  output logic         direct_open,
  input  logic         direct_valid,
  input  logic [4:0]   direct_slot,
  input  logic [3:0]   direct_row,
  input  logic [127:0] direct_samples,
  input  logic [7:0]   direct_column,
  input  logic [3:0]   direct_rate,
  input  logic [2:0]   direct_xlimit,
  input  logic [4:0]   direct_ylimit,
  input  logic         direct_has_lower,
  input  logic         direct_up_pair,
  input  logic         direct_band_only,
  input  logic         direct_column_skip,
  input  logic [3:0]   direct_up_rate,
  input  logic [26:0]  direct_base,

  // First left row read ahead by the return station
  input  logic         preread_valid,
  input  logic [4:0]   preread_slot,
  input  logic [3:0]   preread_row,
  input  logic         preread_pair,
  output logic         preread_grant,

  // Replay request for the left tile's rows first to end-1
  input  logic         replay_valid,
  input  logic         replay_preread,
  input  logic [4:0]   replay_slot,
  input  logic [3:0]   replay_first,
  input  logic [4:0]   replay_end,
  input  logic [4:0]   replay_jobs,
  input  logic         replay_release,
  input  logic         replay_split,
  input  logic         replay_own_only,
  input  logic [7:0]   replay_column,
  input  logic [3:0]   replay_rate,
  input  logic [3:0]   replay_up_rate,
  input  logic         replay_up_pair,
  input  logic         replay_band,
  input  logic [26:0]  replay_base,
  input  logic [31:0]  replay_right,
  input  logic [31:0]  replay_right_last,
  output logic         replay_room,
  output logic         replay_refused,

  // Read-back of a stashed first half
  input  logic         stash_read,
  input  logic [4:0]   stash_slot,
  input  logic [3:0]   stash_row,
  output logic         stash_grant,
  output logic [127:0] stash_data,

  // Held tile released
  output logic         release_valid,
  output logic [4:0]   release_slot,

  // Slice 3 job
  output logic         job_valid,
  output logic [4:0]   job_slot,
  output logic [3:0]   job_row,
  output logic [127:0] job_samples,
  output logic [31:0]  job_right,
  output logic [7:0]   job_column,
  output logic [3:0]   job_rate,
  output logic [2:0]   job_xlimit,
  output logic [4:0]   job_ylimit,
  output logic         job_has_lower,
  output logic         job_up_pair,
  output logic         job_band_only,
  output logic         job_column_skip,
  output logic         job_own_split,
  output logic         job_row_pair,
  output logic [3:0]   job_up_rate,
  output logic [31:0]  job_base,
  input  logic         job_done,

  // Slice 3's tap select free within two cycles of a job taken now
  output logic         slice3_soon,

  output logic         idle
);

  localparam int unsigned DEPTH   = 8;
  localparam int unsigned POINTER = $clog2(DEPTH);

  // Room is granted for the largest request, a direct row and four replays,
  // on top of the entries taken or reserved with this cycle's request. The
  // entry leaving this cycle is not counted, which keeps the pop off the
  // path to the room flag.
  localparam logic [4:0] ROOM_LIMIT = 5'(DEPTH - 5);

  // --------------------------------------------------------------------------
  // Replay engine
  // --------------------------------------------------------------------------

  // A new request finds its first row at the SRAM output when it was read
  // ahead, and otherwise issues that read straight from the request
  // register. A request that comes while the engine is busy waits in the
  // pending registers and starts the cycle after the engine's last read.
  // The engine registers continue one row per cycle.
  logic               engine_active;
  logic [4:0]         engine_slot;
  logic [4:0]         engine_row;
  logic [4:0]         engine_end;
  logic [POINTER-1:0] engine_position;
  logic               engine_release;
  logic               engine_split;
  logic               engine_own_only;
  logic [7:0]         engine_column;
  logic [3:0]         engine_rate;
  logic [3:0]         engine_up_rate;
  logic               engine_up_pair;
  logic               engine_band;
  logic [26:0]        engine_base;
  logic [31:0]        engine_right;
  logic [31:0]        engine_right_last;
  logic [4:0]         engine_ylimit;
  logic               engine_has_lower;

  logic               pending_valid;
  logic [4:0]         pending_slot;
  logic [3:0]         pending_first;
  logic [4:0]         pending_end;
  logic [POINTER-1:0] pending_position;
  logic               pending_release;
  logic               pending_split;
  logic               pending_own_only;
  logic [7:0]         pending_column;
  logic [3:0]         pending_rate;
  logic [3:0]         pending_up_rate;
  logic               pending_up_pair;
  logic               pending_band;
  logic [26:0]        pending_base;
  logic [31:0]        pending_right;
  logic [31:0]        pending_right_last;
  logic [4:0]         pending_ylimit;
  logic               pending_has_lower;
  logic               pending_load;
  logic               pending_next;

  logic               start_valid;
  logic [4:0]         start_slot;
  logic [4:0]         start_row;
  logic [4:0]         start_end;
  logic [POINTER-1:0] start_position;
  logic               start_band;
  logic [1:0]         start_height;

  logic               fill_from_preread;
  logic               source_active;
  logic [4:0]         source_slot;
  logic [4:0]         source_row;
  logic [4:0]         source_end;
  logic [POINTER-1:0] source_position;
  logic               source_band;
  logic [1:0]         source_height;
  logic [3:0]         source_word;
  logic [4:0]         source_ylimit;
  logic               source_pair;
  logic               first_pair;
  logic               replay_issue;
  logic [4:0]         issued_row;
  logic [POINTER-1:0] issued_position;

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [4:0]         used;
  logic               direct_bypass;
  logic               direct_queued;
  logic [POINTER-1:0] reserve_position;
  logic [4:0]         reserve_count;

  assign start_valid    = !engine_active && (pending_valid || replay_valid);
  assign start_slot     = pending_valid ? pending_slot : replay_slot;
  assign start_row      = pending_valid ? {1'b0, pending_first}
                                        : {1'b0, replay_first} + (replay_preread ? (first_pair ? 5'd2 : 5'd1) : 5'd0);
  assign start_end      = pending_valid ? pending_end : replay_end;
  assign start_position = pending_valid ? pending_position : reserve_position + POINTER'(replay_preread);
  assign start_band     = pending_valid ? pending_band : replay_band;
  assign start_height   = pending_valid ? pending_rate[3:2] : replay_rate[3:2];

  // A read-ahead is granted only for a request that starts at once
  assign fill_from_preread = replay_valid && replay_preread;
  assign source_active     = engine_active || start_valid;
  assign source_slot       = engine_active ? engine_slot : start_slot;
  assign source_row        = engine_active ? engine_row : start_row;
  assign source_end        = engine_active ? engine_end : start_end;
  assign source_position   = engine_active ? engine_position : start_position;
  assign source_band       = engine_active ? engine_band : start_band;
  assign source_height     = engine_active ? engine_rate[3:2] : start_height;
  assign source_ylimit     = engine_active ? engine_ylimit : pending_valid ? pending_ylimit : in_ylimit;

  // At H = 1 an even row from 2 up is read with the odd row after it, one
  // from each SRAM at the same address, when both lie inside the request
  // and the image. The return station counts the same pairs.
  assign source_pair = source_height == 2'd0 && !source_band && !source_row[0] && source_row >= 5'd2 &&
                       source_row + 5'd1 < source_end && source_row + 5'd1 < source_ylimit;
  assign first_pair  = replay_rate[3:2] == 2'd0 && !replay_band && !replay_first[0] && replay_first >= 4'd2 &&
                       {1'b0, replay_first} + 5'd1 < replay_end && {1'b0, replay_first} + 5'd1 < in_ylimit;

  // A band-only replay has two steps, the band from word 0 and then the
  // column word from the tile's last row, which is odd like step 1
  assign source_word = (source_band && source_row != 5'd0) ? 4'((5'd16 >> source_height) - 5'd1)
                                                            : source_row[3:0];
  assign issued_row      = source_row + (replay_issue ? (source_pair ? 5'd2 : 5'd1) : 5'd0);
  assign issued_position = source_position + POINTER'(replay_issue);
  // The return station sends a request only while the engine and the
  // pending registers will not both be taken in the next cycle
  logic engine_next;

  assign engine_next  = source_active && issued_row != source_end;
  assign pending_load = replay_valid && (engine_active || pending_valid);
  assign pending_next = (pending_valid && engine_active) || pending_load;
  assign replay_room  = !(pending_valid && engine_active) && !pending_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      engine_active <= engine_next;
      pending_valid <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_slot       <= replay_slot;
      pending_first      <= replay_first;
      pending_end        <= replay_end;
      pending_position   <= reserve_position;
      pending_release    <= replay_release;
      pending_split      <= replay_split;
      pending_own_only   <= replay_own_only;
      pending_column     <= replay_column;
      pending_rate       <= replay_rate;
      pending_up_rate    <= replay_up_rate;
      pending_up_pair    <= replay_up_pair;
      pending_band       <= replay_band;
      pending_base       <= replay_base;
      pending_right      <= replay_right;
      pending_right_last <= replay_right_last;
      pending_ylimit     <= in_ylimit;
      pending_has_lower  <= in_has_lower;
    end
  end

  always_ff @(posedge clk) begin
    engine_row      <= issued_row;
    engine_position <= issued_position;
    if (start_valid && pending_valid) begin
      engine_slot       <= pending_slot;
      engine_end        <= pending_end;
      engine_release    <= pending_release;
      engine_split      <= pending_split;
      engine_own_only   <= pending_own_only;
      engine_column     <= pending_column;
      engine_rate       <= pending_rate;
      engine_up_rate    <= pending_up_rate;
      engine_up_pair    <= pending_up_pair;
      engine_band       <= pending_band;
      engine_base       <= pending_base;
      engine_right      <= pending_right;
      engine_right_last <= pending_right_last;
      engine_ylimit     <= pending_ylimit;
      engine_has_lower  <= pending_has_lower;
    end else if (start_valid) begin
      engine_slot       <= replay_slot;
      engine_end        <= replay_end;
      engine_release    <= replay_release;
      engine_split      <= replay_split;
      engine_own_only   <= replay_own_only;
      engine_column     <= replay_column;
      engine_rate       <= replay_rate;
      engine_up_rate    <= replay_up_rate;
      engine_up_pair    <= replay_up_pair;
      engine_band       <= replay_band;
      engine_base       <= replay_base;
      engine_right      <= replay_right;
      engine_right_last <= replay_right_last;
      engine_ylimit     <= in_ylimit;
      engine_has_lower  <= in_has_lower;
    end
  end

  // --------------------------------------------------------------------------
  // Halo SRAMs, word 16s+q in SRAM q mod 2 at address 8s + q/2
  // --------------------------------------------------------------------------

  // Writes come first, then replays, then the return station's read-back and
  // read-ahead, which never meet. A read-ahead is refused while any replay
  // read is issued, so that one word at most arrives for the queue a cycle,
  // and for a request that will wait in the pending registers.
  logic [1:0]         write_hit;
  logic [1:0]         stash_hit;
  logic [1:0]         replay_hit;
  logic [1:0]         preread_hit;
  logic [1:0]         sram_enable;
  logic [1:0][7:0]    sram_address;
  logic [1:0][127:0]  sram_read_data;

  // A pair read looks at both SRAMs' writes, so the writes are all decided
  // before any read
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      write_hit[j] = in_write && in_row[0] == j[0];
    end
    for (int j = 0; j < 2; j++) begin
      replay_hit[j] = source_active && source_row != source_end &&
                      (source_pair ? !(|write_hit) : source_row[0] == j[0] && !write_hit[j]);
      stash_hit[j]  = stash_read && stash_row[0] == j[0] && !write_hit[j] && !replay_hit[j];
    end
    for (int j = 0; j < 2; j++) begin
      preread_hit[j] = preread_valid && !(|replay_hit) && !engine_next && !pending_next &&
                       (preread_pair ? !(|write_hit) && !(|stash_hit)
                                     : preread_row[0] == j[0] && !write_hit[j] && !stash_hit[j]);
      sram_enable[j] = write_hit[j] || stash_hit[j] || replay_hit[j] || preread_hit[j];
      if (write_hit[j]) begin
        sram_address[j] = {in_slot, in_row[3:1]};
      end else if (replay_hit[j]) begin
        sram_address[j] = {source_slot, source_word[3:1]};
      end else if (stash_hit[j]) begin
        sram_address[j] = {stash_slot, stash_row[3:1]};
      end else begin
        sram_address[j] = {preread_slot, preread_row[3:1]};
      end
    end
  end

  assign replay_issue  = |replay_hit;

  // A replay read that lost to a halo write holds S1's next write back, so
  // that a row pair, which needs both SRAMs, is not starved by a held tile
  // written every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_refused <= 1'b0;
    end else begin
      replay_refused <= source_active && source_row != source_end && !replay_issue;
    end
  end

  assign stash_grant   = |stash_hit;
  assign preread_grant = |preread_hit;

  for (genvar j = 0; j < 2; j++) begin : g_sram
    vrs_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (sram_enable[j]),
      .write     (write_hit[j]),
      .address   (sram_address[j]),
      .write_data(in_samples),
      .read_data (sram_read_data[j])
    );
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic               stash_bank;
  logic               replay_data_valid;
  logic               replay_data_bank;
  logic [3:0]         replay_data_row;
  logic [POINTER-1:0] replay_data_position;
  logic               replay_data_last;
  logic               replay_data_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_data_valid <= 1'b0;
    end else begin
      replay_data_valid <= replay_issue;
    end
  end

  always_ff @(posedge clk) begin
    stash_bank           <= stash_row[0];
    replay_data_bank     <= source_row[0];
    replay_data_row      <= source_word;
    replay_data_position <= source_position;
    replay_data_last     <= issued_row == source_end;
    replay_data_pair     <= source_pair;
  end

  assign stash_data = sram_read_data[stash_bank];

  // Word arriving for the queue, from a read-ahead or from the engine
  logic               fill_valid;
  logic [POINTER-1:0] fill_position;
  logic [3:0]         fill_row;
  logic [127:0]       fill_samples;
  logic [4:0]         fill_slot;
  logic [7:0]         fill_column;
  logic [3:0]         fill_rate;
  logic [4:0]         fill_ylimit;
  logic               fill_has_lower;
  logic               fill_up_pair;
  logic               fill_band_only;
  logic               fill_own_split;
  logic               fill_pair;
  logic [3:0]         fill_up_rate;
  logic [26:0]        fill_base;
  logic [31:0]        fill_right;
  logic               fill_last;

  // A pair goes as its odd row, with the even row's columns 0 and 2 in the
  // odd row's columns 1 and 3, which repeat columns 0 and 2 at W of 2 or
  // more. A band on its own sent alone carries the right sample at the last
  // image row in column 1 in the same way.
  logic [127:0] pair_samples;

  assign pair_samples = {sram_read_data[0][95:64], sram_read_data[1][95:64],
                         sram_read_data[0][31:0], sram_read_data[1][31:0]};

  always_comb begin
    fill_valid = replay_data_valid || fill_from_preread;
    if (fill_from_preread) begin
      fill_position   = reserve_position;
      fill_row        = first_pair ? {replay_first[3:1], 1'b1} : replay_first;
      fill_samples    = first_pair ? pair_samples : sram_read_data[replay_first[0]];
      if (replay_own_only) begin
        fill_samples[63:32] = replay_right_last;
      end
      fill_slot      = replay_slot;
      fill_column    = replay_column;
      fill_rate      = replay_rate;
      fill_ylimit    = in_ylimit;
      fill_has_lower = in_has_lower;
      fill_up_pair   = replay_up_pair && replay_first == 4'd0 && !replay_own_only;
      fill_band_only = replay_band || replay_own_only;
      fill_own_split = replay_split || replay_own_only;
      fill_pair      = first_pair;
      fill_up_rate   = replay_up_rate;
      fill_base      = replay_base;
      fill_right     = replay_right;
      fill_last      = replay_release && replay_end == {1'b0, replay_first} + (first_pair ? 5'd2 : 5'd1);
    end else begin
      fill_position   = replay_data_position;
      fill_row        = replay_data_pair ? {replay_data_row[3:1], 1'b1} : replay_data_row;
      fill_samples    = replay_data_pair ? pair_samples : sram_read_data[replay_data_bank];
      if (engine_own_only) begin
        fill_samples[63:32] = engine_right_last;
      end
      fill_slot      = engine_slot;
      fill_column    = engine_column;
      fill_rate      = engine_rate;
      fill_ylimit    = engine_ylimit;
      fill_has_lower = engine_has_lower;
      fill_up_pair   = engine_up_pair && replay_data_row == 4'd0 && !engine_own_only;
      fill_band_only = engine_band || engine_own_only;
      fill_own_split = engine_split || engine_own_only;
      fill_pair      = replay_data_pair;
      fill_up_rate   = engine_up_rate;
      fill_base      = engine_base;
      fill_right     = engine_right;
      fill_last      = replay_data_last && engine_release;
    end
  end

  // The left tile is free once its last row has left the SRAM
  assign release_valid = fill_valid && fill_last;
  assign release_slot  = fill_slot;

  // --------------------------------------------------------------------------
  // Ordered queue
  // --------------------------------------------------------------------------

  logic [4:0]   queue_slot        [DEPTH];
  logic [3:0]   queue_row         [DEPTH];
  logic [127:0] queue_samples     [DEPTH];
  logic [31:0]  queue_right       [DEPTH];
  logic [7:0]   queue_column      [DEPTH];
  logic [3:0]   queue_rate        [DEPTH];
  logic [2:0]   queue_xlimit      [DEPTH];
  logic [4:0]   queue_ylimit      [DEPTH];
  logic         queue_has_lower   [DEPTH];
  logic         queue_up_pair     [DEPTH];
  logic         queue_band_only   [DEPTH];
  logic         queue_column_skip [DEPTH];
  logic         queue_own_split   [DEPTH];
  logic         queue_row_pair    [DEPTH];
  logic [3:0]   queue_up_rate     [DEPTH];
  logic [26:0]  queue_base        [DEPTH];
  logic [DEPTH-1:0] filled;

  logic         credit_ok;
  logic         head_filled;
  logic         fill_at_head;
  logic         queue_pop;
  logic [4:0]   used_next;
  logic [4:0]   used_added;
  logic [3:0]   credit_used;

  assign credit_ok     = !credit_used[3];
  assign head_filled   = filled[read_pointer];
  assign direct_bypass = credit_ok && in_direct && used == 5'd0;
  assign fill_at_head  = fill_valid && fill_position == read_pointer && !direct_bypass;
  assign queue_pop     = credit_ok && (head_filled || fill_at_head);
  assign direct_queued = in_direct && !direct_bypass;

  // Replays are placed behind the direct row of the same request
  assign reserve_position = write_pointer + POINTER'(direct_queued);
  assign reserve_count    = replay_valid ? replay_jobs : 5'd0;
  assign used_added       = used + 5'(direct_queued) + reserve_count;
  assign used_next        = used_added - 5'(queue_pop);
  assign room             = used_added <= ROOM_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= 5'd0;
      filled        <= '0;
    end else begin
      write_pointer <= reserve_position + POINTER'(reserve_count);
      read_pointer  <= read_pointer + POINTER'(queue_pop);
      used          <= used_next;
      for (int i = 0; i < DEPTH; i++) begin
        if (queue_pop && read_pointer == POINTER'(i)) begin
          filled[i] <= 1'b0;
        end else if (direct_queued && write_pointer == POINTER'(i)) begin
          filled[i] <= 1'b1;
        end else if (fill_valid && fill_position == POINTER'(i)) begin
          filled[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (direct_queued && write_pointer == POINTER'(i)) begin
        queue_slot[i]        <= in_slot;
        queue_row[i]         <= in_row;
        queue_samples[i]     <= in_samples;
        queue_right[i]       <= 32'd0;
        queue_column[i]      <= in_column;
        queue_rate[i]        <= in_rate;
        queue_xlimit[i]      <= in_xlimit;
        queue_ylimit[i]      <= in_ylimit;
        queue_has_lower[i]   <= in_has_lower;
        queue_up_pair[i]     <= in_up_pair;
        queue_band_only[i]   <= in_band_only;
        queue_column_skip[i] <= in_column_skip;
        queue_own_split[i]   <= 1'b0;
        queue_row_pair[i]    <= 1'b0;
        queue_up_rate[i]     <= in_up_rate;
        queue_base[i]        <= in_base;
      end else if (fill_valid && fill_position == POINTER'(i)) begin
        queue_slot[i]        <= fill_slot;
        queue_row[i]         <= fill_row;
        queue_samples[i]     <= fill_samples;
        queue_right[i]       <= fill_right;
        queue_column[i]      <= fill_column;
        queue_rate[i]        <= fill_rate;
        queue_xlimit[i]      <= 3'd5;
        queue_ylimit[i]      <= fill_ylimit;
        queue_has_lower[i]   <= fill_has_lower;
        queue_up_pair[i]     <= fill_up_pair;
        queue_band_only[i]   <= fill_band_only;
        queue_column_skip[i] <= 1'b0;
        queue_own_split[i]   <= fill_own_split;
        queue_row_pair[i]    <= fill_pair;
        queue_up_rate[i]     <= fill_up_rate;
        queue_base[i]        <= fill_base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice 3 job register and credits
  // --------------------------------------------------------------------------

  // S1's row goes ahead of nothing: the queue is empty, and no row or
  // replay request of the previous cycle is on its way. Only its valid
  // waits for the return station's late decision.
  logic direct_take;

  assign direct_open = credit_ok && used == 5'd0 && !in_direct && !replay_valid;
  assign direct_take = direct_open && direct_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid   <= 1'b0;
      credit_used <= 4'd0;
    end else begin
      job_valid   <= queue_pop || direct_bypass || direct_take;
      credit_used <= credit_used + 4'(queue_pop || direct_bypass || direct_take) - 4'(job_done);
    end
  end

  always_ff @(posedge clk) begin
    if (direct_bypass) begin
      job_slot        <= in_slot;
      job_row         <= in_row;
      job_samples     <= in_samples;
      job_right       <= 32'd0;
      job_column      <= in_column;
      job_rate        <= in_rate;
      job_xlimit      <= in_xlimit;
      job_ylimit      <= in_ylimit;
      job_has_lower   <= in_has_lower;
      job_up_pair     <= in_up_pair;
      job_band_only   <= in_band_only;
      job_column_skip <= in_column_skip;
      job_own_split   <= 1'b0;
      job_row_pair    <= 1'b0;
      job_up_rate     <= in_up_rate;
      job_base        <= {in_base, 5'd0};
    end else if (head_filled) begin
      job_slot        <= queue_slot[read_pointer];
      job_row         <= queue_row[read_pointer];
      job_samples     <= queue_samples[read_pointer];
      job_right       <= queue_right[read_pointer];
      job_column      <= queue_column[read_pointer];
      job_rate        <= queue_rate[read_pointer];
      job_xlimit      <= queue_xlimit[read_pointer];
      job_ylimit      <= queue_ylimit[read_pointer];
      job_has_lower   <= queue_has_lower[read_pointer];
      job_up_pair     <= queue_up_pair[read_pointer];
      job_band_only   <= queue_band_only[read_pointer];
      job_column_skip <= queue_column_skip[read_pointer];
      job_own_split   <= queue_own_split[read_pointer];
      job_row_pair    <= queue_row_pair[read_pointer];
      job_up_rate     <= queue_up_rate[read_pointer];
      job_base        <= {queue_base[read_pointer], 5'd0};
    end else if (direct_open) begin
      job_slot        <= direct_slot;
      job_row         <= direct_row;
      job_samples     <= direct_samples;
      job_right       <= 32'd0;
      job_column      <= direct_column;
      job_rate        <= direct_rate;
      job_xlimit      <= direct_xlimit;
      job_ylimit      <= direct_ylimit;
      job_has_lower   <= direct_has_lower;
      job_up_pair     <= direct_up_pair;
      job_band_only   <= direct_band_only;
      job_column_skip <= direct_column_skip;
      job_own_split   <= 1'b0;
      job_row_pair    <= 1'b0;
      job_up_rate     <= direct_up_rate;
      job_base        <= {direct_base, 5'd0};
    end else begin
      job_slot        <= fill_slot;
      job_row         <= fill_row;
      job_samples     <= fill_samples;
      job_right       <= fill_right;
      job_column      <= fill_column;
      job_rate        <= fill_rate;
      job_xlimit      <= 3'd5;
      job_ylimit      <= fill_ylimit;
      job_has_lower   <= fill_has_lower;
      job_up_pair     <= fill_up_pair;
      job_band_only   <= fill_band_only;
      job_column_skip <= 1'b0;
      job_own_split   <= fill_own_split;
      job_row_pair    <= fill_pair;
      job_up_rate     <= fill_up_rate;
      job_base        <= {fill_base, 5'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Slice 3's tap-select work
  // --------------------------------------------------------------------------

  // Cycles until slice 3's tap select can take a new job. A job in the job
  // register reaches tap select two edges after it loads, and then holds it
  // for its blocks, one cycle for a job without any.
  vrs_slice_pkg::job_t sent_job;
  logic [5:0]          tap_wait;
  logic [5:0]          tap_wait_next;
  logic [5:0]          tap_wait_left;

  assign sent_job = '{
    slot:        job_slot,
    row:         job_row,
    samples:     job_samples,
    right:       job_right,
    column:      job_column,
    rate:        job_rate,
    xlimit:      job_xlimit,
    ylimit:      job_ylimit,
    has_lower:   job_has_lower,
    up_pair:     job_up_pair,
    band_only:   job_band_only,
    column_skip: job_column_skip,
    own_split:   job_own_split,
    row_pair:    job_row_pair,
    up_rate:     job_up_rate,
    base:        job_base
  };

  assign tap_wait_left = (tap_wait == 6'd0) ? 6'd0 : tap_wait - 6'd1;
  assign tap_wait_next = job_valid ? ((tap_wait_left == 6'd0) ? 6'd1 : tap_wait_left)
                                     + 6'(vrs_slice_pkg::job_cycles(sent_job, bilinear))
                                   : tap_wait_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_wait <= 6'd0;
    end else begin
      tap_wait <= tap_wait_next;
    end
  end

  // Nothing queued or on its way from the replay engine, and tap select free
  // by the time a row taken two edges from now reaches it
  assign slice3_soon = used == 5'd0 && !engine_active && !pending_valid && !replay_data_valid &&
                       tap_wait_next <= 6'd4;

  assign idle = used == 5'd0 && !engine_active && !pending_valid && !replay_data_valid && !job_valid &&
                credit_used == 4'd0;

endmodule
