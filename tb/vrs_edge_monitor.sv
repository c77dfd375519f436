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
    bit          bilinear;
    bit [4:0]    slot;
    bit [3:0]    row;
    bit [31:0]   right;
    bit [7:0]    column;
    bit [3:0]    rate;
    bit [2:0]    xlimit;
    bit [4:0]    ylimit;
    bit          up_pair;
    bit          band_only;
    bit [3:0]    up_rate;
  } edge_job_t;

  // The monitor counts cycles on the falling edge, so that every process
  // that samples on the rising edge reads the same count
  longint    edge_cycle  = 0;
  int        edge_probes = 0;
  edge_job_t edge_jobs[$];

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

  // Tiles by key 256y + x, beats by key 32 tile + beat
  int          slot_tile[32];
  int          slot_previous[32];
  int          slot_next[32];
  int          slot_last[32];
  bit [3:0]    tile_rate[int];
  bit          tile_finished[int];
  longint      beat_cycle[int];
  bit [31:0]   beat_first[int];
  bit [31:0]   beat_fifth[int];
  longint      last_stall;

  // Results
  int          jobs_seen;
  int          jobs_nearest;
  int          jobs_last_column;
  int          jobs_below_image;
  int          jobs_no_weight;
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
    jobs_seen           = 0;
    jobs_nearest        = 0;
    jobs_last_column    = 0;
    jobs_below_image    = 0;
    jobs_no_weight      = 0;
    measured            = 0;
    measured_stalled    = 0;
    latency_max         = -1;
    latency_max_stalled = -1;
    worst               = "";
    clear_tiles();
  end

  function automatic void clear_tiles();
    for (int slot = 0; slot < 32; slot++) begin
      slot_tile[slot]     = -1;
      slot_previous[slot] = -1;
      slot_next[slot]     = 0;
      slot_last[slot]     = -1;
    end
    tile_rate.delete();
    tile_finished.delete();
    beat_cycle.delete();
    beat_first.delete();
    beat_fifth.delete();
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
    if (slot_tile[slot] != tile)
      slot_previous[slot] = slot_tile[slot];
    slot_tile[slot] = tile;
    slot_next[slot] = 0;
    slot_last[slot] = int'(descriptor[29:25]);
    tile_rate[tile]     = descriptor[24:21];
    tile_finished[tile] = 1'b0;
    for (int beat = 0; beat < 32; beat++) begin
      beat_cycle.delete(32 * tile + beat);
      beat_first.delete(32 * tile + beat);
      beat_fifth.delete(32 * tile + beat);
    end
  endfunction

  // A beat for a slot that waits for no beat, or out of order, is dropped
  // by the design and is dropped here too
  function automatic void take_beat(bit [31:0] tag, bit [255:0] data);
    int slot;
    int beat;
    int key;
    slot = int'(tag[4:0]);
    beat = int'(tag[9:5]);
    if (slot_tile[slot] < 0 || slot_next[slot] > slot_last[slot] || beat != slot_next[slot])
      return;
    key             = 32 * slot_tile[slot] + beat;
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

  // A slot is taken again as soon as the halo buffer has read the held
  // tile's last row, which reaches slice 3 a few cycles later. The older of
  // the slot's last two tiles is therefore taken first while its last row
  // is still to come.
  function automatic int left_tile(edge_job_t job);
    int candidates[2];
    candidates[0] = slot_previous[job.slot];
    candidates[1] = slot_tile[job.slot];
    foreach (candidates[index])
      if (candidates[index] >= 0 && candidates[index] % 256 == int'(job.column) &&
          tile_rate[candidates[index]] == job.rate && !tile_finished[candidates[index]])
        return candidates[index];
    return -1;
  endfunction

  function automatic void take_job(edge_job_t job);
    int        width;
    int        height;
    int        up_width;
    int        left;
    int        right;
    int        right_width;
    int        right_height;
    int        right_row;
    int        left_key;
    int        right_key;
    bit [31:0] expected;
    longint    start;
    int        latency;
    string     where;
    string     path;

    jobs_seen++;
    width    = 1 << job.rate[1:0];
    height   = 1 << job.rate[3:2];
    up_width = 1 << job.up_rate[1:0];
    left     = left_tile(job);
    if (left >= 0 && int'(job.row) == 16 / height - 1)
      tile_finished[left] = 1'b1;

    // Jobs without a right sample of weight
    if (!job.bilinear) begin
      jobs_nearest++;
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
    if (!((width >= 2 && !job.band_only) || (job.up_pair && up_width >= 2))) begin
      jobs_no_weight++;
      return;
    end

    // Left tile from the slot, right tile beside it
    where = $sformatf("slice 3 job of slot %0d row %0d column %0d rate %0d", job.slot, job.row, job.column, job.rate);
    if (left < 0) begin
      fail($sformatf("edge latency: %s matches no tile launched on that slot", where));
      return;
    end
    right = left + 1;
    if (!tile_rate.exists(right)) begin
      fail($sformatf("edge latency: %s carries a right sample, right tile %s was never launched",
                     where, tile_name(right)));
      return;
    end

    // Row q of the left tile takes P0 of right row floor(qH / H')
    right_width  = 1 << tile_rate[right][1:0];
    right_height = 1 << tile_rate[right][3:2];
    right_row    = int'(job.row) * height / right_height;
    left_key     = 32 * left + beat_of_row(width, int'(job.row), 1'b1);
    right_key    = 32 * right + beat_of_row(right_width, right_row, 1'b0);
    path         = $sformatf("row %0d of tile %s (beat %0d), right sample from beat %0d of tile %s",
                             job.row, tile_name(left), left_key % 32, right_key % 32, tile_name(right));
    if (!beat_cycle.exists(left_key) || !beat_cycle.exists(right_key)) begin
      fail($sformatf("edge latency: slice 3 took %s before both beats were accepted", path));
      return;
    end
    expected = (right_width == 4 && right_row % 2 == 1) ? beat_fifth[right_key] : beat_first[right_key];
    if (job.right !== expected) begin
      fail($sformatf("edge latency: slice 3 job for %s carries 0x%08x, the beat holds 0x%08x",
                     path, job.right, expected));
      return;
    end

    // Count from the later acceptance to the slice's input register
    start   = beat_cycle[left_key] > beat_cycle[right_key] ? beat_cycle[left_key] : beat_cycle[right_key];
    latency = int'(job.cycle - start);
    path    = $sformatf("%s, accepted at cycles %0d and %0d, taken at %0d",
                        path, beat_cycle[left_key], beat_cycle[right_key], job.cycle);
    if (trace)
      note($sformatf("edge latency %0d: %s", latency, path));
    if (last_stall >= start) begin
      measured_stalled++;
      if (latency > latency_max_stalled)
        latency_max_stalled = latency;
      return;
    end
    measured++;
    if (latency > latency_max) begin
      latency_max = latency;
      worst       = path;
    end
    if (latency > LIMIT)
      fail($sformatf("edge latency %0d cycles, limit %0d: %s", latency, LIMIT, path));
  endfunction

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  always @(posedge clk)
    if (enabled && edge_probes > 0 && (rst_n === 1'b1 || test_mode === 1'b1)) begin
      if (wb_ready !== 4'b1111)
        last_stall = edge_cycle;
      if (launch_valid === 1'b1 && launch_ready === 1'b1)
        take_launch(launch_desc);
      if (ret_valid === 1'b1 && ret_ready === 1'b1)
        take_beat(ret_tag, ret_data);
    end

  // Jobs of the rising edge just passed, then the count moves on. A job
  // taken as the core reset starts belongs to no tile, so it is dropped.
  always @(negedge clk) begin
    if (!enabled || (rst_n !== 1'b1 && test_mode !== 1'b1)) begin
      edge_jobs.delete();
      clear_tiles();
    end else begin
      while (edge_jobs.size() > 0)
        take_job(edge_jobs.pop_front());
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
    if (edge_probes != 1)
      fail($sformatf("edge latency: %0d probes report as u_slice3, expected one", edge_probes));
    while (edge_jobs.size() > 0)
      take_job(edge_jobs.pop_front());
    note($sformatf("edge latency: %0d slice 3 jobs, %0d without a right sample of weight (%0d nearest, %0d last column, %0d below the image, %0d no weight)",
                   jobs_seen, jobs_nearest + jobs_last_column + jobs_below_image + jobs_no_weight,
                   jobs_nearest, jobs_last_column, jobs_below_image, jobs_no_weight));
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
