// ----------------------------------------------------------------------------
// vrs_slice_pkg.sv   slice job type and row word packing
// ----------------------------------------------------------------------------
package vrs_slice_pkg;

  // --------------------------------------------------------------------------
  // Job
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0]   slot;
    logic [3:0]   row;
    logic [127:0] samples;
    logic [31:0]  right;
    logic [7:0]   column;
    logic [3:0]   rate;
    logic [2:0]   xlimit;
    logic [4:0]   ylimit;
    logic         has_lower;
    logic         up_pair;
    logic         band_only;
    logic         column_skip;
    logic         own_split;
    logic         row_pair;
    logic [3:0]   up_rate;
    logic [31:0]  base;
  } job_t;

  // --------------------------------------------------------------------------
  // Rate fields
  // --------------------------------------------------------------------------

  // A field of 3 counts as 0, as the top substitutes it
  function automatic logic [1:0] size_log(input logic [1:0] field);
    return (field == 2'd3) ? 2'd0 : field;
  endfunction

  // --------------------------------------------------------------------------
  // Row words
  // --------------------------------------------------------------------------

  // Stored at the tile's own W: s3..s0, or s4 s2 s0, or s4 s0
  function automatic logic [127:0] row_compress(input logic [127:0] samples,
                                                input logic [31:0]  right,
                                                input logic [1:0]   width_log);
    logic [127:0] word;
    case (width_log)
      2'd1:    word = {32'd0, right, samples[95:64], samples[31:0]};
      2'd2:    word = {64'd0, right, samples[31:0]};
      default: word = samples;
    endcase
    return word;
  endfunction

  // Back to five samples at pixel resolution, column n at bits 32n+31:32n
  function automatic logic [159:0] row_expand(input logic [127:0] word,
                                              input logic [1:0]   width_log);
    logic [159:0] row;
    case (width_log)
      2'd1:    row = {word[95:64], word[63:32], word[63:32], word[31:0], word[31:0]};
      2'd2:    row = {word[63:32], word[31:0], word[31:0], word[31:0], word[31:0]};
      default: row = {32'd0, word};
    endcase
    return row;
  endfunction

  // --------------------------------------------------------------------------
  // Address sum
  // --------------------------------------------------------------------------

  // Sum of two 27-bit words with a log-depth carry, because the block address
  // goes straight to the wb_ register in the lanes' cycle
  function automatic logic [26:0] fast_sum(input logic [26:0] left, input logic [26:0] right);
    logic [26:0] generate_bits;
    logic [26:0] propagate_bits;
    logic [26:0] half_sum;
    logic [26:0] carry;
    generate_bits  = left & right;
    propagate_bits = left ^ right;
    half_sum       = propagate_bits;
    for (int step = 1; step < 27; step = step * 2) begin
      for (int i = 26; i >= step; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-step]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-step];
      end
    end
    carry = {generate_bits[25:0], 1'b0};
    return half_sum ^ carry;
  endfunction

  // --------------------------------------------------------------------------
  // Tap-select cycles of a job
  // --------------------------------------------------------------------------

  // Blocks of a job, counted as tap select counts its candidates, or one
  // cycle for a job without blocks. The top uses it to tell when slice 3's
  // tap select will be free, and a job that passes beside a busy one counts
  // a cycle too many.
  function automatic logic [3:0] job_cycles(input job_t job, input logic bilinear);
    logic [1:0] height_log;
    logic [1:0] up_height_log;
    logic [5:0] top_row;
    logic [5:0] bottom_row;
    logic       in_image;
    logic       up_band;
    logic       previous_band;
    logic       own_band;
    logic       single_block;
    logic [2:0] previous_first_row;
    logic [2:0] own_first_row;
    logic [3:0] count;
    height_log         = size_log(job.rate[3:2]);
    up_height_log      = size_log(job.up_rate[3:2]);
    top_row            = {2'd0, job.row} << height_log;
    bottom_row         = top_row + (6'd1 << height_log);
    in_image           = top_row < {1'b0, job.ylimit};
    up_band            = job.up_pair && up_height_log != 2'd0;
    previous_band      = bilinear && height_log != 2'd0 && job.row != 4'd0 && in_image && !job.band_only;
    own_band           = height_log != 2'd0 && in_image && (job.band_only == job.own_split)
                         && (!bilinear || (bottom_row >= {1'b0, job.ylimit} && !job.has_lower));
    single_block       = height_log == 2'd0 && in_image && !job.band_only
                         && (job.row[0] || {2'd0, job.row} + 6'd1 >= {1'b0, job.ylimit});
    previous_first_row = (height_log == 2'd2) ? {job.row[1:0] - 2'd1, 1'b0} : job.row[2:0] - 3'd1;
    own_first_row      = (height_log == 2'd2) ? {job.row[1:0], 1'b0} : job.row[2:0];
    count              = 4'd0;
    if (job.xlimit != 3'd0) begin
      count = count + 4'(up_band) + 4'(up_band && up_height_log == 2'd2);
      if (previous_band && {1'b0, previous_first_row, 1'b0} < job.ylimit) begin
        count = count + 4'd1;
      end
      if (previous_band && height_log == 2'd2 && {1'b0, previous_first_row + 3'd1, 1'b0} < job.ylimit) begin
        count = count + 4'd1;
      end
      if (own_band && {1'b0, own_first_row, 1'b0} < job.ylimit) begin
        count = count + 4'd1;
      end
      if (own_band && height_log == 2'd2 && {1'b0, own_first_row + 3'd1, 1'b0} < job.ylimit) begin
        count = count + 4'd1;
      end
      if (single_block && {1'b0, job.row[3:1], 1'b0} < job.ylimit) begin
        count = count + 4'd1;
      end
    end
    return (count == 4'd0) ? 4'd1 : count;
  endfunction

endpackage
