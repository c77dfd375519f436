// ============================================================================
// vrs_edge_monitor.sv    edge latency of slice 3's right samples
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Jobs seen at slice 3's port
// ----------------------------------------------------------------------------

package vrs_edge_pkg;

  typedef struct {
    longint      cycle;
    int          slice;
    bit          bilinear;
    bit [4:0]    slot;
    bit [3:0]    row;
    bit [31:0]   right;
    bit [31:0]   second;
    bit [7:0]    column;
    bit [3:0]    rate;
    bit [2:0]    xlimit;
    bit [4:0]    ylimit;
    bit          up_pair;
    bit          band_only;
    bit          column_skip;
    bit          own_split;
    bit          row_pair;
    bit [3:0]    up_rate;
  } edge_job_t;

  // The monitor counts cycles on the falling edge, so that every process
  // that samples on the rising edge reads the same count
  longint    edge_cycle  = 0;
  int        edge_probes = 0;
  int        slice_probes = 0;
  edge_job_t edge_jobs[$];

  // Measured samples of the frame, for the budget cases
  typedef struct {
    int          latency;
    bit          stalled;
    int          tile_x;
    int          tile_y;
    int          beat;
    string       path;
  } edge_sample_t;

endpackage

// ----------------------------------------------------------------------------
// Monitor on the top's ports
// ----------------------------------------------------------------------------

module vrs_edge_monitor
  import vrs_bench_pkg::*;
  import vrs_edge_pkg::*;
#(
  parameter int LIMIT = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          launch_valid,
  input  logic          launch_ready,
  input  logic [63:0]   launch_desc,
  input  logic          ret_valid,
  input  logic          ret_ready,
  input  logic [31:0]   ret_tag,
  input  logic [255:0]  ret_data,
  input  logic [3:0]    wb_ready
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  bit          enabled;
  bit          required;
  bit          trace;

  // Tiles by key 256y + x, launches by instance, beats by key
  // 32 instance + beat
  int          slot_tiles[32][$];
  int          slot_next[32];
  int          slot_last[32];
  int          instances;
  int          instance_tile[int];
  bit [3:0]    instance_rate[int];
  int          tile_instance[int];
  bit          instance_finished[int];
  longint      beat_cycle[int];
  bit [31:0]   beat_first[int];
  bit [31:0]   beat_fifth[int];
  longint      last_stall;
  bit          clear;
  longint      clear_from;
  longint      job_cycles[$];

  // Results
  int          jobs_seen;
  int          jobs_nearest;
  int          jobs_last_column;
  int          jobs_below_image;
  int          jobs_narrow;
  int          jobs_removed;
  int          jobs_ambiguous;
  int          right_late;
  int          nearest_pairs[4];
  int          nearest_singles[4];
  edge_sample_t frame_samples[$];
  int          measured_last_row;
  int          measured;
  int          measured_stalled;
  int          latency_max;
  int          latency_max_stalled;
  string       worst;

  initial begin
    enabled             = 1'b0;
    required            = 1'b0;
    trace               = $test$plusargs("edge_trace");
    last_stall          = -1;
    clear               = 1'b1;
    clear_from          = 0;
    jobs_seen           = 0;
    jobs_nearest        = 0;
    jobs_last_column    = 0;
    jobs_below_image    = 0;
    jobs_narrow         = 0;
    jobs_removed        = 0;
    jobs_ambiguous      = 0;
    right_late          = 0;
    for (int slice = 0; slice < 4; slice++) begin
      nearest_pairs[slice]   = 0;
      nearest_singles[slice] = 0;
    end
    measured_last_row   = 0;
    measured            = 0;
    measured_stalled    = 0;
    latency_max         = -1;
    latency_max_stalled = -1;
    worst               = "";
    clear_tiles();
  end

  function automatic void clear_tiles();
    for (int slot = 0; slot < 32; slot++) begin
      slot_tiles[slot].delete();
      slot_next[slot] = 0;
      slot_last[slot] = -1;
    end
    instances = 0;
    instance_tile.delete();
    instance_rate.delete();
    tile_instance.delete();
    instance_finished.delete();
    beat_cycle.delete();
    beat_first.delete();
    beat_fifth.delete();
    job_cycles.delete();
  endfunction

  function automatic string tile_name(int tile);
    return $sformatf("(%0d, %0d)", tile % 256, tile / 256);
  endfunction

  // --------------------------------------------------------------------------
  // Launches and beats
  // --------------------------------------------------------------------------

  function automatic void take_launch(bit [63:0] descriptor);
    int slot;
    int tile;
    slot = int'(descriptor[4:0]);
    tile = 256 * int'(descriptor[20:13]) + int'(descriptor[12:5]);
    slot_tiles[slot].push_back(instances);
    if (slot_tiles[slot].size() > 4)
      void'(slot_tiles[slot].pop_front());
    slot_next[slot]          = 0;
    slot_last[slot]          = int'(descriptor[29:25]);
    instance_tile[instances] = tile;
    instance_rate[instances] = descriptor[24:21];
    instance_finished[instances] = 1'b0;
    tile_instance[tile]      = instances;
    instances++;
  endfunction

  // A beat for a slot that waits for no beat, or out of order, is dropped
  // by the design and is dropped here too
  function automatic void take_beat(bit [31:0] tag, bit [255:0] data);
    int slot;
    int beat;
    int key;
    slot = int'(tag[4:0]);
    beat = int'(tag[9:5]);
    if (slot_tiles[slot].size() == 0 || slot_next[slot] > slot_last[slot] || beat != slot_next[slot])
      return;
    key             = 32 * slot_tiles[slot][$] + beat;
    beat_cycle[key] = edge_cycle;
    beat_first[key] = data[31:0];
    beat_fifth[key] = data[159:128];
    slot_next[slot]++;
  endfunction

  // --------------------------------------------------------------------------
  // Slice 3 jobs
  // --------------------------------------------------------------------------

  function automatic int beat_of_row(int width, int row, bit right_half);
    case (width)
      1:       return 2 * row + int'(right_half);
      2:       return row;
      default: return row / 2;
    endcase
  endfunction

  // A slot is free again once the tile's last beat has passed the slot
  // look-up, a few cycles before its last row reaches slice 3, so the oldest
  // tile of the slot that has not sent its last row is taken first. The
  // clamped band's own job follows the last row of a tile in the last tile
  // row, so a job with no open tile falls back to the newest finished one.
  // The newest tile of a slot is no candidate before its first beat is
  // accepted, because every job of a tile comes from one of its beats.
  function automatic int left_instance(edge_job_t job);
    int open_found;
    int done_found;
    int candidates;
    int launch;
    open_found = -1;
    done_found = -1;
    candidates = 0;
    foreach (slot_tiles[job.slot][index]) begin
      launch = slot_tiles[job.slot][index];
      if (launch == slot_tiles[job.slot][$] && slot_next[job.slot] == 0)
        continue;
      if (instance_tile[launch] % 256 == int'(job.column) && instance_rate[launch] == job.rate) begin
        if (instance_finished[launch]) begin
          done_found = launch;
        end else begin
          if (open_found < 0)
            open_found = launch;
          candidates++;
        end
      end
    end
    if (candidates > 1)
      jobs_ambiguous++;
    return open_found >= 0 ? open_found : done_found;
  endfunction

  // A sample is held to the limit when its later beat is accepted at or
  // after the end of back-pressure, which the block checker finds, and
  // every port stays ready until the job is taken
  function automatic bit under_pressure(longint start);
    return last_stall >= start || !clear || clear_from > start;
  endfunction

  // One right sample of a job, against the beats of its two rows
  function automatic void measure(edge_job_t job, int left, int left_row, int right_row,
                                  bit [31:0] value, string kind, bit counted);
    int        width;
    int        right;
    int        right_width;
    int        left_key;
    int        right_key;
    int        between;
    bit [31:0] expected;
    longint    start;
    int        latency;
    string     path;

    width = 1 << job.rate[1:0];
    if (!tile_instance.exists(instance_tile[left] + 1)) begin
      fail($sformatf("edge latency: %s of slot %0d row %0d column %0d carries a right sample, right tile %s was never launched",
                     kind, job.slot, job.row, job.column, tile_name(instance_tile[left] + 1)));
      return;
    end

    // Row q of the left tile takes P0 of right row floor(qH / H')
    right       = tile_instance[instance_tile[left] + 1];
    right_width = 1 << instance_rate[right][1:0];
    left_key    = 32 * left + beat_of_row(width, left_row, 1'b1);
    right_key   = 32 * right + beat_of_row(right_width, right_row, 1'b0);
    path        = $sformatf("%s, row %0d of tile %s (beat %0d), right sample from beat %0d of tile %s",
                            kind, left_row, tile_name(instance_tile[left]), left_key % 32, right_key % 32,
                            tile_name(instance_tile[right]));
    if (!beat_cycle.exists(left_key) || !beat_cycle.exists(right_key)) begin
      fail($sformatf("edge latency: slice 3 took %s before both beats were accepted", path));
      return;
    end
    expected = (right_width == 4 && right_row % 2 == 1) ? beat_fifth[right_key] : beat_first[right_key];
    if (value !== expected) begin
      fail($sformatf("edge latency: slice 3 job for %s carries 0x%08x, the beat holds 0x%08x",
                     path, value, expected));
      return;
    end
    if (!counted)
      return;

    // Count from the later acceptance to the slice's input register. The
    // right tile returns every beat before the left tile launches, so the
    // later beat is the left tile's.
    if (beat_cycle[right_key] > beat_cycle[left_key]) begin
      right_late++;
      fail($sformatf("edge latency: %s, right beat accepted at cycle %0d after the left beat at %0d",
                     path, beat_cycle[right_key], beat_cycle[left_key]));
    end
    start   = beat_cycle[left_key] > beat_cycle[right_key] ? beat_cycle[left_key] : beat_cycle[right_key];
    latency = int'(job.cycle - start);
    between = 0;
    foreach (job_cycles[index])
      if (job_cycles[index] > start && job_cycles[index] < job.cycle)
        between++;
    path = $sformatf("%s, accepted at cycles %0d and %0d, taken at %0d after %0d other slice 3 jobs",
                     path, beat_cycle[left_key], beat_cycle[right_key], job.cycle, between);
    frame_samples.push_back('{latency: latency, stalled: under_pressure(start),
                              tile_x: instance_tile[left] % 256, tile_y: instance_tile[left] / 256,
                              beat: left_key % 32, path: path});
    if (under_pressure(start)) begin
      if (trace)
        note($sformatf("edge latency %0d under back-pressure: %s", latency, path));
      measured_stalled++;
      if (latency > latency_max_stalled)
        latency_max_stalled = latency;
      return;
    end
    if (trace)
      note($sformatf("edge latency %0d: %s", latency, path));
    measured++;
    if (latency > latency_max) begin
      latency_max = latency;
      worst       = path;
    end
    if (latency > LIMIT)
      fail($sformatf("edge latency %0d cycles, limit %0d: %s", latency, LIMIT, path));
  endfunction

  // Jobs of slices 0 to 2 carry no sample of another tile, and only the
  // nearest row pairs are counted
  function automatic void take_other_job(edge_job_t job);
    if (!job.bilinear)
      count_nearest(job);
  endfunction

  // A W = 4, H = 1 beat of a nearest frame leaves S1 as one row pair,
  // unless its even row is the last image row
  function automatic void count_nearest(edge_job_t job);
    int width;
    int height;
    width  = 1 << job.rate[1:0];
    height = 1 << job.rate[3:2];
    if (job.row_pair && (width != 4 || height != 1 || job.row[0] == 1'b0))
      fail($sformatf("edge latency: slice %0d nearest row pair of slot %0d row %0d column %0d at rate %0d, expected the odd row of a W = 4, H = 1 tile",
                     job.slice, job.slot, job.row, job.column, job.rate));
    if (width != 4 || height != 1)
      return;
    if (job.row_pair) begin
      nearest_pairs[job.slice]++;
      return;
    end
    nearest_singles[job.slice]++;
    if (int'(job.ylimit) != 2 * (int'(job.row) / 2) + 1)
      fail($sformatf("edge latency: slice %0d nearest W = 4, H = 1 row %0d of slot %0d column %0d sent alone, image rows %0d",
                     job.slice, job.row, job.slot, job.column, job.ylimit));
  endfunction

  function automatic void take_job(edge_job_t job);
    int width;
    int height;
    int up_width;
    int left;
    int right_height;
    int right_row;

    jobs_seen++;
    width    = 1 << job.rate[1:0];
    height   = 1 << job.rate[3:2];
    up_width = 1 << job.up_rate[1:0];
    left     = left_instance(job);
    if (left >= 0 && (int'(job.row) == 16 / height - 1 || (job.band_only && job.own_split)))
      instance_finished[left] = 1'b1;
    job_cycles.push_back(job.cycle);
    while (job_cycles[0] < job.cycle - 64)
      void'(job_cycles.pop_front());

    // Jobs without a right sample of weight
    if (!job.bilinear) begin
      jobs_nearest++;
      count_nearest(job);
      return;
    end
    if (job.xlimit != 3'd5) begin
      jobs_last_column++;
      return;
    end
    if (int'(job.row) * height >= int'(job.ylimit)) begin
      jobs_below_image++;
      return;
    end

    // Held rows, their replays and row pairs are gone from bilinear frames
    if (job.row_pair || (job.band_only && !job.own_split)) begin
      jobs_removed++;
      fail($sformatf("edge latency: slice 3 job of slot %0d row %0d column %0d rate %0d is a %s, which no bilinear frame sends",
                     job.slot, job.row, job.column, job.rate, job.row_pair ? "row pair" : "band-only job without desc_own_split"));
      return;
    end
    if (width == 1 && !(job.up_pair && up_width >= 2)) begin
      jobs_narrow++;
      return;
    end

    // Left tile from the slot, right tile beside it
    if (left < 0) begin
      fail($sformatf("edge latency: slice 3 job of slot %0d row %0d column %0d rate %0d matches no tile launched on that slot",
                     job.slot, job.row, job.column, job.rate));
      return;
    end
    right_height = tile_instance.exists(instance_tile[left] + 1) ?
                   1 << instance_rate[tile_instance[instance_tile[left] + 1]][3:2] : 1;
    right_row    = int'(job.row) * height / right_height;

    // The clamped band's own job repeats the left row's sample, already
    // counted with the row's job, and brings the last image row's in
    // column 1
    if (job.band_only) begin
      measure(job, left, job.row, right_row, job.right, "clamped band job", 1'b0);
      measure(job, left, job.row, (int'(job.ylimit) - 1) / right_height, job.second,
              "clamped band job, last image row", 1'b1);
      measured_last_row++;
      return;
    end
    if (width == 1) begin
      measure(job, left, job.row, right_row, job.right, "W = 1 row with the upper band", 1'b1);
      return;
    end
    measure(job, left, job.row, right_row, job.right, job.own_split ? "row without its clamped band" : "row", 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  always @(posedge clk)
    if (enabled && edge_probes > 0 && (rst_n === 1'b1 || test_mode === 1'b1)) begin
      if (wb_ready !== 4'b1111)
        last_stall = edge_cycle;
      if (ret_valid === 1'b1 && ret_ready === 1'b1)
        take_beat(ret_tag, ret_data);
      if (launch_valid === 1'b1 && launch_ready === 1'b1)
        take_launch(launch_desc);
    end

  function automatic void take_any_job(edge_job_t job);
    if (job.slice == 3)
      take_job(job);
    else
      take_other_job(job);
  endfunction

  // Jobs of the rising edge just passed, then the count moves on. A job
  // taken as the core reset starts belongs to no tile, so it is dropped.
  always @(negedge clk) begin
    if (!enabled || (rst_n !== 1'b1 && test_mode !== 1'b1)) begin
      edge_jobs.delete();
      clear_tiles();
    end else begin
      if (!pressure_clear) begin
        clear = 1'b0;
      end else if (!clear) begin
        clear      = 1'b1;
        clear_from = edge_cycle;
      end
      while (edge_jobs.size() > 0)
        take_any_job(edge_jobs.pop_front());
    end
    edge_cycle++;
  end

  // --------------------------------------------------------------------------
  // Run end
  // --------------------------------------------------------------------------

  function automatic void report();
    if (edge_probes == 0) begin
      note("edge latency: not measured, slice 3's job port is not probed in this build");
      return;
    end
    if (edge_probes != 1 || slice_probes != 4)
      fail($sformatf("edge latency: %0d probes report as u_slice3 and %0d as slices, expected one and four",
                     edge_probes, slice_probes));
    while (edge_jobs.size() > 0)
      take_any_job(edge_jobs.pop_front());
    note($sformatf("edge latency: %0d slice 3 jobs, %0d without a right sample of weight (%0d nearest, %0d last column, %0d below the image, %0d W = 1 rows), %0d last image row samples, %0d jobs of removed kinds, %0d right beats after the left beat",
                   jobs_seen, jobs_nearest + jobs_last_column + jobs_below_image + jobs_narrow,
                   jobs_nearest, jobs_last_column, jobs_below_image, jobs_narrow, measured_last_row, jobs_removed,
                   right_late));
    note($sformatf("nearest W = 4, H = 1 jobs, row pairs / single rows: slice 0 %0d / %0d, slice 1 %0d / %0d, slice 2 %0d / %0d, slice 3 %0d / %0d",
                   nearest_pairs[0], nearest_singles[0], nearest_pairs[1], nearest_singles[1],
                   nearest_pairs[2], nearest_singles[2], nearest_pairs[3], nearest_singles[3]));
    if (jobs_ambiguous > 0)
      fail($sformatf("edge latency: %0d slice 3 jobs match more than one tile launched on their slot", jobs_ambiguous));
    if (measured_stalled > 0)
      note($sformatf("edge latency under back-pressure: %0d right samples, largest %0d cycles (not held to the limit)",
                     measured_stalled, latency_max_stalled));
    else
      note("edge latency under back-pressure: no right sample measured");
    if (measured > 0) begin
      note($sformatf("edge latency without back-pressure: %0d right samples, largest %0d cycles, limit %0d, at %s",
                     measured, latency_max, LIMIT, worst));
      $display("FIGURE edge_latency_cycles %0d", latency_max);
      $display("FIGURE edge_latency_samples %0d", measured);
    end else begin
      note("edge latency without back-pressure: nothing measured, no figure");
      if (required)
        fail("edge latency: no right sample measured without back-pressure in this run");
    end
  endfunction

endmodule
