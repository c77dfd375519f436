// ----------------------------------------------------------------------------
// vrs_return.sv   shader return port, row assembly and slice jobs
// ----------------------------------------------------------------------------
module vrs_return (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bilinear,

  // Shader return
  input  logic                ret_valid,
  output logic                ret_ready,
  input  logic [31:0]         ret_tag,
  input  logic [255:0]        ret_data,

  // Slot look-up of the next head beat
  output logic [31:0]         read_select,
  input  logic                read_receiving,
  input  logic [4:0]          read_next,
  input  logic [7:0]          read_x,
  input  logic [3:0]          read_strip_row,
  input  logic [3:0]          read_rate,
  input  logic [3:0]          read_up_rate,
  input  logic                read_up_pair,
  input  logic [26:0]         read_base,
  input  logic                read_last_column,
  input  logic [4:0]          read_columns,
  input  logic                read_last_row,
  input  logic [4:0]          read_rows,

  // Slot allocation, for the cost of the slot's beats
  input  logic                alloc_valid,
  input  logic [4:0]          alloc_slot,
  input  logic [3:0]          alloc_rate,

  // Allocated slot turning RECEIVING at this edge
  input  logic                start_valid,

  // Beat committed by the look-up
  output logic                commit_valid,
  output logic [4:0]          commit_slot,
  output logic [4:0]          commit_next,
  output logic                commit_last,
  output logic                set_stray,

  // Jobs, final for slices 0 to 2 and one stage short of the port for slice 3
  output logic [3:0]          job_valid,
  output logic [3:0][4:0]     job_slot,
  output logic [3:0][3:0]     job_row,
  output logic [3:0][127:0]   job_samples,
  output logic [2:0][31:0]    job_right,
  output logic [3:0][7:0]     job_column,
  output logic [3:0][3:0]     job_rate,
  output logic [3:0][2:0]     job_xlimit,
  output logic [3:0][4:0]     job_ylimit,
  output logic [3:0]          job_has_lower,
  output logic [3:0]          job_up_pair,
  output logic [3:0]          job_row_pair,
  output logic [3:0][3:0]     job_up_rate,
  output logic [3:0][26:0]    job_base,
  output logic                job_own_split,
  output logic                job_band_only,
  output logic                job_upper_only,
  output logic                job_right_read,
  output logic                job_right_keep,
  input  logic [3:0]          job_done,

  // Write ports that held a block with wbN_ready low in the cycle before
  input  logic [3:0]          port_held,

  // Halo column accesses of the S1 cycle
  output logic                halo_bank,
  output logic                halo_write,
  output logic [7:0]          halo_write_address,
  output logic [31:0]         halo_write_sample,
  output logic                halo_read,
  output logic [7:0]          halo_read_address,

  output logic                idle
);

  localparam int unsigned SKID = 3;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The port register holds the tag, and the beat data goes straight into
  // the skid buffer
  logic        taken;
  logic        port_valid;
  logic [4:0]  port_slot;
  logic [4:0]  port_index;
  logic [31:0] port_select;
  logic        unused_tag;

  assign taken = ret_valid && ret_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    port_slot  <= ret_tag[4:0];
    port_index <= ret_tag[9:5];
  end

  assign port_select = 32'd1 << port_slot;
  assign unused_tag  = ^ret_tag[31:10];

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Tags shift towards the head, while the beat data stays in place and is
  // read through a pointer, so the pop only moves narrow registers. At most
  // three beats are held, because ret_ready is high only while the buffer
  // and the port register hold two or fewer. The entry at the write pointer
  // is therefore free whenever ret_ready is high, and it loads every such
  // cycle, which keeps ret_valid off its enable.
  logic [4:0]   skid_slot   [SKID];
  logic [31:0]  skid_select [SKID];
  logic [4:0]   skid_index  [SKID];
  logic [255:0] skid_data   [SKID];
  logic [1:0]   data_write;
  logic [1:0]   data_read;
  logic [2:0]   skid_count;
  logic [2:0]   count_after_pop;
  logic [2:0]   count_next;
  logic         pop;

  assign count_after_pop = skid_count - 3'(pop);
  assign count_next      = count_after_pop + 3'(port_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 3'd0;
      data_write <= 2'd0;
      data_read  <= 2'd0;
    end else begin
      skid_count <= count_next;
      if (taken) begin
        data_write <= (data_write == 2'(SKID - 1)) ? 2'd0 : data_write + 2'd1;
      end
      if (pop) begin
        data_read <= (data_read == 2'(SKID - 1)) ? 2'd0 : data_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID; i++) begin
      if (port_valid && count_after_pop == 3'(i)) begin
        skid_slot[i]   <= port_slot;
        skid_select[i] <= port_select;
        skid_index[i]  <= port_index;
      end else if (pop && i < SKID - 1) begin
        skid_slot[i]   <= skid_slot[i+1];
        skid_select[i] <= skid_select[i+1];
        skid_index[i]  <= skid_index[i+1];
      end
    end
  end

  // Early beats
  // A beat taken up to the launch transfer of its slot is a stray, also when
  // it is still held as the slot turns RECEIVING. Such a beat is marked then.
  logic            port_early;
  logic [SKID-1:0] skid_early;
  logic [SKID-1:0] early;

  assign port_early = start_valid && port_slot == alloc_slot;

  always_comb begin
    for (int i = 0; i < SKID; i++) begin
      skid_early[i] = start_valid && skid_slot[i] == alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID; i++) begin
      if (port_valid && count_after_pop == 3'(i)) begin
        early[i] <= port_early;
      end else if (pop && i < SKID - 1) begin
        early[i] <= early[i+1] || skid_early[i+1];
      end else begin
        early[i] <= early[i] || skid_early[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_ready) begin
      skid_data[data_write] <= ret_data;
    end
  end

  // --------------------------------------------------------------------------
  // Slot look-up, one cycle ahead of S1
  // --------------------------------------------------------------------------

  // The beat that becomes the head next reads its slot entry now and, when
  // it loads, commits the entry's next beat. The entry is then current for
  // the beat behind it, and a last beat frees the slot here rather than in
  // S1, because the head registers keep all that S1 needs.
  logic        head_valid;
  logic [4:0]  head_slot;
  logic [4:0]  head_index;
  logic        head_ok;
  logic [7:0]  head_x;
  logic [3:0]  head_strip_row;
  logic [3:0]  head_rate;
  logic [3:0]  head_up_rate;
  logic        head_up_pair;
  logic [26:0] head_base;
  logic        head_last_column;
  logic [4:0]  head_columns;
  logic        head_last_row;
  logic [4:0]  head_rows;

  logic        candidate_from_skid;
  logic        candidate_present;
  logic [4:0]  candidate_slot;
  logic [4:0]  candidate_index;
  logic        candidate_ok;
  logic        load_head;

  assign head_valid = skid_count != 3'd0;
  assign head_slot  = skid_slot[0];
  assign head_index = skid_index[0];

  assign candidate_from_skid = skid_count >= 3'd2;
  assign candidate_present   = candidate_from_skid || port_valid;
  assign candidate_slot      = candidate_from_skid ? skid_slot[1] : port_slot;
  assign candidate_index     = candidate_from_skid ? skid_index[1] : port_index;
  assign read_select         = candidate_from_skid ? skid_select[1] : port_select;
  assign candidate_ok        = read_receiving && candidate_index == read_next && !(candidate_from_skid && early[1]);

  assign load_head = pop || !head_valid;

  assign commit_valid = load_head && candidate_present && candidate_ok;
  assign commit_slot  = candidate_slot;
  assign commit_next  = candidate_index + 5'd1;
  assign commit_last  = candidate_index == (5'd31 >> ({1'b0, read_rate[1:0]} + {1'b0, read_rate[3:2]}));

  // The head's rate selects the sample routing of every job, so it is reset
  // to keep unknown values off the job registers that feed the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_rate <= 4'd0;
    end else if (load_head) begin
      head_rate <= read_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_ok          <= candidate_ok;
      head_x           <= read_x;
      head_strip_row   <= read_strip_row;
      head_up_rate     <= read_up_rate;
      head_up_pair     <= read_up_pair;
      head_base        <= read_base;
      head_last_column <= read_last_column;
      head_columns     <= read_columns;
      head_last_row    <= read_last_row;
      head_rows        <= read_rows;
    end
  end

  // --------------------------------------------------------------------------
  // Row of the head beat
  // --------------------------------------------------------------------------

  logic [255:0] head_data;
  logic [1:0]   width_log;
  logic [1:0]   height_log;
  logic         width_one;
  logic         width_four;
  logic         first_half;
  logic         second_half;
  logic         phase;
  logic         pair_job;
  logic [3:0]   row;
  logic [31:0]  sample [8];

  assign width_log   = head_rate[1:0];
  assign height_log  = head_rate[3:2];
  assign width_one   = width_log == 2'd0;
  assign width_four  = width_log == 2'd2;
  assign first_half  = width_one && !head_index[0];
  assign second_half = width_one && head_index[0];

  // A nearest W = 4, H = 1 beat leaves as one job for its odd row, which
  // carries the even row in columns 1 and 3. Where the even row is the last
  // image row, the odd row fills nothing and the two rows go apart.
  assign pair_job = !bilinear && width_four && height_log == 2'd0 && {1'b0, head_index[2:0], 1'b1} != head_rows;

  // The read pointer never reaches 3
  always_comb begin
    case (data_read)
      2'd1:    head_data = skid_data[1];
      2'd2:    head_data = skid_data[2];
      default: head_data = skid_data[0];
    endcase
  end

  always_comb begin
    case (width_log)
      2'd0:    row = head_index[4:1];
      2'd1:    row = head_index[3:0];
      default: row = {head_index[2:0], phase || pair_job};
    endcase
    for (int n = 0; n < 8; n++) begin
      sample[n] = head_data[32*n +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // First halves of W = 1 rows
  // --------------------------------------------------------------------------

  // The first half of a W = 1 row completes the samples of slices 0 and 1,
  // and the right sample P8 of slice 1 has no weight at W = 1. Only the
  // upper tile's band of a bilinear row 0 gives it one, where the upper tile
  // has W of 2 or more and column 8 lies inside the image, and that band
  // then waits for the second half. A bilinear frame has at most one tile
  // receiving in each tile row of the strip, so P4 to P7 wait in a register
  // of that row.
  logic [127:0] row_half [16];
  logic         column_eight;
  logic         late_half;
  logic         split_half;
  logic         advance;

  assign column_eight = !head_last_column || head_columns > 5'd8;
  assign late_half    = bilinear && head_up_pair && head_up_rate[1:0] != 2'd0 && row == 4'd0 && column_eight;

  always_ff @(posedge clk) begin
    if (advance && first_half && late_half) begin
      row_half[head_strip_row] <= {sample[7], sample[6], sample[5], sample[4]};
    end
  end

  // --------------------------------------------------------------------------
  // Right column of the tile
  // --------------------------------------------------------------------------

  // Each tile row of the strip keeps the P0 column of the tile that returned
  // last in it, in the halo copy of that tile's column parity, with its
  // height beside it here. A tile reads its right neighbour's copy while it
  // writes its own. Its row q takes the right sample at pixel row qH.
  logic [1:0] column_height [2][16];
  logic [1:0] right_height_log;
  logic [5:0] row_top;
  logic [5:0] row_end;
  logic [5:0] right_row;
  logic [5:0] last_right_row;
  logic       clamp_row;
  logic       split_row;
  logic       split_step;

  assign right_height_log = column_height[!head_x[0]][head_strip_row];
  assign row_top          = {2'd0, row} << height_log;
  assign row_end          = row_top + (6'd1 << height_log);
  assign right_row        = row_top >> right_height_log;
  assign last_right_row   = ({1'b0, head_rows} - 6'd1) >> right_height_log;

  // In the last tile row the row that holds the last image row fills its
  // bottom band on its own, and that band's lower-right sample is the right
  // tile's at the last image row. Where that is another right row than the
  // row's own, slice 3 gets the row without the band, and in a second S1
  // cycle the band alone with the second sample, each read in its own cycle.
  assign clamp_row = head_last_row && row_top < {1'b0, head_rows} && row_end >= {1'b0, head_rows};
  assign split_row = bilinear && !width_one && height_log != 2'd0 && !head_last_column && clamp_row &&
                     right_row != last_right_row;

  // --------------------------------------------------------------------------
  // Job credits
  // --------------------------------------------------------------------------

  // A slice holds eight jobs in its queue and one in tap select, so nine
  // jobs outstanding never overflow it. A job's credit returns about seven
  // cycles after it leaves S1, so the credits also bind for rows with few
  // blocks. S1 waits for nothing else. The backlog below only paces the
  // port, so a job waits for tap select in the slice's queue, where it has
  // already reached the slice for the edge latency, rather than in S1.
  logic [3:0][3:0] credit_used;
  logic [3:0]      has_credit;
  logic [3:0]      need;
  logic [3:0]      send;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        credit_used[k] <= 4'd0;
      end else begin
        credit_used[k] <= credit_used[k] + 4'(send[k]) - 4'(job_done[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      has_credit[k] = credit_used[k] < 4'd9;
    end
  end

  // --------------------------------------------------------------------------
  // S1 control
  // --------------------------------------------------------------------------

  logic       row_done;
  logic       final_step;

  // Where the image ends in the first coarse row of a late row 0, the row
  // has blocks of its own, which never need P8. Slice 1 then gets them in a
  // job of the first half without the upper band, and the band alone in a
  // band-only job of the second half.
  assign split_half = late_half && clamp_row;

  always_comb begin
    if (split_step) begin
      need = 4'b1000;
    end else if (first_half) begin
      need = {2'b00, !late_half || split_half, 1'b1};
    end else if (second_half) begin
      need = {2'b11, late_half, 1'b0};
    end else begin
      need = 4'b1111;
    end
  end

  assign advance    = head_valid && head_ok && (&(has_credit | ~need));
  assign row_done   = !split_row || split_step;
  assign final_step = row_done && (!width_four || phase || pair_job);
  assign pop        = head_valid && (!head_ok || (advance && final_step));
  assign send       = need & {4{advance}};

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      phase <= 1'b0;
    end else if (advance && width_four && row_done) begin
      phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_step <= 1'b0;
    end else if (advance) begin
      split_step <= split_row && !split_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_stray <= 1'b0;
    end else begin
      set_stray <= head_valid && !head_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Halo SRAM accesses
  // --------------------------------------------------------------------------

  // A bilinear row writes its P0 into its own copy and reads the right
  // neighbour's, which is always the other SRAM
  logic        column_write;
  logic        column_read;
  logic [31:0] first_sample;
  logic [2:0]  pair_base;

  assign pair_base    = {phase, 2'b00};
  assign first_sample = width_four ? sample[pair_base] : sample[0];
  assign column_write = bilinear && advance && !split_step && !second_half;
  assign column_read  = bilinear && advance && need[3] && !head_last_column;

  always_ff @(posedge clk) begin
    if (column_write) begin
      column_height[head_x[0]][head_strip_row] <= height_log;
    end
  end

  assign halo_bank          = head_x[0];
  assign halo_write         = column_write;
  assign halo_write_address = {head_strip_row, row};
  assign halo_write_sample  = first_sample;
  assign halo_read          = column_read;
  assign halo_read_address  = {head_strip_row, split_step ? last_right_row[3:0] : right_row[3:0]};

  // --------------------------------------------------------------------------
  // Pixel-resolution samples per slice
  // --------------------------------------------------------------------------

  logic [3:0][127:0] own;
  logic [2:0][31:0]  right;

  always_comb begin
    case (width_log)
      2'd0: begin
        own[0]   = {sample[3], sample[2], sample[1], sample[0]};
        own[1]   = second_half ? row_half[head_strip_row] : {sample[7], sample[6], sample[5], sample[4]};
        own[2]   = {sample[3], sample[2], sample[1], sample[0]};
        own[3]   = {sample[7], sample[6], sample[5], sample[4]};
        right[0] = sample[4];
        right[1] = second_half ? sample[0] : 32'd0;
        right[2] = sample[4];
      end
      2'd1: begin
        own[0]   = {sample[1], sample[1], sample[0], sample[0]};
        own[1]   = {sample[3], sample[3], sample[2], sample[2]};
        own[2]   = {sample[5], sample[5], sample[4], sample[4]};
        own[3]   = {sample[7], sample[7], sample[6], sample[6]};
        right[0] = sample[2];
        right[1] = sample[4];
        right[2] = sample[6];
      end
      default: begin
        for (int k = 0; k < 4; k++) begin
          if (pair_job) begin
            own[k] = {sample[k], sample[4+k], sample[k], sample[4+k]};
          end else begin
            own[k] = {4{sample[pair_base+3'(k)]}};
          end
        end
        right[0] = sample[pair_base+3'd1];
        right[1] = sample[pair_base+3'd2];
        right[2] = sample[pair_base+3'd3];
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Descriptor fields per slice
  // --------------------------------------------------------------------------

  function automatic logic [2:0] column_limit(input logic last_column, input logic [4:0] columns,
                                              input int unsigned slice);
    logic [4:0] first;
    first = 5'(4 * slice);
    if (!last_column || columns > first + 5'd4) begin
      return 3'd5;
    end else if (columns == first + 5'd4) begin
      return 3'd4;
    end else if (columns > first) begin
      return 3'(columns - first);
    end else begin
      return 3'd0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Block addresses of the four slices
  // --------------------------------------------------------------------------

  // Adding 0 to 3 only carries out of the two low bits, so the upper 25 bits
  // share one prefix of ones, built in log-depth form to keep the carry
  // chain short.
  logic [24:0]      upper;
  logic [24:0]      ones_below;
  logic [3:0][26:0] slice_base;

  assign upper = head_base[26:2];

  always_comb begin
    logic [24:0] ones;
    ones = upper;
    for (int step = 1; step < 25; step = step * 2) begin
      for (int i = 24; i >= step; i--) begin
        ones[i] = ones[i] & ones[i-step];
      end
    end
    ones_below = {ones[23:0], 1'b1};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] low;
      low           = {1'b0, head_base[1:0]} + 3'(k);
      slice_base[k] = {upper ^ (ones_below & {25{low[2]}}), low[1:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 4'd0;
    end else begin
      job_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      job_slot[k]      <= head_slot;
      job_row[k]       <= row;
      job_samples[k]   <= own[k];
      job_column[k]    <= head_x;
      job_rate[k]      <= head_rate;
      job_xlimit[k]    <= column_limit(head_last_column, head_columns, k);
      job_ylimit[k]    <= head_rows;
      job_has_lower[k] <= !head_last_row;
      job_up_pair[k]   <= head_up_pair && row == 4'd0 && !split_step && !(k == 1 && first_half && late_half);
      job_row_pair[k]  <= pair_job;
      job_up_rate[k]   <= head_up_rate;
      job_base[k]      <= slice_base[k];
    end
    for (int k = 0; k < 3; k++) begin
      job_right[k] <= right[k];
    end
    job_own_split  <= split_row;
    job_band_only  <= split_step;
    job_upper_only <= second_half && split_half;
    job_right_read <= column_read;
    job_right_keep <= column_read && split_row && !split_step;
  end

  // --------------------------------------------------------------------------
  // Backlog of work per slice
  // --------------------------------------------------------------------------

  // Each slice's backlog is the work sent to it and not yet written, on the
  // assumption that the slice works one cycle on it in every cycle that its
  // write port does not hold a block with wbN_ready low. Such a cycle delays
  // every block queued behind the port, so the backlog does not drain after
  // it. The port's state arrives registered, which keeps ret_ready decided
  // from registers, and the drain it stops is the next cycle's.
  //
  // A job costs its blocks of the bands of the specification, and one
  // without blocks costs a cycle. A job that only writes the row store
  // passes beside a busy job only while that job has a block to send after
  // the current one, which a job of one block, or the last block of a
  // longer job, does not give it, so it is counted at a cycle unless the
  // backlog shows that it passes. An error above the true work only delays a
  // beat at the port, because the backlog drains with time. A split row
  // counts its clamped band with the row, and the band's own job counts
  // nothing. Slice 1's two jobs of a split row 0 each count the whole row.
  localparam logic [5:0] READY_LIMIT = 6'd5;

  function automatic logic [2:0] job_cycles(input logic       fill_bilinear,
                                            input logic [1:0] band_height_log,
                                            input logic [1:0] up_height_log,
                                            input logic       with_up_pair,
                                            input logic [3:0] coarse_row,
                                            input logic [4:0] row_limit,
                                            input logic       lower_exists);
    logic [5:0] top_row;
    logic [5:0] bottom_row;
    logic       in_image;
    logic [2:0] band;
    logic [2:0] blocks;
    top_row    = {2'd0, coarse_row} << band_height_log;
    bottom_row = top_row + (6'd1 << band_height_log);
    in_image   = top_row < {1'b0, row_limit};
    band       = (band_height_log == 2'd2) ? 3'd2 : 3'd1;
    blocks     = 3'd0;
    if (with_up_pair && up_height_log != 2'd0) begin
      blocks = (up_height_log == 2'd2) ? 3'd2 : 3'd1;
    end
    if (fill_bilinear && band_height_log != 2'd0 && coarse_row != 4'd0 && in_image) begin
      blocks = blocks + band;
    end
    if (band_height_log != 2'd0 && in_image &&
        (!fill_bilinear || (bottom_row >= {1'b0, row_limit} && !lower_exists))) begin
      blocks = blocks + band;
    end
    if (band_height_log == 2'd0 && in_image && (coarse_row[0] || {2'd0, coarse_row} + 6'd1 >= {1'b0, row_limit})) begin
      blocks = blocks + 3'd1;
    end
    return blocks;
  endfunction

  function automatic logic job_reads(input logic       fill_bilinear,
                                     input logic [1:0] band_height_log,
                                     input logic       with_up_pair,
                                     input logic [3:0] coarse_row,
                                     input logic [4:0] row_limit);
    logic in_image;
    in_image = ({2'd0, coarse_row} << band_height_log) < {1'b0, row_limit};
    return with_up_pair || (band_height_log == 2'd0 && coarse_row[0]) ||
           (fill_bilinear && band_height_log != 2'd0 && coarse_row != 4'd0 && in_image);
  endfunction

  logic [2:0]      row_cycles;
  logic            row_reads;
  logic [3:0][5:0] work;
  logic [3:0][5:0] backlog;
  logic [3:0][5:0] backlog_left;
  logic [3:0][5:0] backlog_next;

  assign row_cycles = job_cycles(bilinear, height_log, head_up_rate[3:2], head_up_pair && row == 4'd0, row,
                                 head_rows, !head_last_row);
  assign row_reads  = job_reads(bilinear, height_log, head_up_pair && row == 4'd0, row, head_rows);

  // Pass beside
  // A write-only job is counted at no cycle only where the job sent to the
  // slice just before it has two blocks or more and the backlog ahead of it
  // is two cycles or more. The counter runs at least one pipeline ahead of
  // tap select, so the job then meets the one before it in tap select with a
  // block still to follow and passes. Where tap select is further ahead, the
  // counter already holds that much work the slice does not owe, and a
  // missed pass only uses it up. A slice beyond the image's last column
  // gets no blocks, so its last job counts as none.
  localparam logic [5:0] PASS_BACKLOG = 6'd2;
  localparam logic [2:0] PASS_BLOCKS  = 3'd2;

  logic [3:0][2:0] last_blocks;
  logic [3:0]      passes;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        last_blocks[k] <= 3'd0;
      end else if (send[k]) begin
        last_blocks[k] <= (split_step || column_limit(head_last_column, head_columns, k) == 3'd0) ? 3'd0 : row_cycles;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      passes[k]       = !row_reads && last_blocks[k] >= PASS_BLOCKS && backlog_left[k] >= PASS_BACKLOG;
      if (!need[k] || split_step) begin
        work[k] = 6'd0;
      end else if (row_cycles != 3'd0) begin
        work[k] = 6'(row_cycles);
      end else begin
        work[k] = 6'(!passes[k]);
      end
      backlog_left[k] = backlog[k] - 6'(backlog[k] != 6'd0 && !port_held[k]);
      backlog_next[k] = backlog_left[k] + (advance ? work[k] : 6'd0);
    end
  end

  // Beats taken but not yet through S1 are counted at a typical cost for
  // their rate: one or two rows of one or two blocks, and one block for a
  // nearest row pair. A bilinear row 0 fills the upper tile's band instead
  // of a band of its own, and costs at least its job's cycle. The first half
  // of a W = 1 row counts in slices 0 and 1 and the second half in slices 2
  // and 3.
  function automatic logic [2:0] up_blocks(input logic with_up_pair, input logic [1:0] up_height_log);
    if (!with_up_pair) begin
      return 3'd0;
    end
    return (up_height_log == 2'd2) ? 3'd2 : 3'd1;
  endfunction

  function automatic logic [2:0] beat_cycles(input logic       fill_bilinear,
                                             input logic [3:0] rate_code,
                                             input logic [4:0] index,
                                             input logic       west_slice,
                                             input logic [2:0] first_blocks);
    logic [2:0] band;
    logic [2:0] cycles;
    logic       first_row;
    band      = (rate_code[3:2] == 2'd2) ? 3'd2 : 3'd1;
    cycles    = (rate_code[1:0] == 2'd2 && (fill_bilinear || rate_code[3:2] != 2'd0)) ? band << 1 : band;
    first_row = (rate_code[1:0] == 2'd0) ? index[4:1] == 4'd0 : index == 5'd0;
    if (fill_bilinear && rate_code[3:2] != 2'd0 && first_row) begin
      cycles = cycles - band + ((first_blocks == 3'd0) ? 3'd1 : first_blocks);
    end
    if (rate_code[1:0] == 2'd0 && index[0] == west_slice) begin
      cycles = 3'd0;
    end
    return cycles;
  endfunction

  // S1 takes a W = 4 beat in two cycles unless it leaves as a nearest row
  // pair
  function automatic logic [1:0] s1_cycles(input logic fill_bilinear, input logic [3:0] rate_code);
    return (rate_code[1:0] == 2'd2 && (fill_bilinear || rate_code[3:2] != 2'd0)) ? 2'd2 : 2'd1;
  endfunction

  // Cost classes of the tiles in flight
  // The beat taken at this edge is counted at the dearest class of any slot
  // with beats still to come, so that ret_ready never waits for ret_tag. A
  // slot's flags are set when it is allocated and cleared when its last beat
  // is committed, and they are reset because a stray beat can name a slot
  // never launched.
  logic [31:0] four_by_four;
  logic [31:0] two_rows;
  logic        any_four_by_four;
  logic        any_two_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      four_by_four <= '0;
      two_rows     <= '0;
    end else begin
      if (commit_valid && commit_last) begin
        four_by_four[commit_slot] <= 1'b0;
        two_rows[commit_slot]     <= 1'b0;
      end
      if (alloc_valid) begin
        four_by_four[alloc_slot] <= alloc_rate == 4'b1010;
        two_rows[alloc_slot]     <= s1_cycles(bilinear, alloc_rate) == 2'd2;
      end
    end
  end

  assign any_four_by_four = |four_by_four;
  assign any_two_rows     = |two_rows;

  // Beats ahead of the port
  // A stray beat leaves S1 at once and costs nothing, and its slot's entry
  // can be one never written, so only beats that passed their check count.
  // The head beat counts at its cost until it leaves, and the second row of
  // a W = 4 beat at half.
  logic            head_counts;
  logic            candidate_counts;
  logic [3:0][5:0] head_cost;
  logic [3:0][5:0] candidate_cost;
  logic [3:0][5:0] arriving;
  logic [2:0]      rows_ahead;

  assign head_counts      = head_valid && head_ok;
  assign candidate_counts = candidate_present && read_receiving;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_cost[k]      = 6'(beat_cycles(bilinear, head_rate, head_index, k < 2,
                                         up_blocks(head_up_pair, head_up_rate[3:2]))) >> phase;
      candidate_cost[k] = 6'(beat_cycles(bilinear, read_rate, candidate_index, k < 2,
                                         up_blocks(read_up_pair, read_up_rate[3:2])));
      arriving[k]       = (head_counts ? head_cost[k] : 6'd0) + (candidate_counts ? candidate_cost[k] : 6'd0);
    end
  end

  assign rows_ahead = (head_counts ? 3'(s1_cycles(bilinear, head_rate)) - 3'(phase) : 3'd0) +
                      (candidate_counts ? 3'(s1_cycles(bilinear, read_rate)) : 3'd0);

  // Beat taken at this edge
  // It has not been looked up yet, so it is counted like the beat that
  // follows the one ahead of it in the same tile, at most two cycles, so
  // that the two halves of a W = 1 row, which reach different slices, are
  // not both counted at the cost of one. A 4x4 beat costs four cycles in
  // every slice, and its slot's flag counts it at that cost at once.
  logic [3:0][5:0] taken_cost;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (candidate_counts) begin
        taken_cost[k] = 6'(beat_cycles(bilinear, read_rate, {4'd1, !candidate_index[0]}, k < 2, 3'd0));
      end else if (head_counts) begin
        taken_cost[k] = 6'(beat_cycles(bilinear, head_rate, {4'd1, !head_index[0]}, k < 2, 3'd0));
      end else begin
        taken_cost[k] = 6'd2;
      end
      if (taken_cost[k] > 6'd2) begin
        taken_cost[k] = 6'd2;
      end
    end
  end

  // Ready check
  // The lane work of the beats ahead and of a new beat stays within
  // READY_LIMIT in every slice, which keeps a new beat's blocks within the
  // latency limit. The S1 cycles stay within ROW_LIMIT, because the second
  // row of a W = 4 beat reaches slice 3 a cycle after the first and must
  // stay within the edge latency. While ret_ready is high a beat is counted
  // as taken at this edge whether or not ret_valid is high. ret_valid and
  // ret_tag then reach no register but the port's own, at the price of a
  // cycle of ret_ready low in a gap between beats.
  //
  // While a slice's write port holds a block its backlog stops draining, so
  // the check then takes HOLD_ALLOWANCE off that backlog, which raises the
  // slice's limit to 32. Beats keep entering until the slice stalls, as the
  // interface gives for a held port, and a port held until more beats
  // arrive cannot lock the return port. Their blocks are owed at the end of
  // the hold and leave before back-pressure ends. The allowance is taken
  // from registers, off the path from the beats ahead, and 32 keeps every
  // sum of the check within the backlog's six bits.
  localparam logic [2:0] ROW_LIMIT      = 3'd4;
  localparam logic [5:0] HOLD_ALLOWANCE = 6'd27;

  logic [3:0][5:0] checked_backlog;
  logic            fits_idle;
  logic            fits_taken;
  logic            rows_idle;
  logic            rows_taken;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!port_held[k]) begin
        checked_backlog[k] = backlog_left[k];
      end else if (backlog[k] > HOLD_ALLOWANCE) begin
        checked_backlog[k] = backlog[k] - HOLD_ALLOWANCE;
      end else begin
        checked_backlog[k] = 6'd0;
      end
    end
  end

  always_comb begin
    fits_idle  = count_next <= 3'd1;
    fits_taken = count_next <= 3'd1;
    for (int k = 0; k < 4; k++) begin
      if (checked_backlog[k] + arriving[k] > READY_LIMIT) begin
        fits_idle = 1'b0;
      end
      if (checked_backlog[k] + arriving[k] + (any_four_by_four ? 6'd4 : taken_cost[k]) > READY_LIMIT) begin
        fits_taken = 1'b0;
      end
    end
  end

  assign rows_idle  = rows_ahead <= ROW_LIMIT;
  assign rows_taken = rows_ahead + (any_two_rows ? 3'd2 : 3'd1) <= ROW_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog   <= '0;
      ret_ready <= 1'b0;
    end else begin
      backlog   <= backlog_next;
      ret_ready <= ret_ready ? fits_taken && rows_taken : fits_idle && rows_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  // Held beats that failed their look-up, and beats not yet looked up, are
  // left out, because stray beats can keep the port busy for any length of
  // time. Once every slot is free, as the launch unit also requires, a beat
  // not yet looked up can only be a stray.
  assign idle = !(head_valid && head_ok) && job_valid == 4'd0 && credit_used == '0;

endmodule
