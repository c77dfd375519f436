// ============================================================================
// vrs_model_pkg.sv    reference model of the VRS fill and write-back
// ============================================================================

`timescale 1ns / 1ps

package vrs_model_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int TILE_SIZE        = 16;
  localparam int SLOT_COUNT       = 32;
  localparam int MAX_BEATS        = 32;
  localparam int MAX_SAMPLES      = 256;
  localparam int SAMPLES_PER_BEAT = 8;
  localparam int PORT_COUNT       = 4;
  localparam int LANES            = 8;
  localparam int STRIP_ROWS       = 16;
  localparam int LATENCY_LIMIT    = 18;
  localparam int RATES_PER_BEAT   = 32;

  localparam bit [31:0] ID_VALUE  = 32'h5652_5301;

  typedef int key_queue_t[$];

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  // Copy of the configuration taken at START, as the core keeps it
  int        frame_width;
  int        frame_height;
  bit        frame_bilinear;
  bit [31:0] frame_rate_base;
  bit [31:0] frame_rate_pitch;
  bit [31:0] frame_dst_base;
  bit [31:0] frame_dst_pitch;

  int        tiles_x;
  int        tiles_y;
  int        blocks_x;
  int        blocks_y;
  bit [3:0]  tile_code[];
  bit [3:0]  tile_rate[];
  bit        rate_beat_error[];
  bit [31:0] tile_sample[];

  // --------------------------------------------------------------------------
  // Rate codes
  // --------------------------------------------------------------------------

  function automatic int rate_width(bit [3:0] code);
    return 1 << code[1:0];
  endfunction

  function automatic int rate_height(bit [3:0] code);
    return 1 << code[3:2];
  endfunction

  function automatic bit code_illegal(bit [3:0] code);
    return (code[1:0] == 2'd3) || (code[3:2] == 2'd3);
  endfunction

  function automatic bit [3:0] code_substitute(bit [3:0] code);
    bit [3:0] result;
    result = code;
    if (code[1:0] == 2'd3)
      result[1:0] = 2'd0;
    if (code[3:2] == 2'd3)
      result[3:2] = 2'd0;
    return result;
  endfunction

  function automatic int samples_of(bit [3:0] code);
    return MAX_SAMPLES / (rate_width(code) * rate_height(code));
  endfunction

  function automatic int beats_of(bit [3:0] code);
    return samples_of(code) / SAMPLES_PER_BEAT;
  endfunction

  // --------------------------------------------------------------------------
  // Frame set-up
  // --------------------------------------------------------------------------

  function automatic void frame_setup(int width, int height, bit bilinear);
    frame_width    = width;
    frame_height   = height;
    frame_bilinear = bilinear;
    tiles_x        = (width + TILE_SIZE - 1) / TILE_SIZE;
    tiles_y        = (height + TILE_SIZE - 1) / TILE_SIZE;
    blocks_x       = (width + 3) / 4;
    blocks_y       = (height + 1) / 2;
    if (width == 0 || height == 0) begin
      tiles_x  = 0;
      tiles_y  = 0;
      blocks_x = 0;
      blocks_y = 0;
    end
    tile_code       = new[tiles_x * tiles_y];
    tile_rate       = new[tiles_x * tiles_y];
    rate_beat_error = new[tiles_y * 8];
    tile_sample     = new[tiles_x * tiles_y * MAX_SAMPLES];
  endfunction

  function automatic void frame_addresses(bit [31:0] rate_base, bit [31:0] rate_pitch,
                                          bit [31:0] dst_base, bit [31:0] dst_pitch);
    frame_rate_base  = rate_base;
    frame_rate_pitch = rate_pitch;
    frame_dst_base   = dst_base;
    frame_dst_pitch  = dst_pitch;
  endfunction

  function automatic string mode_name(bit bilinear);
    string name;
    name = bilinear ? "bilinear" : "nearest";
    return name;
  endfunction

  function automatic int tile_count();
    return tiles_x * tiles_y;
  endfunction

  function automatic int block_count();
    return blocks_x * blocks_y;
  endfunction

  function automatic int tile_index(int tile_x, int tile_y);
    return tile_y * tiles_x + tile_x;
  endfunction

  function automatic int tile_column(int tile);
    return tile % tiles_x;
  endfunction

  function automatic int tile_row(int tile);
    return tile / tiles_x;
  endfunction

  // --------------------------------------------------------------------------
  // Rate image
  // --------------------------------------------------------------------------

  // Raw code as stored in the rate image
  function automatic void set_code(int tile, bit [3:0] code);
    tile_code[tile] = code;
  endfunction

  // Rate-image beat k of a tile row carries tiles 32k to 32k+31
  function automatic void set_rate_error(int row, int beat);
    rate_beat_error[row * 8 + beat] = 1'b1;
  endfunction

  function automatic bit tile_rate_error(int tile);
    return rate_beat_error[tile_row(tile) * 8 + tile_column(tile) / RATES_PER_BEAT];
  endfunction

  // Codes after substitution, as the descriptors carry them
  function automatic void finish_rates();
    for (int tile = 0; tile < tile_count(); tile++)
      if (tile_rate_error(tile))
        tile_rate[tile] = 4'd0;
      else
        tile_rate[tile] = code_substitute(tile_code[tile]);
  endfunction

  function automatic int rate_beats_per_row();
    return (tiles_x + RATES_PER_BEAT - 1) / RATES_PER_BEAT;
  endfunction

  function automatic bit [31:0] rate_row_address(int row);
    return frame_rate_base + 32'(row) * frame_rate_pitch;
  endfunction

  function automatic bit expect_rate_error();
    for (int index = 0; index < tiles_y * 8; index++)
      if (rate_beat_error[index] && index % 8 < rate_beats_per_row())
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit expect_code_error();
    for (int tile = 0; tile < tile_count(); tile++)
      if (!tile_rate_error(tile) && code_illegal(tile_code[tile]))
        return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Samples and beats
  // --------------------------------------------------------------------------

  function automatic void set_sample(int tile, int index, bit [31:0] value);
    tile_sample[tile * MAX_SAMPLES + index] = value;
  endfunction

  function automatic bit [31:0] get_sample(int tile, int index);
    return tile_sample[tile * MAX_SAMPLES + index];
  endfunction

  function automatic int tile_beats(int tile);
    return beats_of(tile_rate[tile]);
  endfunction

  // Samples of one beat, sample n at bits 32n+31:32n
  function automatic bit [255:0] beat_data(int tile, int beat);
    bit [255:0] data;
    for (int n = 0; n < SAMPLES_PER_BEAT; n++)
      data[32*n +: 32] = tile_sample[tile * MAX_SAMPLES + beat * SAMPLES_PER_BEAT + n];
    return data;
  endfunction

  // Expected launch descriptor of a tile, slot left zero
  function automatic bit [63:0] tile_descriptor(int tile);
    bit [63:0] descriptor;
    descriptor        = '0;
    descriptor[12:5]  = 8'(tile_column(tile));
    descriptor[20:13] = 8'(tile_row(tile));
    descriptor[24:21] = tile_rate[tile];
    descriptor[29:25] = 5'(tile_beats(tile) - 1);
    descriptor[30]    = frame_bilinear;
    return descriptor;
  endfunction

  // --------------------------------------------------------------------------
  // Sample lookup
  // --------------------------------------------------------------------------

  // Key tile * 256 + sample index of the coarse pixel covering (x, y),
  // after clamping to the last column and row of the image
  function automatic int sample_key(int x, int y);
    int       clamped_x;
    int       clamped_y;
    int       tile;
    bit [3:0] code;
    int       coarse_x;
    int       coarse_y;
    clamped_x = (x < frame_width) ? x : frame_width - 1;
    clamped_y = (y < frame_height) ? y : frame_height - 1;
    tile      = tile_index(clamped_x / TILE_SIZE, clamped_y / TILE_SIZE);
    code      = tile_rate[tile];
    coarse_x  = (clamped_x % TILE_SIZE) / rate_width(code);
    coarse_y  = (clamped_y % TILE_SIZE) / rate_height(code);
    return tile * MAX_SAMPLES + coarse_y * (TILE_SIZE / rate_width(code)) + coarse_x;
  endfunction

  // Key tile * 32 + beat index of the beat that carries a sample
  function automatic int beat_key_of_sample(int key);
    return (key / MAX_SAMPLES) * MAX_BEATS + (key % MAX_SAMPLES) / SAMPLES_PER_BEAT;
  endfunction

  function automatic bit [31:0] sample_at(int x, int y);
    return tile_sample[sample_key(x, y)];
  endfunction

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  // Origin, size and weights of the coarse pixel that holds pixel (x, y)
  function automatic void coarse_of(input int x, input int y,
                                    output int origin_x, output int origin_y,
                                    output int step_x, output int step_y,
                                    output int weight_a, output int weight_b);
    bit [3:0] code;
    code     = tile_rate[tile_index(x / TILE_SIZE, y / TILE_SIZE)];
    step_x   = rate_width(code);
    step_y   = rate_height(code);
    origin_x = x - (x % TILE_SIZE) % step_x;
    origin_y = y - (y % TILE_SIZE) % step_y;
    weight_a = 4 * (x - origin_x) / step_x;
    weight_b = 4 * (y - origin_y) / step_y;
  endfunction

  function automatic bit [31:0] blend(bit [31:0] s00, bit [31:0] s10,
                                      bit [31:0] s01, bit [31:0] s11,
                                      int a, int b);
    bit [31:0] result;
    int        sum;
    for (int channel = 0; channel < 4; channel++) begin
      sum = (4 - a) * (4 - b) * int'(s00[8*channel +: 8])
          + a * (4 - b) * int'(s10[8*channel +: 8])
          + (4 - a) * b * int'(s01[8*channel +: 8])
          + a * b * int'(s11[8*channel +: 8])
          + 8;
      result[8*channel +: 8] = 8'(sum >> 4);
    end
    return result;
  endfunction

  function automatic bit [31:0] pixel(int x, int y);
    int        origin_x;
    int        origin_y;
    int        step_x;
    int        step_y;
    int        a;
    int        b;
    bit [31:0] s00;
    bit [31:0] s10;
    bit [31:0] s01;
    bit [31:0] s11;
    coarse_of(x, y, origin_x, origin_y, step_x, step_y, a, b);
    s00 = sample_at(origin_x, origin_y);
    if (!frame_bilinear)
      return s00;
    s10 = sample_at(origin_x + step_x, origin_y);
    s01 = sample_at(origin_x, origin_y + step_y);
    s11 = sample_at(origin_x + step_x, origin_y + step_y);
    return blend(s00, s10, s01, s11, a, b);
  endfunction

  // --------------------------------------------------------------------------
  // Write-back blocks
  // --------------------------------------------------------------------------

  function automatic bit pixel_inside(int x, int y);
    return (x < frame_width) && (y < frame_height);
  endfunction

  function automatic int block_port(int block_x);
    return block_x % PORT_COUNT;
  endfunction

  function automatic bit [31:0] block_address(int block_x, int block_y);
    return frame_dst_base + 32'(block_y) * frame_dst_pitch + 32'(32 * block_x);
  endfunction

  // Block coordinates of an address, or -1 when no block of the frame has it
  function automatic void block_of_address(input bit [31:0] address,
                                           output int block_x, output int block_y);
    bit [31:0] offset;
    bit [31:0] column_offset;
    block_x = -1;
    block_y = -1;
    if (frame_dst_pitch == 0)
      return;
    offset        = address - frame_dst_base;
    column_offset = offset % frame_dst_pitch;
    if (column_offset % 32 != 0)
      return;
    if (offset / frame_dst_pitch >= 32'(blocks_y) || column_offset / 32 >= 32'(blocks_x))
      return;
    block_x = int'(column_offset / 32);
    block_y = int'(offset / frame_dst_pitch);
  endfunction

  function automatic bit [31:0] block_strobe(int block_x, int block_y);
    bit [31:0] strobe;
    strobe = '0;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 4; column++)
        if (pixel_inside(4 * block_x + column, 2 * block_y + row))
          strobe[4 * (4 * row + column) +: 4] = 4'hf;
    return strobe;
  endfunction

  function automatic int block_pixel_count(int block_x, int block_y);
    int count;
    count = 0;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 4; column++)
        if (pixel_inside(4 * block_x + column, 2 * block_y + row))
          count++;
    return count;
  endfunction

  // Pixels outside the image are left zero
  function automatic bit [255:0] block_data(int block_x, int block_y);
    bit [255:0] data;
    int         x;
    int         y;
    data = '0;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 4; column++) begin
        x = 4 * block_x + column;
        y = 2 * block_y + row;
        if (pixel_inside(x, y))
          data[32 * (4 * row + column) +: 32] = pixel(x, y);
      end
    return data;
  endfunction

  // Beats (tile * 32 + beat index) that carry the samples a block uses:
  // each inside pixel's own sample and the neighbours with a non-zero weight
  function automatic key_queue_t block_dependencies(int block_x, int block_y);
    key_queue_t keys;
    bit         seen[int];
    int         x;
    int         y;
    int         origin_x;
    int         origin_y;
    int         step_x;
    int         step_y;
    int         a;
    int         b;
    int         found[4];
    int         found_count;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 4; column++) begin
        x = 4 * block_x + column;
        y = 2 * block_y + row;
        if (!pixel_inside(x, y))
          continue;
        coarse_of(x, y, origin_x, origin_y, step_x, step_y, a, b);
        found_count = 0;
        found[found_count++] = beat_key_of_sample(sample_key(origin_x, origin_y));
        if (frame_bilinear && a != 0)
          found[found_count++] = beat_key_of_sample(sample_key(origin_x + step_x, origin_y));
        if (frame_bilinear && b != 0)
          found[found_count++] = beat_key_of_sample(sample_key(origin_x, origin_y + step_y));
        if (frame_bilinear && a != 0 && b != 0)
          found[found_count++] = beat_key_of_sample(sample_key(origin_x + step_x, origin_y + step_y));
        for (int n = 0; n < found_count; n++)
          if (!seen.exists(found[n])) begin
            seen[found[n]] = 1'b1;
            keys.push_back(found[n]);
          end
      end
    return keys;
  endfunction

  // First pixel of a block that needs a beat, with the sample that needs it
  function automatic string dependency_reason(int block_x, int block_y, int key);
    int x;
    int y;
    int origin_x;
    int origin_y;
    int step_x;
    int step_y;
    int a;
    int b;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 4; column++) begin
        x = 4 * block_x + column;
        y = 2 * block_y + row;
        if (!pixel_inside(x, y))
          continue;
        coarse_of(x, y, origin_x, origin_y, step_x, step_y, a, b);
        if (beat_key_of_sample(sample_key(origin_x, origin_y)) == key)
          return $sformatf("S00 of pixel (%0d, %0d)", x, y);
        if (!frame_bilinear)
          continue;
        if (a != 0 && beat_key_of_sample(sample_key(origin_x + step_x, origin_y)) == key)
          return $sformatf("S10 of pixel (%0d, %0d), a %0d b %0d", x, y, a, b);
        if (b != 0 && beat_key_of_sample(sample_key(origin_x, origin_y + step_y)) == key)
          return $sformatf("S01 of pixel (%0d, %0d), a %0d b %0d", x, y, a, b);
        if (a != 0 && b != 0 && beat_key_of_sample(sample_key(origin_x + step_x, origin_y + step_y)) == key)
          return $sformatf("S11 of pixel (%0d, %0d), a %0d b %0d", x, y, a, b);
      end
    return "no pixel";
  endfunction

  // --------------------------------------------------------------------------
  // Launch order
  // --------------------------------------------------------------------------

  // Strips of 16 tile rows, diagonals d = (X - 1 - x) + 2(y mod 16) in
  // rising order, rows top to bottom within a diagonal
  function automatic key_queue_t launch_order();
    key_queue_t order;
    int         strip_rows;
    int         x;
    for (int strip_top = 0; strip_top < tiles_y; strip_top += STRIP_ROWS) begin
      strip_rows = tiles_y - strip_top;
      if (strip_rows > STRIP_ROWS)
        strip_rows = STRIP_ROWS;
      for (int diagonal = 0; diagonal < tiles_x + 2 * (strip_rows - 1); diagonal++)
        for (int row = 0; row < strip_rows; row++) begin
          x = tiles_x - 1 - (diagonal - 2 * row);
          if (x >= 0 && x < tiles_x)
            order.push_back(tile_index(x, strip_top + row));
        end
    end
    return order;
  endfunction

  // Tiles whose every beat must have returned before a tile may launch in a
  // bilinear frame: the right and upper neighbours, and every tile of tile
  // row y - 16. A nearest frame shares no sample between tiles and has none.
  // Row y - 16 stands for the rule that none of its tiles is receiving,
  // because the whole strip above launches first and those tiles overwrite
  // the same halo column rows.
  function automatic key_queue_t launch_predecessors(int tile);
    key_queue_t neighbours;
    int         x;
    int         y;
    if (!frame_bilinear)
      return neighbours;
    x = tile_column(tile);
    y = tile_row(tile);
    if (x + 1 < tiles_x)
      neighbours.push_back(tile_index(x + 1, y));
    if (y > 0)
      neighbours.push_back(tile_index(x, y - 1));
    if (y >= STRIP_ROWS)
      for (int column = 0; column < tiles_x; column++)
        if (column != x)
          neighbours.push_back(tile_index(column, y - STRIP_ROWS));
    return neighbours;
  endfunction

  // Most tiles in flight when every beat is held back until the next tile
  // in launch order is blocked, and then only a blocking neighbour returns
  function automatic int hoard_bound();
    key_queue_t order;
    key_queue_t neighbours;
    int         in_flight[$];
    int         blocker;
    int         next;
    int         most;
    order = launch_order();
    next  = 0;
    most  = 0;
    while (next < order.size()) begin
      neighbours = launch_predecessors(order[next]);
      blocker    = -1;
      foreach (neighbours[index])
        foreach (in_flight[position])
          if (blocker < 0 && in_flight[position] == neighbours[index])
            blocker = position;
      if (blocker < 0 && in_flight.size() < SLOT_COUNT) begin
        in_flight.push_back(order[next]);
        next++;
        if (in_flight.size() > most)
          most = in_flight.size();
      end else begin
        in_flight.delete(blocker < 0 ? 0 : blocker);
      end
    end
    return most;
  endfunction

endpackage
