// ============================================================================
// vrs_block_checker.sv    port monitor and block checker against the model
// ============================================================================

`timescale 1ns / 1ps

module vrs_block_checker
  import vrs_bench_pkg::*;
  import vrs_model_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                launch_valid,
  input  logic                launch_ready,
  input  logic [63:0]         launch_desc,
  input  logic                ret_valid,
  input  logic                ret_ready,
  input  logic [31:0]         ret_tag,
  input  logic                rimg_arvalid,
  input  logic                rimg_rready,
  input  logic [3:0]          wb_valid,
  input  logic [3:0]          wb_ready,
  input  logic [3:0][31:0]    wb_addr,
  input  logic [3:0][255:0]   wb_data,
  input  logic [3:0][31:0]    wb_strb
);

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  longint      cycle;
  bit          enabled;
  bit          reset_checks;
  bit          armed;
  bit          latency_check;
  longint      last_progress;

  key_queue_t  order;
  int          launch_index;
  bit          tile_launched[];
  int          tile_returned[];
  longint      tile_done_cycle[];
  longint      beat_cycle[];
  int          slot_tile[32];
  int          slot_next[32];
  int          receiving;

  bit          block_written[];
  int          blocks_written;
  int          blocks_expected;

  // Beats in acceptance order, and the blocks that each beat released on
  // each port (key 4 (32 tile + beat) + port)
  key_queue_t  accepted_keys;
  int          accepted_position[int];
  int          released_blocks[int];

  // Back-pressure: blocks that wait for no beat and are not yet written,
  // those of them owed at the last cycle with a wbN_ready low, and the edge
  // at which the last of those was written
  int          block_deps_left[];
  longint      block_owed_cycle[];
  key_queue_t  beat_blocks[int];
  int          owed_count;
  int          stall_owed;
  longint      last_stall;
  longint      clear_from;
  int          judged_blocks;
  int          judged_latency_max;

  // Write ports from the frame's first block on
  int          trace_cycles;
  bit [3:0]    port_trace[$];

  // Return port from the frame's first beat on: B beat, W ready low, - idle
  byte         return_trace[$];

  // Blocks of a last-row 4x4 beat taken right behind its tile's first beat
  int          behind_first_latency;
  int          behind_first_blocks;
  string       behind_first_worst;

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  int          beats_accepted;
  int          ready_waits;
  longint      first_beat_cycle;
  longint      last_beat_cycle;
  int          port_pixels[4];
  int          port_blocks[4];
  longint      port_first_cycle[4];
  longint      port_last_cycle[4];
  int          strays_seen;
  int          max_receiving;
  int          slots_named;
  int          latency_max;
  int          run_latency_max;
  int          latency_blocks;

  // S1 cycles of the beats ahead of the ready check, as a lower bound: each
  // beat takes its counted S1 cycles from the second edge after its
  // acceptance, with no wait in S1, and a slot's two-row class ends at the
  // edge after its last beat's acceptance
  longint      s1_free;
  longint      s1_start[$];
  longint      s1_end[$];
  int          s1_rows[$];
  bit          slot_two_rows[32];
  longint      slot_class_end[32];
  int          rows_history[2];
  bit          class_history[2];
  bit          ready_history;
  int          history_edges;
  int          rows_checked;

  // Resets
  int          reset_edges;
  int          release_edges;
  bit          release_ready_seen;

  initial begin
    cycle           = 0;
    enabled         = 1'b0;
    reset_checks    = 1'b1;
    armed           = 1'b0;
    latency_check   = 1'b0;
    run_latency_max = -1;
    trace_cycles    = 0;
    reset_edges     = 0;
    release_edges   = 0;
    for (int slot = 0; slot < 32; slot++)
      slot_tile[slot] = -1;
    rows_checked = 0;
    s1_clear();
    clear_statistics();
  end

  function automatic void clear_statistics();
    beats_accepted   = 0;
    ready_waits      = 0;
    first_beat_cycle = -1;
    last_beat_cycle  = -1;
    strays_seen      = 0;
    max_receiving    = 0;
    slots_named      = 0;
    latency_max      = -1;
    latency_blocks   = 0;
    accepted_keys.delete();
    accepted_position.delete();
    released_blocks.delete();
    port_trace.delete();
    return_trace.delete();
    behind_first_latency = -1;
    behind_first_blocks  = 0;
    behind_first_worst   = "";
    for (int port = 0; port < 4; port++) begin
      port_pixels[port]      = 0;
      port_blocks[port]      = 0;
      port_first_cycle[port] = -1;
      port_last_cycle[port]  = -1;
    end
  endfunction

  // Called by the test before START, with the model set up for the frame
  function automatic void frame_begin(bit check_latency);
    order           = launch_order();
    launch_index    = 0;
    tile_launched   = new[tile_count()];
    tile_returned   = new[tile_count()];
    tile_done_cycle = new[tile_count()];
    beat_cycle      = new[tile_count() * MAX_BEATS];
    foreach (tile_done_cycle[tile])
      tile_done_cycle[tile] = -1;
    foreach (beat_cycle[key])
      beat_cycle[key] = -1;
    for (int slot = 0; slot < 32; slot++)
      slot_tile[slot] = -1;
    receiving       = 0;
    block_written   = new[block_count()];
    blocks_written  = 0;
    blocks_expected = block_count();
    latency_check   = check_latency;
    last_progress   = cycle;
    track_dependencies();
    clear_statistics();
    armed           = 1'b1;
  endfunction

  function automatic void track_dependencies();
    key_queue_t keys;
    block_deps_left  = new[block_count()];
    block_owed_cycle = new[block_count()];
    beat_blocks.delete();
    for (int block = 0; block < block_count(); block++) begin
      keys                    = block_dependencies(block % blocks_x, block / blocks_x);
      block_deps_left[block]  = keys.size();
      block_owed_cycle[block] = -1;
      foreach (keys[index])
        beat_blocks[keys[index]].push_back(block);
    end
    owed_count         = 0;
    stall_owed         = 0;
    last_stall         = -1;
    clear_from         = cycle;
    pressure_clear     = 1'b1;
    judged_blocks      = 0;
    judged_latency_max = -1;
  endfunction

  // A block is held to the limit when its last beat is accepted at or after
  // the end of back-pressure and every port stays ready until it is written
  function automatic bit judged(longint last_beat);
    return pressure_clear && clear_from <= last_beat && last_stall < last_beat;
  endfunction

  function automatic void frame_abandon();
    armed = 1'b0;
    for (int slot = 0; slot < 32; slot++)
      slot_tile[slot] = -1;
    receiving = 0;
  endfunction

  function automatic bit frame_complete();
    return blocks_written == blocks_expected;
  endfunction

  function automatic bit all_tiles_returned();
    foreach (tile_returned[tile])
      if (tile_returned[tile] != tile_beats(tile))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void frame_end();
    if (armed && run_latency_max < latency_max)
      run_latency_max = latency_max;
    armed = 1'b0;
  endfunction

  function automatic string tile_name(int tile);
    return $sformatf("(%0d, %0d)", tile_column(tile), tile_row(tile));
  endfunction

  // Summary for a stalled frame
  function automatic void report_state();
    int missing;
    missing = 0;
    note($sformatf("frame %0dx%0d %s: %0d of %0d blocks written, %0d of %0d tiles launched, %0d receiving",
                   frame_width, frame_height, mode_name(frame_bilinear),
                   blocks_written, blocks_expected, launch_index, order.size(), receiving));
    if (launch_index < order.size())
      note($sformatf("next tile to launch %s", tile_name(order[launch_index])));
    for (int slot = 0; slot < 32; slot++)
      if (slot_tile[slot] >= 0)
        note($sformatf("slot %0d tile %s beat %0d of %0d", slot, tile_name(slot_tile[slot]),
                       slot_next[slot], tile_beats(slot_tile[slot])));
    foreach (block_written[block])
      if (!block_written[block] && missing < 8) begin
        missing++;
        note($sformatf("block (%0d, %0d) at 0x%08x not written", block % blocks_x, block / blocks_x,
                       block_address(block % blocks_x, block / blocks_x)));
      end
  endfunction

  // --------------------------------------------------------------------------
  // S1 cycles ahead of the ready check
  // --------------------------------------------------------------------------

  function automatic void s1_clear();
    s1_free = 0;
    s1_start.delete();
    s1_end.delete();
    s1_rows.delete();
    for (int slot = 0; slot < 32; slot++) begin
      slot_two_rows[slot]  = 1'b0;
      slot_class_end[slot] = -1;
    end
    history_edges = 0;
  endfunction

  // A W = 4 beat takes two S1 cycles, but for a nearest row pair
  function automatic bit two_row_tile(int tile);
    bit [3:0] code;
    code = tile_rate[tile];
    return rate_width(code) == 4 && (frame_bilinear || rate_height(code) != 1);
  endfunction

  function automatic void s1_launch(int slot, int tile);
    slot_two_rows[slot]  = two_row_tile(tile);
    slot_class_end[slot] = longint'(1) << 62;
  endfunction

  function automatic void s1_beat(int slot, int tile, bit last);
    longint start;
    int     rows;
    rows  = two_row_tile(tile) ? 2 : 1;
    start = cycle + 1 > s1_free ? cycle + 1 : s1_free;
    s1_start.push_back(start);
    s1_end.push_back(start + rows - 1);
    s1_rows.push_back(rows);
    s1_free = start + rows;
    if (last)
      slot_class_end[slot] = cycle;
  endfunction

  // S1 cycles still owed in this cycle by the beats accepted up to its edge
  function automatic int s1_rows_ahead();
    int rows;
    while (s1_end.size() > 0 && s1_end[0] < cycle) begin
      void'(s1_start.pop_front());
      void'(s1_end.pop_front());
      void'(s1_rows.pop_front());
    end
    rows = 0;
    foreach (s1_end[index])
      rows += cycle < s1_start[index] ? s1_rows[index] : int'(s1_end[index] - cycle + 1);
    return rows;
  endfunction

  function automatic bit s1_two_row_class();
    for (int slot = 0; slot < 32; slot++)
      if (slot_two_rows[slot] && slot_class_end[slot] >= cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  // ret_ready sampled at this edge was decided two edges ago from the beats
  // then ahead, with the beat counted as taken while ret_ready was high
  function automatic void s1_check();
    int rows;
    int needed;
    rows = s1_rows_ahead();
    if (history_edges >= 2 && ret_ready === 1'b1) begin
      needed = rows_history[1] + (ready_history ? (class_history[1] ? 2 : 1) : 0);
      rows_checked++;
      if (needed > 4)
        fail($sformatf("ret_ready high with at least %0d S1 cycles counted ahead two edges before (%0d of beats%s), limit 4",
                       needed, rows_history[1], ready_history ? " and the beat counted as taken" : ""));
    end
    rows_history[1]  = rows_history[0];
    class_history[1] = class_history[0];
    rows_history[0]  = rows;
    class_history[0] = s1_two_row_class();
    ready_history    = ret_ready === 1'b1;
    history_edges++;
  endfunction

  // --------------------------------------------------------------------------
  // Launch rule and descriptor
  // --------------------------------------------------------------------------

  function automatic void check_launch(bit [63:0] descriptor);
    int         slot;
    int         x;
    int         y;
    int         tile;
    bit [63:0]  expected;
    key_queue_t neighbours;
    slot = int'(descriptor[4:0]);
    x    = int'(descriptor[12:5]);
    y    = int'(descriptor[20:13]);
    if (!armed) begin
      fail($sformatf("launch of tile (%0d, %0d) outside a frame", x, y));
      return;
    end
    if (x >= tiles_x || y >= tiles_y) begin
      fail($sformatf("launch of tile (%0d, %0d) outside the %0dx%0d tile frame", x, y, tiles_x, tiles_y));
      return;
    end
    tile = tile_index(x, y);
    if (launch_index >= order.size())
      fail($sformatf("launch of tile %s after every tile of the frame", tile_name(tile)));
    else if (order[launch_index] != tile)
      fail($sformatf("launch of tile %s, diagonal order expects %s", tile_name(tile),
                     tile_name(order[launch_index])));
    launch_index++;
    if (tile_launched[tile])
      fail($sformatf("tile %s launched twice", tile_name(tile)));
    tile_launched[tile] = 1'b1;

    expected       = tile_descriptor(tile);
    expected[4:0]  = descriptor[4:0];
    if (descriptor !== expected)
      fail($sformatf("descriptor of tile %s is 0x%016x, expected 0x%016x (rate %0d, last_beat %0d, bilinear %0d)",
                     tile_name(tile), descriptor, expected, expected[24:21], expected[29:25], expected[30]));

    if (slot_tile[slot] >= 0)
      fail($sformatf("tile %s launched on slot %0d, which still waits for beats of tile %s",
                     tile_name(tile), slot, tile_name(slot_tile[slot])));
    neighbours = launch_predecessors(tile);
    foreach (neighbours[index])
      if (tile_returned[neighbours[index]] != tile_beats(neighbours[index]))
        fail($sformatf("tile %s launched before tile %s returned every beat (%0d of %0d)",
                       tile_name(tile), tile_name(neighbours[index]),
                       tile_returned[neighbours[index]], tile_beats(neighbours[index])));
    if (slot >= slots_named)
      slots_named = slot + 1;
    if (slot_tile[slot] < 0)
      receiving++;
    slot_tile[slot] = tile;
    slot_next[slot] = 0;
    s1_launch(slot, tile);
    if (receiving > 32)
      fail($sformatf("%0d tiles in flight", receiving));
    if (receiving > max_receiving)
      max_receiving = receiving;
  endfunction

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  function automatic void check_beat(bit [31:0] tag);
    int slot;
    int beat;
    int tile;
    slot = int'(tag[4:0]);
    beat = int'(tag[9:5]);
    tile = slot_tile[slot];
    if (!armed || tile < 0 || beat != slot_next[slot]) begin
      strays_seen++;
      return;
    end
    beat_cycle[tile * MAX_BEATS + beat] = cycle;
    if (beat_blocks.exists(tile * MAX_BEATS + beat))
      foreach (beat_blocks[tile * MAX_BEATS + beat][index]) begin
        block_deps_left[beat_blocks[tile * MAX_BEATS + beat][index]]--;
        if (block_deps_left[beat_blocks[tile * MAX_BEATS + beat][index]] == 0) begin
          block_owed_cycle[beat_blocks[tile * MAX_BEATS + beat][index]] = cycle;
          owed_count++;
        end
      end
    accepted_position[tile * MAX_BEATS + beat] = accepted_keys.size();
    accepted_keys.push_back(tile * MAX_BEATS + beat);
    tile_returned[tile]++;
    slot_next[slot]++;
    s1_beat(slot, tile, slot_next[slot] == tile_beats(tile));
    beats_accepted++;
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    if (slot_next[slot] == tile_beats(tile)) begin
      tile_done_cycle[tile] = cycle;
      slot_tile[slot]       = -1;
      receiving--;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Blocks
  // --------------------------------------------------------------------------

  function automatic void check_block(int port, bit [31:0] address, bit [255:0] data, bit [31:0] strobe);
    int         block_x;
    int         block_y;
    int         block;
    bit [31:0]  expected_strobe;
    bit [31:0]  expected_pixel;
    bit [31:0]  actual_pixel;
    int         wrong;
    int         x;
    int         y;
    key_queue_t keys;
    longint     last_cycle;
    int         last_key;
    int         latency;
    if (!armed) begin
      fail($sformatf("wb%0d block at 0x%08x outside a frame", port, address));
      return;
    end
    block_of_address(address, block_x, block_y);
    if (block_x < 0) begin
      fail($sformatf("wb%0d block at 0x%08x is no block of the %0dx%0d frame (base 0x%08x, pitch 0x%0x)",
                     port, address, frame_width, frame_height, frame_dst_base, frame_dst_pitch));
      return;
    end
    block = block_y * blocks_x + block_x;
    last_progress = cycle;
    if (!block_written[block] && block_owed_cycle[block] >= 0) begin
      owed_count--;
      if (block_owed_cycle[block] <= last_stall)
        stall_owed--;
    end
    if (block_port(block_x) != port)
      fail($sformatf("block (%0d, %0d) at 0x%08x on wb%0d, expected wb%0d",
                     block_x, block_y, address, port, block_port(block_x)));
    if (block_written[block])
      fail($sformatf("block (%0d, %0d) at 0x%08x written twice", block_x, block_y, address));
    else
      blocks_written++;
    block_written[block] = 1'b1;

    expected_strobe = block_strobe(block_x, block_y);
    if (strobe !== expected_strobe)
      fail($sformatf("block (%0d, %0d) at 0x%08x strobes 0x%08x, expected 0x%08x",
                     block_x, block_y, address, strobe, expected_strobe));

    wrong = 0;
    for (int index = 0; index < 8; index++) begin
      if (expected_strobe[4 * index] == 1'b0)
        continue;
      x              = 4 * block_x + index % 4;
      y              = 2 * block_y + index / 4;
      expected_pixel = pixel(x, y);
      actual_pixel   = data[32 * index +: 32];
      if (actual_pixel !== expected_pixel) begin
        if (wrong == 0)
          fail($sformatf("block (%0d, %0d) at 0x%08x on wb%0d: pixel (%0d, %0d) is 0x%08x, expected 0x%08x (tile %s rate %0d, %s)",
                         block_x, block_y, address, port, x, y, actual_pixel, expected_pixel,
                         tile_name(tile_index(x / TILE_SIZE, y / TILE_SIZE)),
                         tile_rate[tile_index(x / TILE_SIZE, y / TILE_SIZE)],
                         mode_name(frame_bilinear)));
        wrong++;
      end
    end
    if (wrong > 1)
      note($sformatf("block (%0d, %0d): %0d pixels wrong, data 0x%064x, expected 0x%064x",
                     block_x, block_y, wrong, data & expand_strobe(expected_strobe),
                     block_data(block_x, block_y)));

    keys       = block_dependencies(block_x, block_y);
    last_cycle = -1;
    last_key   = -1;
    foreach (keys[index]) begin
      if (beat_cycle[keys[index]] < 0) begin
        fail($sformatf("block (%0d, %0d) at 0x%08x written before beat %0d of tile %s was accepted (%s; rates %0d here, %0d there)",
                       block_x, block_y, address, keys[index] % MAX_BEATS,
                       tile_name(keys[index] / MAX_BEATS), dependency_reason(block_x, block_y, keys[index]),
                       tile_rate[tile_index(block_x / 4, block_y / 8)], tile_rate[keys[index] / MAX_BEATS]));
        return;
      end
      if (beat_cycle[keys[index]] > last_cycle) begin
        last_cycle = beat_cycle[keys[index]];
        last_key   = keys[index];
      end
    end
    latency = int'(cycle - last_cycle);
    latency_blocks++;
    if (latency > latency_max)
      latency_max = latency;
    if (released_blocks.exists(4 * last_key + port))
      released_blocks[4 * last_key + port]++;
    else
      released_blocks[4 * last_key + port] = 1;
    if (judged(last_cycle)) begin
      judged_blocks++;
      if (latency > judged_latency_max)
        judged_latency_max = latency;
    end
    if (judged(last_cycle) && behind_first_beat(last_key)) begin
      behind_first_blocks++;
      if (latency > behind_first_latency) begin
        behind_first_latency = latency;
        behind_first_worst   = $sformatf("block (%0d, %0d) on wb%0d, beat 1 of tile %s accepted %0d cycles after beat 0",
                                         block_x, block_y, port, tile_name(last_key / MAX_BEATS),
                                         beat_cycle[last_key] - beat_cycle[last_key - 1]);
      end
    end
    if ((latency_check || judged(last_cycle)) && latency > LATENCY_LIMIT)
      fail($sformatf("block (%0d, %0d) at 0x%08x on wb%0d written %0d cycles after its last beat (%0d of tile %s), limit %0d",
                     block_x, block_y, address, port, latency, last_key % MAX_BEATS,
                     tile_name(last_key / MAX_BEATS), LATENCY_LIMIT));

    port_pixels[port] += block_pixel_count(block_x, block_y);
    port_blocks[port]++;
    if (port_first_cycle[port] < 0)
      port_first_cycle[port] = cycle;
    port_last_cycle[port] = cycle;
  endfunction

  // Beat 1 of a 4x4 tile in the last tile row, with the beat accepted just
  // before it being the same tile's beat 0
  function automatic bit behind_first_beat(int key);
    int tile;
    int position;
    tile     = key / MAX_BEATS;
    position = accepted_position[key];
    return frame_bilinear && tile_row(tile) == tiles_y - 1 && tile_rate[tile] == 4'hA &&
           key % MAX_BEATS == 1 && position > 0 && accepted_keys[position - 1] == key - 1;
  endfunction

  function automatic int blocks_released(int key, int port);
    return released_blocks.exists(4 * key + port) ? released_blocks[4 * key + port] : 0;
  endfunction

  // Key of the beat accepted just before a beat, or -1
  function automatic int beat_before(int key);
    if (!accepted_position.exists(key) || accepted_position[key] == 0)
      return -1;
    return accepted_keys[accepted_position[key] - 1];
  endfunction

  function automatic bit [255:0] expand_strobe(bit [31:0] strobe);
    bit [255:0] mask;
    for (int index = 0; index < 32; index++)
      mask[8 * index +: 8] = {8{strobe[index]}};
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Ports in reset
  // --------------------------------------------------------------------------

  // Every valid and ready output of the clk ports is low from the fall of
  // rst_n until the registers leave the synchronized reset at edge 3 of the
  // rise
  function automatic void expect_ports_closed(string when);
    if (launch_valid !== 1'b0 || rimg_arvalid !== 1'b0 || wb_valid !== 4'b0000)
      fail($sformatf("a valid output is high %s (launch %b, rimg_ar %b, wb %b)",
                     when, launch_valid, rimg_arvalid, wb_valid));
    if (ret_ready !== 1'b0 || rimg_rready !== 1'b0)
      fail($sformatf("a ready output is high %s (ret %b, rimg_r %b)", when, ret_ready, rimg_rready));
  endfunction

  // Edges are counted from just after the fall, because an edge at the
  // fall's own instant may still sample the ports open
  int closed_edges;

  always @(negedge rst_n) begin
    #(0.001);
    closed_edges = 0;
    if (enabled && reset_checks && rst_n === 1'b0)
      expect_ports_closed("1 ps after rst_n fell");
    while (rst_n === 1'b0) begin
      @(posedge clk or posedge rst_n);
      closed_edges++;
      if (enabled && reset_checks && rst_n === 1'b0)
        expect_ports_closed($sformatf("at clk edge %0d after rst_n fell", closed_edges));
    end
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    if (!enabled || !reset_checks) begin
      reset_edges        = 0;
      release_ready_seen = 1'b1;
    end
    if (enabled && reset_checks && rst_n !== 1'b1) begin
      s1_clear();
      reset_edges++;
      release_edges      = 0;
      release_ready_seen = 1'b0;
    end else if (enabled) begin
      reset_edges = 0;
      if (!release_ready_seen) begin
        release_edges++;
        if (release_edges <= 3)
          expect_ports_closed($sformatf("at clk edge %0d after rst_n rose", release_edges));
        if (ret_ready === 1'b1)
          release_ready_seen = 1'b1;
        else if (release_edges == 6)
          fail("ret_ready still low 5 clk edges after rst_n rose");
      end
      // A beat taken at the edge of its slot's launch transfer was offered
      // before the launch, so it is judged first
      if (ret_valid === 1'b1 && ret_ready === 1'b1) begin
        check_beat(ret_tag);
        last_progress = cycle;
      end
      if (launch_valid === 1'b1 && launch_ready === 1'b1) begin
        check_launch(launch_desc);
        last_progress = cycle;
      end
      if (armed && ret_valid === 1'b1 && ret_ready !== 1'b1)
        ready_waits++;
      if (armed && first_beat_cycle >= 0)
        return_trace.push_back(ret_valid !== 1'b1 ? "-" : ret_ready === 1'b1 ? "B" : "W");
      s1_check();
      for (int port = 0; port < 4; port++)
        if (wb_valid[port] === 1'b1 && wb_ready[port] === 1'b1)
          check_block(port, wb_addr[port], wb_data[port], wb_strb[port]);

      // Back-pressure ends once the blocks owed at the last stall are written
      if (armed && wb_ready !== 4'b1111) begin
        last_stall     = cycle;
        stall_owed     = owed_count;
        pressure_clear = 1'b0;
      end else if (armed && !pressure_clear && stall_owed == 0) begin
        pressure_clear = 1'b1;
        clear_from     = cycle;
      end
      if (armed && port_trace.size() < trace_cycles && (port_trace.size() > 0 || (wb_valid & wb_ready) !== 4'b0000))
        port_trace.push_back(wb_valid & wb_ready);
    end
  end

endmodule
