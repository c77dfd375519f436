// ============================================================================
// vrs_dispatcher.sv    dispatcher model on the launch and return ports
// ============================================================================

`timescale 1ns / 1ps

module vrs_dispatcher
  import vrs_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [63:0]  launch_desc,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [31:0]  ret_tag,
  output logic [255:0] ret_data
);

  localparam int HOARD_TIMEOUT = 300;

  // Long enough for the tile's last beat to have left the return station,
  // so that the extra beat is judged by the slot's state alone
  localparam int EXTRA_DELAY   = 8;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int          return_mode;
  int          launch_ready_percent;
  int          gap_percent;
  bit          bursty;
  int          burst_max;
  int          gap_max;
  bit          split_halves;
  int          stray_percent;
  bit          liveness_check;
  bit          extra_beats;
  int          round_trip;

  // Stray beats on one tag in a given share of the cycles (off below 0)
  int          flood_slot;
  int          flood_index;
  int          flood_percent;

  // Stray beat 0 for the slot of a descriptor that waits for launch_ready,
  // offered with early_percent per descriptor. launch_ready stays low until
  // the beat is taken, or, with early_with_launch, rises with the offer so
  // that both transfers fall on one edge. With early_then_launch it rises
  // at the edge that takes the beat.
  int          early_percent;
  bit          early_with_launch;
  bit          early_then_launch;

  // Cycles from one beat of a tile to its next (0 for none)
  int          beat_spacing;
  int unsigned random_state;

  // --------------------------------------------------------------------------
  // Slots, in the dispatcher's own view
  // --------------------------------------------------------------------------

  bit          slot_active[32];
  int          slot_tile[32];
  int          slot_beats[32];
  int          slot_sent[32];
  int          slot_accepted[32];
  longint      slot_due[32];
  bit          slot_half_rows[32];
  bit          slot_half_open[32];
  int          launch_queue[$];
  int          order[$];
  int          launched;
  int          pair_slot;
  int          burst_left;
  int          gap_left;
  int          hoard_stall;
  bit          hoard_fallback;

  bit          current_stray;
  int          current_slot;

  bit          launch_pending;
  logic [63:0] held_desc;
  longint      cycle;

  // Early beat of the waiting descriptor
  bit          early_offered;
  bit          early_waiting;
  bit          current_early;
  bit          early_fresh;
  int          early_slot;
  longint      early_taken;
  longint      slot_launch_cycle[32];

  // Beat after the last of a finished tile, sent later as a stray
  int          extra_slot[$];
  int          extra_index[$];
  longint      extra_due[$];

  // Statistics
  int          in_flight;
  int          max_in_flight;
  int          beats_sent;
  int          strays_sent;
  int          launches;
  int          halves_interleaved;
  int          banded_interleaved;

  // Early beats by the cycles from their acceptance to the launch transfer,
  // 0 for the same edge, 3 for three or more
  int          early_gaps[4];

  initial begin
    return_mode          = RETURN_IN_ORDER;
    launch_ready_percent = 100;
    gap_percent          = 0;
    bursty               = 1'b0;
    burst_max            = 16;
    gap_max              = 30;
    split_halves         = 1'b0;
    stray_percent        = 0;
    liveness_check       = 1'b0;
    extra_beats          = 1'b0;
    round_trip           = 0;
    flood_slot           = -1;
    flood_index          = 1;
    flood_percent        = 100;
    early_percent        = 0;
    early_with_launch    = 1'b0;
    early_then_launch    = 1'b0;
    beat_spacing         = 0;
    cycle                = 0;
    random_state         = random_seed(1, 300);
    launch_ready         = 1'b0;
    ret_valid            = 1'b0;
    ret_tag              = '0;
    ret_data             = '0;
    launch_pending       = 1'b0;
    clear_slots();
    clear_statistics();
  end

  function automatic void reseed(int unsigned seed);
    random_state = random_seed(seed, 300);
  endfunction

  function automatic void clear_slots();
    for (int slot = 0; slot < 32; slot++) begin
      slot_active[slot]    = 1'b0;
      slot_half_open[slot] = 1'b0;
    end
    launch_queue.delete();
    pair_slot      = -1;
    burst_left     = 0;
    gap_left       = 0;
    hoard_stall    = 0;
    hoard_fallback = 1'b0;
    in_flight      = 0;
    early_offered  = 1'b0;
    early_waiting  = 1'b0;
    current_early  = 1'b0;
    early_slot     = -1;
    extra_slot.delete();
    extra_index.delete();
    extra_due.delete();
  endfunction

  function automatic void clear_statistics();
    max_in_flight = 0;
    beats_sent    = 0;
    strays_sent        = 0;
    launches           = 0;
    halves_interleaved = 0;
    banded_interleaved = 0;
    for (int gap = 0; gap < 4; gap++)
      early_gaps[gap] = 0;
  endfunction

  function automatic void frame_begin();
    if (launch_queue.size() != 0)
      fail($sformatf("dispatcher still holds %0d tiles at the start of a frame", launch_queue.size()));
    clear_slots();
    order    = vrs_model_pkg::launch_order();
    launched = 0;
  endfunction

  function automatic bit idle();
    return launch_queue.size() == 0 && !ret_valid;
  endfunction

  // --------------------------------------------------------------------------
  // Beat choice
  // --------------------------------------------------------------------------

  function automatic bit has_unsent(int slot);
    return slot_active[slot] && slot_sent[slot] < slot_beats[slot];
  endfunction

  function automatic bit has_due(int slot);
    return has_unsent(slot) && cycle >= slot_due[slot];
  endfunction

  function automatic int oldest_unsent();
    foreach (launch_queue[index])
      if (has_due(launch_queue[index]))
        return launch_queue[index];
    return -1;
  endfunction

  function automatic int newest_unsent();
    for (int index = launch_queue.size() - 1; index >= 0; index--)
      if (has_due(launch_queue[index]))
        return launch_queue[index];
    return -1;
  endfunction

  function automatic int random_unsent();
    int candidates[$];
    foreach (launch_queue[index])
      if (has_due(launch_queue[index]))
        candidates.push_back(launch_queue[index]);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_range(random_state, 0, candidates.size() - 1)];
  endfunction

  function automatic int slot_of_tile(int tile);
    foreach (launch_queue[index])
      if (slot_tile[launch_queue[index]] == tile)
        return launch_queue[index];
    return -1;
  endfunction

  // Holds every beat back until the next tile in launch order is blocked by
  // a predecessor, then returns that predecessor, to fill as many slots as
  // the launch rule allows.
  function automatic int hoard_choice();
    int        next_tile;
    int        slot;
    int        blockers;
    vrs_model_pkg::key_queue_t neighbours;
    if (launched >= order.size() || hoard_fallback || in_flight >= 32)
      return oldest_unsent();
    next_tile  = order[launched];
    neighbours = vrs_model_pkg::launch_predecessors(next_tile);
    blockers   = 0;
    foreach (neighbours[index]) begin
      slot = slot_of_tile(neighbours[index]);
      if (slot >= 0) begin
        blockers++;
        if (has_due(slot))
          return slot;
      end
    end
    if (blockers == 0)
      hoard_stall++;
    return -1;
  endfunction

  function automatic int choose_slot();
    case (return_mode)
      RETURN_INTERLEAVE: return random_unsent();
      RETURN_REVERSE:    return newest_unsent();
      RETURN_HOARD:      return hoard_choice();
      default:           return oldest_unsent();
    endcase
  endfunction

  // Counts beats sent while a W = 1 row of another tile row has only its
  // first half out, and apart those where that row is row 0 under an upper
  // tile of W and H of 2 or more, whose band needs the first half kept
  function automatic void count_interleave(int slot, int beat);
    bit crossed;
    bit banded;
    crossed = 1'b0;
    banded  = 1'b0;
    for (int other = 0; other < 32; other++)
      if (other != slot && slot_active[other] && slot_half_open[other] &&
          vrs_model_pkg::tile_row(slot_tile[other]) != vrs_model_pkg::tile_row(slot_tile[slot])) begin
        crossed = 1'b1;
        if (slot_sent[other] == 1 && under_wide_band(slot_tile[other]))
          banded = 1'b1;
      end
    if (crossed)
      halves_interleaved++;
    if (banded)
      banded_interleaved++;
    slot_half_open[slot] = slot_half_rows[slot] && beat % 2 == 0;
  endfunction

  function automatic bit under_wide_band(int tile);
    int       x;
    int       y;
    bit [3:0] upper;
    x = vrs_model_pkg::tile_column(tile);
    y = vrs_model_pkg::tile_row(tile);
    if (!vrs_model_pkg::frame_bilinear || y == 0)
      return 1'b0;
    upper = vrs_model_pkg::tile_rate[vrs_model_pkg::tile_index(x, y - 1)];
    return vrs_model_pkg::rate_width(upper) >= 2 && vrs_model_pkg::rate_height(upper) >= 2;
  endfunction

  function automatic bit [31:0] make_tag(int slot, int beat);
    bit [31:0] tag;
    tag       = random_next(random_state);
    tag[4:0]  = 5'(slot);
    tag[9:5]  = 5'(beat);
    return tag;
  endfunction

  function automatic string tile_name(int tile);
    return $sformatf("(%0d, %0d)", vrs_model_pkg::tile_column(tile), vrs_model_pkg::tile_row(tile));
  endfunction

  // --------------------------------------------------------------------------
  // Launch and acceptance
  // --------------------------------------------------------------------------

  function automatic void take_launch(bit [63:0] descriptor);
    int slot;
    int tile;
    int x;
    int y;
    slot = int'(descriptor[4:0]);
    x    = int'(descriptor[12:5]);
    y    = int'(descriptor[20:13]);
    if (x >= vrs_model_pkg::tiles_x || y >= vrs_model_pkg::tiles_y || slot_active[slot])
      return;
    tile                 = vrs_model_pkg::tile_index(x, y);
    slot_active[slot]    = 1'b1;
    slot_tile[slot]      = tile;
    slot_beats[slot]     = vrs_model_pkg::tile_beats(tile);
    slot_sent[slot]      = 0;
    slot_accepted[slot]  = 0;
    slot_due[slot]       = cycle + round_trip;
    slot_launch_cycle[slot] = cycle;
    if (slot == early_slot && !early_waiting) begin
      early_gaps[cycle - early_taken < 3 ? cycle - early_taken : 3]++;
      early_slot = -1;
    end
    slot_half_rows[slot] = vrs_model_pkg::rate_width(vrs_model_pkg::tile_rate[tile]) == 1;
    slot_half_open[slot] = 1'b0;
    launch_queue.push_back(slot);
    launched++;
    launches++;
    in_flight++;
    if (in_flight > max_in_flight)
      max_in_flight = in_flight;
    hoard_stall    = 0;
    hoard_fallback = 1'b0;
  endfunction

  function automatic void take_beat();
    int slot;
    if (current_stray) begin
      strays_sent++;
      if (current_early) begin
        early_waiting = 1'b0;
        early_taken   = cycle;
        if (slot_active[early_slot] && slot_launch_cycle[early_slot] < cycle)
          fail($sformatf("early beat 0 of slot %0d accepted %0d cycles after its descriptor was taken",
                         early_slot, cycle - slot_launch_cycle[early_slot]));
        if (slot_active[early_slot]) begin
          early_gaps[0]++;
          early_slot = -1;
        end
      end
      return;
    end
    slot = current_slot;
    slot_accepted[slot]++;
    beats_sent++;
    if (slot_accepted[slot] == slot_beats[slot]) begin
      slot_active[slot] = 1'b0;
      in_flight--;
      if (extra_beats && slot_beats[slot] < 32) begin
        extra_slot.push_back(slot);
        extra_index.push_back(slot_beats[slot]);
        extra_due.push_back(cycle + EXTRA_DELAY);
      end
      foreach (launch_queue[index])
        if (launch_queue[index] == slot) begin
          launch_queue.delete(index);
          break;
        end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Next beat
  // --------------------------------------------------------------------------

  bit          offer_valid;
  bit [31:0]   offer_tag;
  bit [255:0]  offer_data;

  function automatic void make_offer(bit descriptor_waits);
    int slot;
    int beat;
    int tile;
    offer_valid   = 1'b0;
    current_early = 1'b0;
    slot          = -1;
    if (flood_slot >= 0) begin
      if (random_chance(random_state, flood_percent)) begin
        current_stray = 1'b1;
        offer_valid   = 1'b1;
        offer_tag     = make_tag(flood_slot, flood_index);
        offer_data    = {8{random_next(random_state)}};
      end
      return;
    end
    if (pair_slot >= 0 && !split_halves && beat_spacing == 0 && has_unsent(pair_slot)) begin
      slot = pair_slot;
    end else begin
      if (bursty) begin
        if (gap_left > 0) begin
          gap_left--;
          return;
        end
        if (burst_left <= 0) begin
          burst_left = random_range(random_state, 1, burst_max);
          gap_left   = random_range(random_state, 0, gap_max);
          if (gap_left > 0)
            return;
        end
      end
      if (random_chance(random_state, gap_percent))
        return;

      // A slot that has been launched again no longer takes the extra beat
      // as a stray, because its new tile may be at that index
      while (extra_slot.size() > 0 && slot_active[extra_slot[0]]) begin
        void'(extra_slot.pop_front());
        void'(extra_index.pop_front());
        void'(extra_due.pop_front());
      end
      if (extra_slot.size() > 0 && extra_due[0] <= cycle) begin
        current_stray = 1'b1;
        offer_valid   = 1'b1;
        offer_tag     = make_tag(extra_slot.pop_front(), extra_index.pop_front());
        offer_data    = {8{random_next(random_state)}};
        void'(extra_due.pop_front());
        return;
      end

      // Samples of the early beat differ in every bit from the tile's beat 0
      if (descriptor_waits && !early_offered && early_percent > 0) begin
        early_offered = 1'b1;
        if (random_chance(random_state, early_percent)) begin
          tile          = vrs_model_pkg::tile_index(int'(launch_desc[12:5]), int'(launch_desc[20:13]));
          early_slot    = int'(launch_desc[4:0]);
          early_waiting = 1'b1;
          current_early = 1'b1;
          current_stray = 1'b1;
          offer_valid   = 1'b1;
          offer_tag     = make_tag(early_slot, 0);
          offer_data    = ~vrs_model_pkg::beat_data(tile, 0);
          return;
        end
      end

      if (launch_queue.size() > 0 && random_chance(random_state, stray_percent)) begin
        slot = random_range(random_state, 0, 31);
        if (slot_active[slot])
          beat = (slot_sent[slot] + random_range(random_state, 1, 31)) % 32;
        else
          beat = random_range(random_state, 1, 31);
        current_stray = 1'b1;
        offer_valid   = 1'b1;
        offer_tag     = make_tag(slot, beat);
        offer_data    = {8{random_next(random_state)}};
        return;
      end
      slot = choose_slot();
      if (return_mode == RETURN_HOARD && hoard_stall >= HOARD_TIMEOUT && !hoard_fallback) begin
        if (liveness_check && launched < order.size())
          fail($sformatf("tile %s may launch (neighbours returned, %0d tiles in flight) but was not launched in %0d cycles",
                         tile_name(order[launched]), in_flight, HOARD_TIMEOUT));
        hoard_fallback = 1'b1;
      end
      if (slot < 0)
        return;
      burst_left--;
    end
    beat          = slot_sent[slot];
    slot_sent[slot]++;

    // Spaced beats hold the second half of a W = 1 row back as well
    if (beat_spacing > 0)
      slot_due[slot] = cycle + beat_spacing;
    count_interleave(slot, beat);
    pair_slot     = (slot_half_rows[slot] && beat % 2 == 0) ? slot : -1;
    current_stray = 1'b0;
    current_slot  = slot;
    offer_valid   = 1'b1;
    offer_tag     = make_tag(slot, beat);
    offer_data    = vrs_model_pkg::beat_data(slot_tile[slot], beat);
  endfunction

  // --------------------------------------------------------------------------
  // Port process
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      ret_valid      <= 1'b0;
      launch_ready   <= 1'b0;
      launch_pending <= 1'b0;
      clear_slots();
    end else begin
      if (launch_pending && (!launch_valid || launch_desc !== held_desc))
        fail("launch_valid or launch_desc changed before the descriptor was taken");
      launch_pending <= launch_valid && !launch_ready;
      held_desc      <= launch_desc;

      if (launch_valid && launch_ready) begin
        take_launch(launch_desc);
        early_offered = 1'b0;
      end
      if (ret_valid && ret_ready)
        take_beat();

      early_fresh = 1'b0;
      if (!ret_valid || ret_ready) begin
        make_offer(launch_valid && !launch_ready);
        ret_valid <= offer_valid;
        if (offer_valid) begin
          ret_tag  <= offer_tag;
          ret_data <= offer_data;
        end
        early_fresh = offer_valid && current_early;
      end
      if (early_waiting)
        launch_ready <= early_with_launch && early_fresh;
      else if (early_then_launch && early_slot >= 0)
        launch_ready <= 1'b1;
      else
        launch_ready <= random_chance(random_state, launch_ready_percent);
    end
  end

endmodule
