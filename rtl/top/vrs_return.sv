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

  // Slot entry of the next head beat
  output logic [31:0]         read_select,
  input  logic                read_receiving,
  input  logic [4:0]          read_next,
  input  logic [7:0]          read_x,
  input  logic [3:0]          read_rate,
  input  logic [3:0]          read_up_rate,
  input  logic                read_up_pair,
  input  logic                read_held,
  input  logic                read_left_valid,
  input  logic [4:0]          read_left_slot,
  input  logic [3:0]          read_left_rate,
  input  logic [3:0]          read_left_up_rate,
  input  logic                read_left_up_pair,
  input  logic [26:0]         read_base,
  input  logic                read_last_column,
  input  logic [4:0]          read_columns,
  input  logic                read_last_row,
  input  logic [4:0]          read_rows,

  // Slot allocation, for the cost class of the slot's beats
  input  logic                alloc_valid,
  input  logic [4:0]          alloc_slot,
  input  logic [3:0]          alloc_rate,
  input  logic                alloc_held,
  input  logic                alloc_left_valid,
  input  logic [1:0]          alloc_left_height,

  // Beat accepted
  output logic                advance_valid,
  output logic [4:0]          advance_slot,
  output logic [4:0]          advance_next,
  output logic                advance_last,
  output logic                set_stray,

  // Jobs to slices 0 to 2
  output logic [2:0]          job_valid,
  output logic [2:0][4:0]     job_slot,
  output logic [2:0][3:0]     job_row,
  output logic [2:0][127:0]   job_samples,
  output logic [2:0][31:0]    job_right,
  output logic [2:0][7:0]     job_column,
  output logic [2:0][3:0]     job_rate,
  output logic [2:0][2:0]     job_xlimit,
  output logic [2:0][4:0]     job_ylimit,
  output logic [2:0]          job_has_lower,
  output logic [2:0]          job_up_pair,
  output logic [2:0][3:0]     job_up_rate,
  output logic [2:0][31:0]    job_base,
  input  logic [2:0]          job_done,

  // Slice 3 row to the halo buffer, or a write of a halo word
  input  logic                halo_room,
  input  logic                slice3_soon,
  output logic                halo_direct,
  output logic                halo_write,
  output logic [4:0]          halo_slot,
  output logic [3:0]          halo_row,
  output logic [127:0]        halo_samples,
  output logic [7:0]          halo_column,
  output logic [3:0]          halo_rate,
  output logic [2:0]          halo_xlimit,
  output logic [4:0]          halo_ylimit,
  output logic                halo_has_lower,
  output logic                halo_up_pair,
  output logic                halo_band_only,
  output logic                halo_column_skip,
  output logic [3:0]          halo_up_rate,
  output logic [26:0]         halo_base,

  // The same row a cycle sooner, for a halo queue with nothing ahead of it
  input  logic                direct_open,
  output logic                direct_valid,
  output logic [4:0]          direct_slot,
  output logic [3:0]          direct_row,
  output logic [127:0]        direct_samples,
  output logic [7:0]          direct_column,
  output logic [3:0]          direct_rate,
  output logic [2:0]          direct_xlimit,
  output logic [4:0]          direct_ylimit,
  output logic                direct_has_lower,
  output logic                direct_up_pair,
  output logic                direct_band_only,
  output logic                direct_column_skip,
  output logic [3:0]          direct_up_rate,
  output logic [26:0]         direct_base,

  // Replay of the left tile's held rows, the first one read ahead in S1
  input  logic                replay_room,
  input  logic                replay_refused,
  output logic                preread_valid,
  output logic [4:0]          preread_slot,
  output logic [3:0]          preread_row,
  output logic                preread_pair,
  input  logic                preread_grant,
  output logic                replay_valid,
  output logic                replay_preread,
  output logic [4:0]          replay_slot,
  output logic [3:0]          replay_first,
  output logic [4:0]          replay_end,
  output logic [4:0]          replay_jobs,
  output logic                replay_release,
  output logic                replay_split,
  output logic                replay_own_only,
  output logic [7:0]          replay_column,
  output logic [3:0]          replay_rate,
  output logic [3:0]          replay_up_rate,
  output logic                replay_up_pair,
  output logic                replay_band,
  output logic [26:0]         replay_base,
  output logic [31:0]         replay_right,
  output logic [31:0]         replay_right_last,

  // Read-back of a stashed first half
  output logic                stash_read,
  output logic [4:0]          stash_slot,
  output logic [3:0]          stash_row,
  input  logic                stash_grant,
  input  logic [127:0]        stash_data,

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

  always_ff @(posedge clk) begin
    if (ret_ready) begin
      skid_data[data_write] <= ret_data;
    end
  end

  // --------------------------------------------------------------------------
  // Head entry, read one cycle ahead
  // --------------------------------------------------------------------------

  // The beat that becomes the head next reads its slot entry now. When it
  // follows a beat of the same slot that completes this cycle, the entry is
  // stale by that beat, so its check is taken from the head instead.
  logic        head_valid;
  logic [4:0]  head_slot;
  logic [4:0]  head_index;
  logic        head_ok;
  logic        head_last;
  logic [7:0]  head_x;
  logic [3:0]  head_rate;
  logic [3:0]  head_up_rate;
  logic        head_up_pair;
  logic        head_held;
  logic        head_left_valid;
  logic [4:0]  head_left_slot;
  logic [3:0]  head_left_rate;
  logic [3:0]  head_left_up_rate;
  logic        head_left_up_pair;
  logic [26:0] head_base;
  logic        head_last_column;
  logic [4:0]  head_columns;
  logic        head_last_row;
  logic [4:0]  head_rows;

  logic        candidate_from_skid;
  logic [4:0]  candidate_slot;
  logic [4:0]  candidate_index;
  logic        candidate_ok;
  logic        load_head;

  assign head_valid = skid_count != 3'd0;
  assign head_slot  = skid_slot[0];
  assign head_index = skid_index[0];
  assign head_last  = head_index == (5'd31 >> ({1'b0, head_rate[1:0]} + {1'b0, head_rate[3:2]}));

  assign candidate_from_skid = skid_count >= 3'd2;
  assign candidate_slot      = candidate_from_skid ? skid_slot[1] : port_slot;
  assign candidate_index     = candidate_from_skid ? skid_index[1] : port_index;
  assign read_select         = candidate_from_skid ? skid_select[1] : port_select;

  always_comb begin
    if (head_valid && head_ok && candidate_slot == head_slot) begin
      candidate_ok = !head_last && candidate_index == head_index + 5'd1;
    end else begin
      candidate_ok = read_receiving && candidate_index == read_next;
    end
  end

  assign load_head = pop || !head_valid;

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
      head_ok           <= candidate_ok;
      head_x            <= read_x;
      head_up_rate      <= read_up_rate;
      head_up_pair      <= read_up_pair;
      head_held         <= read_held;
      head_left_valid   <= read_left_valid;
      head_left_slot    <= read_left_slot;
      head_left_rate    <= read_left_rate;
      head_left_up_rate <= read_left_up_rate;
      head_left_up_pair <= read_left_up_pair;
      head_base         <= read_base;
      head_last_column  <= read_last_column;
      head_columns      <= read_columns;
      head_last_row     <= read_last_row;
      head_rows         <= read_rows;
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
  logic [3:0]   row;
  logic [31:0]  sample [8];

  assign width_log   = head_rate[1:0];
  assign height_log  = head_rate[3:2];
  assign width_one   = width_log == 2'd0;
  assign width_four  = width_log == 2'd2;
  assign first_half  = width_one && !head_index[0];
  assign second_half = width_one && head_index[0];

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
      default: row = {head_index[2:0], phase};
    endcase
    for (int n = 0; n < 8; n++) begin
      sample[n] = head_data[32*n +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Stashed first half
  // --------------------------------------------------------------------------

  // The first half of a W = 1 row sends slice 0 its job and keeps P4 to P7
  // here and in the halo word of its row. A second half that does not find
  // its first half here reads the halo word back, one cycle later.
  logic         pair_valid;
  logic [4:0]   pair_slot;
  logic [3:0]   pair_row;
  logic [127:0] pair_data;
  logic         pair_match;
  logic         stash_arrived;
  logic         advance;

  assign pair_match = pair_valid && pair_slot == head_slot && pair_row == row;
  assign stash_read = head_valid && head_ok && second_half && !pair_match && !stash_arrived;
  assign stash_slot = head_slot;
  assign stash_row  = row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_arrived <= 1'b0;
      pair_valid    <= 1'b0;
    end else begin
      stash_arrived <= stash_read && stash_grant;
      if (advance && first_half) begin
        pair_valid <= 1'b1;
      end else if (advance && second_half) begin
        pair_valid <= 1'b0;
      end else if (stash_arrived) begin
        pair_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && first_half) begin
      pair_slot <= head_slot;
      pair_row  <= row;
      pair_data <= {sample[7], sample[6], sample[5], sample[4]};
    end else if (stash_arrived) begin
      pair_slot <= head_slot;
      pair_row  <= row;
      pair_data <= stash_data;
    end
  end

  // --------------------------------------------------------------------------
  // Job credits
  // --------------------------------------------------------------------------

  // A slice holds eight jobs in its queue and one in tap select, so eight
  // jobs outstanding never overflow it. The credits only bind while a
  // write-back port is held not ready.
  logic [2:0][3:0] credit_used;
  logic [2:0]      has_credit;
  logic [2:0]      need;
  logic [2:0]      send;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (!rst_n) begin
        credit_used[k] <= 4'd0;
      end else begin
        credit_used[k] <= credit_used[k] + 4'(send[k]) - 4'(job_done[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      has_credit[k] = !credit_used[k][3];
    end
  end

  // --------------------------------------------------------------------------
  // S1 control
  // --------------------------------------------------------------------------

  logic need_direct;
  logic need_replay;
  logic last_coarse_row;
  logic band_hold;
  logic band_split;
  logic left_band_hold;
  logic room_ok;
  logic replay_ok;
  logic half_ready;
  logic final_step;
  logic write_halo;
  logic [3:0] backlog_ok;
  logic [3:0] want;

  assign need[0]     = !second_half;
  assign need[1]     = !first_half;
  assign need[2]     = !first_half;

  // A held W = 1 tile waits only for its upper tile's band, which goes as
  // a band-only job with the right tile's first row. Its rows go straight
  // to slice 3. The last row leaves its column word to a second replay step
  // after the band, because the band reads the upper tile's row there.
  assign last_coarse_row = row == 4'((5'd16 >> height_log) - 5'd1);
  assign band_hold       = head_held && width_one;
  assign left_band_hold  = head_left_rate[1:0] == 2'd0;

  // The band of a W = 1 upper tile has no weight on the right sample, so it
  // leaves at once as a band-only job and the held first row goes without it
  assign band_split = head_held && !width_one && head_up_pair && head_up_rate[1:0] == 2'd0 && row == 4'd0;

  // Slice 3 jobs and halo words
  assign need_direct = !first_half && (!head_held || band_hold || band_split);
  assign need_replay = head_left_valid && !second_half && (!left_band_hold || row == 4'd0);
  assign write_halo  = first_half || head_held;

  // The halo buffer takes a second request while it replays the first
  assign room_ok    = !(need_direct || need_replay) || halo_room;
  assign replay_ok  = !need_replay || replay_room;
  assign half_ready = !second_half || pair_match || stash_arrived;
  assign want       = {need_direct || need_replay, need};
  assign advance    = head_valid && head_ok && (&(has_credit | ~need)) && (&(backlog_ok | ~want)) &&
                      room_ok && replay_ok && half_ready && !(write_halo && replay_refused);
  assign final_step = !(width_four && !phase);
  assign pop        = head_valid && (!head_ok || (advance && final_step));
  assign send       = need & {3{advance}};

  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      phase <= 1'b0;
    end else if (advance && width_four) begin
      phase <= 1'b1;
    end
  end

  assign advance_valid = advance && final_step;
  assign advance_slot  = head_slot;
  assign advance_next  = head_index + 5'd1;
  assign advance_last  = head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_stray <= 1'b0;
    end else begin
      set_stray <= head_valid && !head_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel-resolution samples per slice
  // --------------------------------------------------------------------------

  logic [3:0][127:0] own;
  logic [2:0][31:0]  right;
  logic [31:0]       first_sample;
  logic [2:0]        pair_base;

  assign pair_base = {phase, 2'b00};

  always_comb begin
    case (width_log)
      2'd0: begin
        own[0]       = {sample[3], sample[2], sample[1], sample[0]};
        own[1]       = stash_arrived ? stash_data : pair_data;
        own[2]       = {sample[3], sample[2], sample[1], sample[0]};
        own[3]       = {sample[7], sample[6], sample[5], sample[4]};
        right[0]     = sample[4];
        right[1]     = sample[0];
        right[2]     = sample[4];
        first_sample = sample[0];
      end
      2'd1: begin
        own[0]       = {sample[1], sample[1], sample[0], sample[0]};
        own[1]       = {sample[3], sample[3], sample[2], sample[2]};
        own[2]       = {sample[5], sample[5], sample[4], sample[4]};
        own[3]       = {sample[7], sample[7], sample[6], sample[6]};
        right[0]     = sample[2];
        right[1]     = sample[4];
        right[2]     = sample[6];
        first_sample = sample[0];
      end
      default: begin
        own[0]       = {4{sample[pair_base]}};
        own[1]       = {4{sample[pair_base+3'd1]}};
        own[2]       = {4{sample[pair_base+3'd2]}};
        own[3]       = {4{sample[pair_base+3'd3]}};
        right[0]     = sample[pair_base+3'd1];
        right[1]     = sample[pair_base+3'd2];
        right[2]     = sample[pair_base+3'd3];
        first_sample = sample[pair_base];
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
  // Block addresses of the four slices and of the left tile's slice 3
  // --------------------------------------------------------------------------

  // Adding 0 to 3 or taking 1 only carries out of the two low bits, so the
  // upper 25 bits share one prefix of ones and one of zeros, built in
  // log-depth form to keep the carry chain short.
  logic [24:0]      upper;
  logic [24:0]      ones_below;
  logic [24:0]      zeros_below;
  logic [3:0][26:0] slice_base;
  logic [26:0]      left_base;

  assign upper = head_base[26:2];

  always_comb begin
    logic [24:0] ones;
    logic [24:0] zeros;
    ones  = upper;
    zeros = ~upper;
    for (int step = 1; step < 25; step = step * 2) begin
      for (int i = 24; i >= step; i--) begin
        ones[i]  = ones[i] & ones[i-step];
        zeros[i] = zeros[i] & zeros[i-step];
      end
    end
    ones_below  = {ones[23:0], 1'b1};
    zeros_below = {zeros[23:0], 1'b1};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] low;
      low           = {1'b0, head_base[1:0]} + 3'(k);
      slice_base[k] = {upper ^ (ones_below & {25{low[2]}}), low[1:0]};
    end
    left_base = {upper ^ (zeros_below & {25{head_base[1:0] == 2'd0}}), head_base[1:0] - 2'd1};
  end

  // --------------------------------------------------------------------------
  // Jobs to slices 0 to 2
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 3'd0;
    end else begin
      job_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      job_slot[k]      <= head_slot;
      job_row[k]       <= row;
      job_samples[k]   <= own[k];
      job_right[k]     <= right[k];
      job_column[k]    <= head_x;
      job_rate[k]      <= head_rate;
      job_xlimit[k]    <= column_limit(head_last_column, head_columns, k);
      job_ylimit[k]    <= head_rows;
      job_has_lower[k] <= !head_last_row;
      job_up_pair[k]   <= head_up_pair && row == 4'd0;
      job_up_rate[k]   <= head_up_rate;
      job_base[k]      <= {slice_base[k], 5'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Slice 3 row and halo word
  // --------------------------------------------------------------------------

  // A beat that enters an empty skid buffer can send slice 3's first row
  // straight from the look-up, a cycle ahead of S1, when every condition of
  // S1's advance is already certain from registers: the slot check, W of 2
  // or more, a tile not held, credits and backlog, and a halo buffer with
  // nothing queued (which leaves its room and replay room free). S1 then
  // advances the beat in the next cycle and leaves that row out.
  logic        fast_valid;
  logic        fast_sent;
  logic        fast_certain;
  logic [3:0]  fast_row;
  logic [24:0] fast_ones;

  always_comb begin
    fast_certain = &has_credit;
    for (int k = 0; k < 4; k++) begin
      if (backlog_left[k] > ((k == 3) ? SEND_LIMIT_HALO : SEND_LIMIT)) begin
        fast_certain = 1'b0;
      end
    end
  end

  assign fast_valid = port_valid && skid_count == 3'd0 && candidate_ok && read_rate[1:0] != 2'd0 &&
                      !read_held && fast_certain;
  assign fast_row   = (read_rate[1:0] == 2'd1) ? port_index[3:0] : {port_index[2:0], 1'b0};

  always_comb begin
    fast_ones = read_base[26:2];
    for (int step = 1; step < 25; step = step * 2) begin
      for (int i = 24; i >= step; i--) begin
        fast_ones[i] = fast_ones[i] & fast_ones[i-step];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_sent <= 1'b0;
    end else if (fast_valid && direct_open) begin
      fast_sent <= 1'b1;
    end else if (advance) begin
      fast_sent <= 1'b0;
    end
  end

  // S1's row, or the look-up's while the skid buffer is empty
  logic direct_from_s1;
  logic s1_direct;

  assign direct_from_s1 = head_valid;
  assign s1_direct      = advance && need_direct && !fast_sent;

  always_comb begin
    if (direct_from_s1) begin
      direct_valid       = s1_direct;
      direct_slot        = head_slot;
      direct_row         = row;
      direct_samples     = own[3];
      direct_column      = head_x;
      direct_rate        = head_rate;
      direct_xlimit      = column_limit(head_last_column, head_columns, 3);
      direct_ylimit      = head_rows;
      direct_has_lower   = !head_last_row;
      direct_up_pair     = head_up_pair && row == 4'd0 && !band_hold;
      direct_band_only   = band_split;
      direct_column_skip = band_hold && last_coarse_row;
      direct_up_rate     = head_up_rate;
      direct_base        = slice_base[3];
    end else begin
      direct_valid       = fast_valid;
      direct_slot        = port_slot;
      direct_row         = fast_row;
      direct_samples     = (read_rate[1:0] == 2'd1) ? {sample[7], sample[7], sample[6], sample[6]}
                                                    : {4{sample[3]}};
      direct_column      = read_x;
      direct_rate        = read_rate;
      direct_xlimit      = column_limit(read_last_column, read_columns, 3);
      direct_ylimit      = read_rows;
      direct_has_lower   = !read_last_row;
      direct_up_pair     = read_up_pair && fast_row == 4'd0;
      direct_band_only   = 1'b0;
      direct_column_skip = 1'b0;
      direct_up_rate     = read_up_rate;
      direct_base        = {read_base[26:2] ^ ({fast_ones[23:0], 1'b1} & {25{read_base[1:0] != 2'd0}}),
                            read_base[1:0] + 2'd3};
    end
  end

  // A row that the halo buffer took at once is not sent again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_direct <= 1'b0;
      halo_write  <= 1'b0;
    end else begin
      halo_direct <= s1_direct && !direct_open;
      halo_write  <= advance && write_halo;
    end
  end

  always_ff @(posedge clk) begin
    halo_slot        <= direct_slot;
    halo_row         <= direct_row;
    halo_samples     <= direct_samples;
    halo_column      <= direct_column;
    halo_rate        <= direct_rate;
    halo_xlimit      <= direct_xlimit;
    halo_ylimit      <= direct_ylimit;
    halo_has_lower   <= direct_has_lower;
    halo_up_pair     <= direct_up_pair;
    halo_band_only   <= direct_band_only;
    halo_column_skip <= direct_column_skip;
    halo_up_rate     <= direct_up_rate;
    halo_base        <= direct_base;
  end

  // --------------------------------------------------------------------------
  // Replay request
  // --------------------------------------------------------------------------

  // Row q of this tile covers pixel rows qH to qH+H-1, so it carries the
  // right sample of every left row from ceil(qH/H_L) up to ceil((q+1)H/H_L).
  logic [1:0] left_height_log;
  logic [5:0] pixel_top;
  logic [5:0] pixel_end;
  logic [5:0] round_up;
  logic [5:0] cover_first;
  logic [5:0] cover_end;
  logic [5:0] left_first;
  logic [5:0] left_end;
  logic [5:0] left_rows;
  logic       left_up_band;

  assign left_height_log = head_left_rate[3:2];
  assign pixel_top       = {2'b00, row} << height_log;
  assign pixel_end       = pixel_top + (6'd1 << height_log);
  assign round_up        = (6'd1 << left_height_log) - 6'd1;
  assign cover_first     = (pixel_top + round_up) >> left_height_log;
  assign cover_end       = (pixel_end + round_up) >> left_height_log;
  assign left_rows       = 6'd16 >> left_height_log;
  assign left_up_band    = head_left_up_pair && (left_band_hold || head_left_up_rate[1:0] != 2'd0);

  // In the last tile row the left tile's last row inside the image fills a
  // band on its own, whose lower-right sample is the right tile's at the last
  // image row. Where this tile has the smaller H, that sample comes with a
  // later row. The left row is then replayed without that band, and the band
  // follows alone with the later row, which also carries the right sample of
  // the left row's own top, kept until then.
  logic [5:0] clamp_row;
  logic       clamp_band;
  logic       clamp_wait;
  logic       clamp_resume;

  assign clamp_row    = ({1'b0, head_rows} - 6'd1) >> left_height_log;
  assign clamp_band   = head_last_row && !left_band_hold && left_height_log != 2'd0;
  assign clamp_wait   = clamp_band && pixel_end < {1'b0, head_rows} && clamp_row >= cover_first &&
                        clamp_row < cover_end;
  assign clamp_resume = clamp_band && pixel_top < {1'b0, head_rows} && pixel_end >= {1'b0, head_rows} &&
                        (clamp_row << left_height_log) < pixel_top;

  always_comb begin
    if (left_band_hold) begin
      left_first = 6'd0;
      left_end   = (left_height_log == 2'd0) ? 6'd1 : 6'd2;
    end else begin
      left_first = clamp_resume ? clamp_row : cover_first;
      left_end   = clamp_resume ? clamp_row + 6'd1 : cover_end;
    end
  end

  // At H = 1 the halo buffer sends an even left row from 2 up and the odd
  // row after it as one job when both lie inside the request and the image,
  // because the odd row's band needs nothing else. The count of jobs sets
  // the queue entries. The backlog still counts a cycle a row, which holds
  // slice 3's work ahead of a beat below what the jobs alone would allow.
  logic       pair_rows;
  logic [5:0] pair_first;
  logic [5:0] pair_end;
  logic [5:0] pair_count;
  logic [4:0] replay_job_count;

  assign pair_rows  = left_height_log == 2'd0 && !left_band_hold;
  assign pair_first = (left_first < 6'd2) ? 6'd2 : left_first + 6'(left_first[0]);
  assign pair_end   = (left_end < {1'b0, head_rows}) ? left_end : {1'b0, head_rows};

  always_comb begin
    pair_count = 6'd0;
    if (pair_rows && pair_end >= pair_first + 6'd2) begin
      pair_count = (pair_end - pair_first) >> 1;
    end
  end

  assign replay_job_count = 5'(left_end - left_first - pair_count);

  logic [31:0] waiting_right;

  always_ff @(posedge clk) begin
    if (advance && need_replay && clamp_wait) begin
      waiting_right <= first_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= advance && need_replay;
    end
  end

  // The first left row is read in this cycle when its SRAM is free, so the
  // halo buffer has the word at the output in the request's first cycle.
  assign preread_valid      = head_valid && head_ok && need_replay && left_end != left_first;
  assign preread_slot       = head_left_slot;
  assign preread_row        = left_first[3:0];
  assign preread_pair       = pair_rows && !left_first[0] && left_first >= 6'd2 && left_first + 6'd1 < pair_end;

  always_ff @(posedge clk) begin
    replay_preread <= preread_grant;
  end

  always_ff @(posedge clk) begin
    replay_slot       <= head_left_slot;
    replay_first      <= left_first[3:0];
    replay_end        <= left_end[4:0];
    replay_jobs       <= replay_job_count;
    replay_release    <= left_band_hold || (left_end == left_rows && !clamp_wait);
    replay_split      <= clamp_wait;
    replay_own_only   <= clamp_resume;
    replay_column     <= head_x - 8'd1;
    replay_rate       <= head_left_rate;
    replay_up_rate    <= head_left_up_rate;
    replay_up_pair    <= left_up_band;
    replay_band       <= left_band_hold;
    replay_base       <= left_base;
    replay_right      <= clamp_resume ? waiting_right : first_sample;
    replay_right_last <= first_sample;
  end

  // --------------------------------------------------------------------------
  // Backlog of tap-select cycles per slice
  // --------------------------------------------------------------------------

  // Each slice's backlog is the tap-select work sent to it and not yet done,
  // on the assumption that tap select works one cycle on it every cycle. A
  // job costs its blocks of the bands of the specification. One without
  // blocks costs a cycle when it reads the row store and none when it only
  // writes, because tap select then passes it beside a busy job. The
  // estimate is exact while every write-back port is ready and tap select
  // is busy, and an error above the true work only delays a job, because
  // the backlog drains with time. Slice 3's ready limit is one lower,
  // because its work per beat varies most with the left tile's replays and
  // a beat taken before its look-up counts at two cycles at most.
  localparam logic [5:0] SEND_LIMIT       = 6'd4;
  localparam logic [5:0] SEND_LIMIT_HALO  = 6'd4;
  localparam logic [5:0] READY_LIMIT      = 6'd5;
  localparam logic [5:0] READY_LIMIT_HALO = 6'd4;
  localparam logic [5:0] HEAVY_LIMIT      = 6'd3;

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
    logic       reads;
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
    reads = with_up_pair || (band_height_log == 2'd0 && coarse_row[0]) ||
            (fill_bilinear && band_height_log != 2'd0 && coarse_row != 4'd0 && in_image);
    return (blocks == 3'd0) ? 3'(reads) : blocks;
  endfunction

  logic [2:0]      own_cycles;
  logic [2:0]      direct_cycles;
  logic [5:0]      replay_cycles;
  logic [3:0][5:0] work;
  logic [3:0][5:0] backlog;
  logic [3:0][5:0] backlog_left;
  logic [3:0][5:0] backlog_next;

  assign own_cycles = job_cycles(bilinear, head_rate[3:2], head_up_rate[3:2], head_up_pair && row == 4'd0, row,
                                 head_rows, !head_last_row);

  // Slice 3's direct row leaves out or carries alone the upper band
  logic [2:0] split_blocks;

  assign split_blocks  = (head_up_rate[3:2] == 2'd2) ? 3'd2 : 3'd1;
  assign direct_cycles = band_split ? split_blocks
                                    : job_cycles(bilinear, head_rate[3:2], head_up_rate[3:2],
                                                 head_up_pair && row == 4'd0 && !band_hold, row, head_rows,
                                                 !head_last_row);

  // A request replays up to four left rows, one band each, or one cycle at
  // H = 1. Row 0 carries the upper tile's band instead of its own, and the
  // last row inside the image of the last tile row adds its bottom band. The
  // cycle that a first row not read ahead loses is left out, because the
  // read grant arrives too late for the sum.
  logic [1:0] left_height;
  logic [2:0] left_band;
  logic [2:0] left_up_blocks;
  logic [5:0] replay_rows;

  assign left_height      = head_left_rate[3:2];
  assign left_band        = (left_height == 2'd2) ? 3'd2 : 3'd1;
  assign left_up_blocks   = (head_left_up_rate[3:2] == 2'd2) ? 3'd2 : 3'd1;
  assign replay_rows      = left_end - left_first;

  always_comb begin
    replay_cycles = (left_height == 2'd2) ? replay_rows << 1 : replay_rows;
    if (left_first == 6'd0) begin
      replay_cycles = replay_cycles - 6'(left_band) + (left_up_band ? 6'(left_up_blocks) : 6'd1);
    end
    if (head_last_row && left_height != 2'd0 && clamp_row >= left_first && clamp_row < left_end && !clamp_wait) begin
      replay_cycles = replay_cycles + 6'(left_band);
    end
    if (clamp_resume) begin
      replay_cycles = 6'(left_band);
    end
    if (left_band_hold) begin
      replay_cycles = 6'(left_up_blocks) + 6'(left_height != 2'd0);
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      work[k] = need[k] ? 6'(own_cycles) : 6'd0;
    end
    work[3] = (need_direct ? 6'(direct_cycles) : 6'd0) + (need_replay ? replay_cycles : 6'd0);
    for (int k = 0; k < 4; k++) begin
      backlog_left[k] = backlog[k] - 6'(backlog[k] != 6'd0);
      backlog_next[k] = backlog_left[k] + (advance ? work[k] : 6'd0);
      backlog_ok[k]   = backlog[k] <= ((k == 3) ? SEND_LIMIT_HALO : SEND_LIMIT);
    end
  end

  // Beats taken but not yet through S1 are counted at a typical cost for
  // their rate: one or two rows of one or two blocks. A half of a W = 1 row
  // only reaches the slices that it completes.
  function automatic logic [2:0] beat_cycles(input logic [3:0] rate_code,
                                             input logic       odd_index,
                                             input logic       first_slice);
    logic [2:0] cycles;
    cycles = (rate_code[1:0] == 2'd2) ? 3'd2 : 3'd1;
    if (rate_code[1:0] == 2'd0 && odd_index == first_slice) begin
      cycles = 3'd0;
    end
    return (rate_code[3:2] == 2'd2) ? cycles << 1 : cycles;
  endfunction

  // Slice 3 skips the rows of a held tile of W of 2 or more and takes the
  // left tile's rows that the beat releases, one to four left rows for each
  // of its own rows
  function automatic logic [3:0] halo_cycles(input logic [3:0] rate_code,
                                             input logic       odd_index,
                                             input logic       held,
                                             input logic       left_valid,
                                             input logic [1:0] left_height_field);
    logic [3:0] rows;
    logic [3:0] direct;
    logic [3:0] replay;
    logic [1:0] left_cost_log;
    rows          = (rate_code[1:0] == 2'd2) ? 4'd2 : 4'd1;
    direct        = (rate_code[3:2] == 2'd2) ? rows << 1 : rows;
    left_cost_log = (left_height_field == 2'd2) ? 2'd1 : 2'd0;
    if (rate_code[3:2] > left_height_field) begin
      left_cost_log = left_cost_log + rate_code[3:2] - left_height_field;
    end
    replay = rows << left_cost_log;
    if ((held && rate_code[1:0] != 2'd0) || (rate_code[1:0] == 2'd0 && !odd_index)) begin
      direct = 4'd0;
    end
    if (!left_valid || (rate_code[1:0] == 2'd0 && odd_index)) begin
      replay = 4'd0;
    end
    return direct + replay;
  endfunction

  // The head beat counts at its cost until it leaves, and the second row of
  // a W = 4 beat at half. A beat taken at this edge has not been looked up
  // yet. One of a slot marked heavy at launch holds ret_ready low for a
  // cycle, until it can be counted at its own cost. Any other is counted
  // like the beat that follows the one ahead of it in the same tile, at most
  // two cycles, so that the two halves of a W = 1 row, which reach different
  // slices, are not both counted at the cost of one. The flags are reset,
  // because a stray beat can name a slot never launched.
  logic [31:0]     heavy;
  logic            alloc_heavy;
  logic            candidate_valid;
  logic [3:0][5:0] head_cost;
  logic [3:0][5:0] candidate_cost;
  logic [3:0][5:0] taken_cost;
  logic [3:0][5:0] arriving_idle;
  logic [3:0][5:0] arriving_taken;
  logic            fits_idle;
  logic            fits_taken;

  assign alloc_heavy = beat_cycles(alloc_rate, 1'b0, 1'b1) > 3'd2 || beat_cycles(alloc_rate, 1'b1, 1'b0) > 3'd2 ||
                       halo_cycles(alloc_rate, 1'b0, alloc_held, alloc_left_valid, alloc_left_height) > 4'd2 ||
                       halo_cycles(alloc_rate, 1'b1, alloc_held, alloc_left_valid, alloc_left_height) > 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heavy <= '0;
    end else if (alloc_valid) begin
      heavy[alloc_slot] <= alloc_heavy;
    end
  end

  assign candidate_valid = candidate_from_skid || port_valid;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      head_cost[k]      = 6'(beat_cycles(head_rate, head_index[0], k == 0));
      candidate_cost[k] = 6'(beat_cycles(read_rate, candidate_index[0], k == 0));
    end
    head_cost[3]      = 6'(halo_cycles(head_rate, head_index[0], head_held, head_left_valid,
                                       head_left_rate[3:2]));
    if (phase) begin
      for (int k = 0; k < 4; k++) begin
        head_cost[k] = head_cost[k] >> 1;
      end
    end
    candidate_cost[3] = 6'(halo_cycles(read_rate, candidate_index[0], read_held, read_left_valid,
                                       read_left_rate[3:2]));
    for (int k = 0; k < 3; k++) begin
      taken_cost[k] = candidate_valid ? 6'(beat_cycles(read_rate, !candidate_index[0], k == 0))
                                      : 6'(beat_cycles(head_rate, !head_index[0], k == 0));
    end
    taken_cost[3] = candidate_valid ? 6'(halo_cycles(read_rate, !candidate_index[0], read_held, read_left_valid,
                                                     read_left_rate[3:2]))
                                    : 6'(halo_cycles(head_rate, !head_index[0], head_held, head_left_valid,
                                                     head_left_rate[3:2]));
    for (int k = 0; k < 4; k++) begin
      if (taken_cost[k] > 6'd2) begin
        taken_cost[k] = 6'd2;
      end
      arriving_idle[k]  = (head_valid ? head_cost[k] : 6'd0) +
                          (candidate_valid ? candidate_cost[k] : 6'd0);
      arriving_taken[k] = arriving_idle[k] + taken_cost[k];
    end
  end

  // ret_valid and ret_tag come late in the cycle, so the limit is checked
  // ahead of them for a beat taken and for none. Taken and the slot's heavy
  // flag, looked up by the tag, only steer the last gate.
  logic heavy_hit;

  assign heavy_hit = heavy[ret_tag[4:0]];

  // A beat of a heavy slot that waits at the port releases up to eight
  // slice 3 blocks, which leave within the latency limit only with at most
  // four cycles of work ahead. It is taken only with three counted, because
  // the count of the beats ahead can fall a cycle short of the replayed
  // rows that S1 then sends.
  logic fits_heavy;

  assign fits_heavy = backlog_left[3] + arriving_idle[3] <= HEAVY_LIMIT;

  always_comb begin
    fits_idle  = count_next <= 3'd1;
    fits_taken = count_next <= 3'd1;
    for (int k = 0; k < 4; k++) begin
      if (backlog_left[k] + arriving_idle[k] > ((k == 3) ? READY_LIMIT_HALO : READY_LIMIT)) begin
        fits_idle = 1'b0;
      end
      if (backlog_left[k] + arriving_taken[k] > ((k == 3) ? READY_LIMIT_HALO : READY_LIMIT)) begin
        fits_taken = 1'b0;
      end
    end
  end

  // The last beat of a 4x4 tile in the last tile row, beside a held left
  // tile, releases up to twelve slice 3 blocks, which meet the latency
  // limit only if slice 3 is idle when the beat is accepted. Once S1 has
  // passed the tile's other beat, ret_ready waits for slice 3, the halo
  // buffer and S1 to drain, one beat at a time, until that last beat comes.
  // A tile whose last beat is already in the skid buffer is not waited for.
  logic       burst_tile;
  logic       burst_behind;
  logic       burst_wait;
  logic [4:0] burst_slot;
  logic       drained;

  assign burst_tile   = bilinear && head_rate == 4'b1010 && !head_held && head_last_row && head_left_valid;
  assign burst_behind = (skid_count >= 3'd2 && skid_slot[1] == head_slot) ||
                        (skid_count >= 3'd3 && skid_slot[2] == head_slot) ||
                        (port_valid && port_slot == head_slot);
  assign drained      = slice3_soon && !halo_direct && !replay_valid && skid_count == 3'd0 && !port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_wait <= 1'b0;
    end else if (advance_valid && burst_tile && !head_last && !burst_behind) begin
      burst_wait <= 1'b1;
    end else if (port_valid && port_slot == burst_slot) begin
      burst_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_valid && burst_tile && !head_last && !burst_behind) begin
      burst_slot <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog   <= '0;
      ret_ready <= 1'b0;
    end else begin
      backlog   <= backlog_next;
      ret_ready <= taken ? !heavy_hit && !burst_wait && fits_taken
                         : fits_idle && (!heavy_hit || fits_heavy) && (!burst_wait || drained);
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  assign idle = !port_valid && skid_count == 3'd0 && job_valid == 3'd0 && !halo_direct &&
                !halo_write && !replay_valid && credit_used == '0;

endmodule
