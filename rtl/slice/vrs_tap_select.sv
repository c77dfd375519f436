// ----------------------------------------------------------------------------
// vrs_tap_select.sv   bands to blocks, taps and weights per pixel
// ----------------------------------------------------------------------------
module vrs_tap_select
  import vrs_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 lane_clk,
  input  logic                 rst_n,

  input  logic                 bilinear,
  input  logic [26:0]          pitch,

  input  logic                 head_valid,
  input  job_t                 head_job,
  output logic                 take,
  output logic                 pass,
  input  logic                 head_write_only,
  input  logic [159:0]         upper_row,

  input  logic                 stall,
  output logic                 job_done,
  output logic                 busy,

  output logic                 emit,
  output logic                 block_valid,
  output logic [3:0][31:0]     tap_s00,
  output logic [3:0][31:0]     tap_s10,
  output logic [3:0][31:0]     tap_s01,
  output logic [3:0][31:0]     tap_s11,
  output logic [7:0][3:0][4:0] lane_select,
  output logic [31:0]          block_strobe,
  output logic [31:0]          block_base,
  output logic [26:0]          block_offset
);

  // Candidate blocks of a job, in the order they are sent
  localparam int unsigned UP_FIRST        = 0;
  localparam int unsigned UP_SECOND       = 1;
  localparam int unsigned PREVIOUS_FIRST  = 2;
  localparam int unsigned PREVIOUS_SECOND = 3;
  localparam int unsigned OWN_FIRST       = 4;
  localparam int unsigned OWN_SECOND      = 5;
  localparam int unsigned SINGLE          = 6;
  localparam int unsigned CANDIDATES      = 7;

  // --------------------------------------------------------------------------
  // Candidates of the head job
  // --------------------------------------------------------------------------

  logic [1:0] head_width_log;
  logic [1:0] head_height_log;
  logic [1:0] head_up_width_log;
  logic [1:0] head_up_height_log;
  logic [3:0] row;
  logic [5:0] top_row;
  logic [5:0] bottom_row;
  logic [5:0] row_limit;
  logic       in_image;
  logic       up_band;
  logic       previous_band;
  logic       own_band;
  logic       single_block;
  logic [2:0] previous_first_row;
  logic [2:0] own_first_row;

  assign head_width_log     = size_log(head_job.rate[1:0]);
  assign head_height_log    = size_log(head_job.rate[3:2]);
  assign head_up_width_log  = size_log(head_job.up_rate[1:0]);
  assign head_up_height_log = size_log(head_job.up_rate[3:2]);
  assign row                = head_job.row;
  assign top_row            = {2'd0, row} << head_height_log;
  assign bottom_row         = top_row + (6'd1 << head_height_log);
  assign row_limit          = {1'b0, head_job.ylimit};
  assign in_image           = top_row < row_limit;

  // Bands in the order of the Havenstone-VRS specification, section 7.2
  assign up_band       = head_job.up_pair && head_up_height_log != 2'd0;
  assign previous_band = bilinear && head_height_log != 2'd0 && row != 4'd0 && in_image && !head_job.band_only;
  // A split row leaves its band on its own to a band-only job that follows
  assign own_band      = head_height_log != 2'd0 && in_image && (head_job.band_only == head_job.own_split)
                         && (!bilinear || (bottom_row >= row_limit && !head_job.has_lower));

  // An odd row fills the pair above it only while it lies inside the image.
  // Below the image the row above has already gone alone as the last row
  // inside, and a second block would write it twice.
  assign single_block = head_height_log == 2'd0 && in_image && !head_job.band_only
                        && (row[0] || {2'd0, row} + 6'd1 >= row_limit);

  assign previous_first_row = (head_height_log == 2'd2) ? {row[1:0] - 2'd1, 1'b0} : row[2:0] - 3'd1;
  assign own_first_row      = (head_height_log == 2'd2) ? {row[1:0], 1'b0} : row[2:0];

  logic [CANDIDATES-1:0]       candidate_enable;
  logic [CANDIDATES-1:0]       candidate_up;
  logic [CANDIDATES-1:0][2:0]  candidate_block_row;
  logic [CANDIDATES-1:0][2:0]  candidate_b_top;
  logic [CANDIDATES-1:0][2:0]  candidate_b_bottom;

  always_comb begin
    candidate_enable[UP_FIRST]    = up_band;
    candidate_up[UP_FIRST]        = 1'b1;
    candidate_block_row[UP_FIRST] = (head_up_height_log == 2'd2) ? 3'd6 : 3'd7;
    candidate_b_top[UP_FIRST]     = 3'd0;
    candidate_b_bottom[UP_FIRST]  = (head_up_height_log == 2'd2) ? 3'd1 : 3'd2;

    candidate_enable[UP_SECOND]    = up_band && head_up_height_log == 2'd2;
    candidate_up[UP_SECOND]        = 1'b1;
    candidate_block_row[UP_SECOND] = 3'd7;
    candidate_b_top[UP_SECOND]     = 3'd2;
    candidate_b_bottom[UP_SECOND]  = 3'd3;

    candidate_enable[PREVIOUS_FIRST]    = previous_band;
    candidate_up[PREVIOUS_FIRST]        = 1'b0;
    candidate_block_row[PREVIOUS_FIRST] = previous_first_row;
    candidate_b_top[PREVIOUS_FIRST]     = 3'd0;
    candidate_b_bottom[PREVIOUS_FIRST]  = (head_height_log == 2'd2) ? 3'd1 : 3'd2;

    candidate_enable[PREVIOUS_SECOND]    = previous_band && head_height_log == 2'd2;
    candidate_up[PREVIOUS_SECOND]        = 1'b0;
    candidate_block_row[PREVIOUS_SECOND] = previous_first_row + 3'd1;
    candidate_b_top[PREVIOUS_SECOND]     = 3'd2;
    candidate_b_bottom[PREVIOUS_SECOND]  = 3'd3;

    // A band on its own blends this row with itself, and only its right
    // column changes, to the right sample at the last image row
    candidate_enable[OWN_FIRST]    = own_band;
    candidate_up[OWN_FIRST]        = 1'b0;
    candidate_block_row[OWN_FIRST] = own_first_row;
    candidate_b_top[OWN_FIRST]     = 3'd0;
    candidate_b_bottom[OWN_FIRST]  = (head_height_log == 2'd2) ? 3'd1 : 3'd2;

    candidate_enable[OWN_SECOND]    = own_band && head_height_log == 2'd2;
    candidate_up[OWN_SECOND]        = 1'b0;
    candidate_block_row[OWN_SECOND] = own_first_row + 3'd1;
    candidate_b_top[OWN_SECOND]     = 3'd2;
    candidate_b_bottom[OWN_SECOND]  = 3'd3;

    candidate_enable[SINGLE]    = single_block;
    candidate_up[SINGLE]        = 1'b0;
    candidate_block_row[SINGLE] = row[3:1];
    candidate_b_top[SINGLE]     = row[0] ? 3'd0 : 3'd4;
    candidate_b_bottom[SINGLE]  = 3'd4;
  end

  // Row strobes, and the signed block row against the band base
  logic [CANDIDATES-1:0][1:0] candidate_rows;
  logic [CANDIDATES-1:0][3:0] candidate_index;
  logic [CANDIDATES-1:0]      candidate_pending;
  logic [3:0]                 head_columns;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    logic [4:0] pixel_row;

    assign pixel_row = {1'b0, candidate_block_row[c], 1'b0};

    assign candidate_rows[c][0] = candidate_up[c] || pixel_row < head_job.ylimit;
    assign candidate_rows[c][1] = candidate_up[c] || pixel_row + 5'd1 < head_job.ylimit;

    // A block row of the upper tile counts from this tile's base, as m - 8
    assign candidate_index[c] = candidate_up[c] ? {1'b1, candidate_block_row[c]}
                                                : {1'b0, candidate_block_row[c]};

    assign candidate_pending[c] = candidate_enable[c] && (|candidate_rows[c]) && head_job.xlimit != 3'd0;
  end

  logic [2:0] head_last_column;

  assign head_last_column = (head_job.xlimit == 3'd0) ? 3'd0 : head_job.xlimit - 3'd1;

  for (genvar n = 0; n < 4; n++) begin : g_head_column
    assign head_columns[n] = 3'(n) < head_job.xlimit;
  end

  logic unused_head;

  assign unused_head = ^{head_job.slot, head_job.column, head_job.column_skip};

  // --------------------------------------------------------------------------
  // Job register
  // --------------------------------------------------------------------------

  logic                       job_valid;
  logic [CANDIDATES-1:0]      pending;
  logic [159:0]               lower_row;
  logic [31:0]                right_last;
  logic                       row_pair;
  logic [1:0]                 width_log;
  logic [1:0]                 up_width_log;
  logic [2:0]                 last_column;
  logic [3:0]                 columns;
  logic [31:0]                base;
  logic [CANDIDATES-1:0][1:0] rows;
  logic [CANDIDATES-1:0][3:0] index;
  logic [CANDIDATES-1:0][2:0] b_top;
  logic [CANDIDATES-1:0][2:0] b_bottom;

  logic [CANDIDATES-1:0]      lowest;
  logic [CANDIDATES-1:0]      remaining;
  logic                       finish;
  logic                       load;
  logic                       own_only;

  assign lowest    = pending & (~pending + 1'b1);
  assign remaining = pending & ~lowest;
  assign emit      = job_valid && pending != '0 && !stall;

  // A job without blocks takes its one cycle in the job register, unless it
  // only writes the row store and the job register is busy for another
  // cycle. It then passes beside that job, which keeps the SRAM output. Its
  // done pulse never meets the busy job's, which does not finish here.
  assign finish = job_valid && (pending == '0 || (emit && remaining == '0));
  assign load   = head_valid && (!job_valid || finish);

  // Only a band on its own sent alone has a right sample at the last image
  // row of its own. It rides in column 1, which that band never reads.
  assign own_only = head_job.band_only && head_job.own_split;
  assign pass   = head_valid && job_valid && !finish && candidate_pending == '0 && head_write_only;
  assign take   = load || pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      pending   <= '0;
    end else if (load) begin
      job_valid <= 1'b1;
      pending   <= candidate_pending;
    end else begin
      if (finish) begin
        job_valid <= 1'b0;
      end
      if (emit) begin
        pending <= remaining;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lower_row    <= {head_job.right, head_job.samples};
      right_last   <= own_only ? head_job.samples[63:32] : head_job.right;
      row_pair     <= head_job.row_pair;
      width_log    <= head_width_log;
      up_width_log <= head_up_width_log;
      last_column  <= head_last_column;
      columns      <= head_columns;
      base         <= head_job.base;
      rows         <= candidate_rows;
      index        <= candidate_index;
      b_top        <= candidate_b_top;
      b_bottom     <= candidate_b_bottom;
    end
  end

  // --------------------------------------------------------------------------
  // Current block
  // --------------------------------------------------------------------------

  // Blocks of the upper tile come first, so any upper bit left names the block
  logic       block_up;
  logic       block_own;
  logic [1:0] block_width_log;
  logic [1:0] block_rows;
  logic [3:0] block_index;
  logic [2:0] block_b_top;
  logic [2:0] block_b_bottom;

  assign block_up        = pending[UP_FIRST] || pending[UP_SECOND];
  assign block_own       = lowest[OWN_FIRST] || lowest[OWN_SECOND];
  assign block_width_log = block_up ? up_width_log : width_log;

  always_comb begin
    block_rows     = '0;
    block_index    = '0;
    block_b_top    = '0;
    block_b_bottom = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (lowest[c]) begin
        block_rows     = block_rows | rows[c];
        block_index    = block_index | index[c];
        block_b_top    = block_b_top | b_top[c];
        block_b_bottom = block_b_bottom | b_bottom[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  // A far tap past the image takes the last column inside rather than the near
  // column. Both hold the same sample in a row of the block's own rate. In the
  // lower row of an upper tile's band, whose rate can differ, only the last
  // column inside is the sample of the fill rule.
  function automatic logic [31:0] row_sample(input logic [159:0] row_samples,
                                             input logic [2:0]   column);
    case (column)
      3'd0:    return row_samples[31:0];
      3'd1:    return row_samples[63:32];
      3'd2:    return row_samples[95:64];
      3'd3:    return row_samples[127:96];
      default: return row_samples[159:128];
    endcase
  endfunction

  // A band on its own takes its upper taps from this row too, and a pair
  // of H = 1 rows from the upper row that rides in columns 1 and 3
  logic [159:0] pair_upper;
  logic [159:0] upper_taps;
  logic [159:0] lower_far_taps;

  assign pair_upper = {lower_row[159:128], lower_row[127:96], lower_row[127:96], lower_row[63:32], lower_row[63:32]};

  assign upper_taps     = block_own ? lower_row : row_pair ? pair_upper : upper_row;
  assign lower_far_taps = block_own ? {right_last, lower_row[127:0]} : lower_row;

  logic [3:0][31:0] next_s00;
  logic [3:0][31:0] next_s10;
  logic [3:0][31:0] next_s01;
  logic [3:0][31:0] next_s11;
  logic [3:0][1:0]  next_a;

  for (genvar n = 0; n < 4; n++) begin : g_column
    logic [2:0] near;
    logic [2:0] far;
    logic [2:0] right;
    logic [1:0] a;

    localparam logic [1:0] HALF_WEIGHT = 2'((n % 2) * 2);

    always_comb begin
      case (block_width_log)
        2'd1: begin
          near  = {1'b0, 2'(n) & 2'b10};
          right = near + 3'd2;
          a     = bilinear ? HALF_WEIGHT : 2'd0;
        end
        2'd2: begin
          near  = 3'd0;
          right = 3'd4;
          a     = bilinear ? 2'(n) : 2'd0;
        end
        default: begin
          near  = 3'(n);
          right = 3'(n) + 3'd1;
          a     = 2'd0;
        end
      endcase
      far = (right <= last_column) ? right : last_column;
    end

    assign next_a[n] = a;

    assign next_s00[n] = row_sample(upper_taps, near);
    assign next_s10[n] = row_sample(upper_taps, far);
    assign next_s01[n] = row_sample(lower_row, near);
    assign next_s11[n] = row_sample(lower_far_taps, far);
  end

  // --------------------------------------------------------------------------
  // Strobes and address offset
  // --------------------------------------------------------------------------

  logic [31:0] next_strobe;

  for (genvar r = 0; r < 2; r++) begin : g_strobe_row
    for (genvar n = 0; n < 4; n++) begin : g_strobe_column
      assign next_strobe[16*r+4*n +: 4] = {4{block_rows[r] && columns[n]}};
    end
  end

  // The multiples follow the pitch a cycle late. The pitch is static through
  // a frame, and the frame's first job comes long after it is set.
  logic [26:0] pitch_3;
  logic [26:0] pitch_5;
  logic [26:0] pitch_7;
  logic [26:0] pitch_minus;

  always_ff @(posedge clk) begin
    pitch_3     <= pitch + (pitch << 1);
    pitch_5     <= pitch + (pitch << 2);
    pitch_7     <= pitch + (pitch << 1) + (pitch << 2);
    pitch_minus <= ~pitch + 27'd1;
  end

  logic [26:0] next_offset;

  always_comb begin
    case (block_index)
      4'd1:    next_offset = pitch;
      4'd2:    next_offset = pitch << 1;
      4'd3:    next_offset = pitch_3;
      4'd4:    next_offset = pitch << 2;
      4'd5:    next_offset = pitch_5;
      4'd6:    next_offset = pitch_3 << 1;
      4'd7:    next_offset = pitch_7;
      4'd14:   next_offset = pitch_minus << 1;
      4'd15:   next_offset = pitch_minus;
      default: next_offset = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Tap register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= emit;
    end
  end

  // Each lane gets its own copy of its term selects for every channel:
  // bits 4:3 the far column for the weights 2 and 1 of a, bits 2:0 the lower
  // row for the weights 2, 1 and 1 of b. The copies keep the fan-out of the
  // selects off the lanes' path, which ends at the wb_ register.
  logic [7:0][4:0] next_select;

  for (genvar lane = 0; lane < 8; lane++) begin : g_select
    logic [2:0] b;

    assign b = (lane < 4) ? block_b_top : block_b_bottom;

    assign next_select[lane] = {next_a[lane % 4], b >= 3'd2, b[0] || b[2], b[2]};
  end

  always_ff @(posedge lane_clk) begin
    tap_s00      <= next_s00;
    tap_s10      <= next_s10;
    tap_s01      <= next_s01;
    tap_s11      <= next_s11;
    block_strobe <= next_strobe;
    block_base   <= base;
    block_offset <= next_offset;
    for (int lane = 0; lane < 8; lane++) begin
      for (int channel = 0; channel < 4; channel++) begin
        lane_select[lane][channel] <= next_select[lane];
      end
    end
  end

  assign job_done = finish || pass;
  assign busy     = job_valid || block_valid;

endmodule
