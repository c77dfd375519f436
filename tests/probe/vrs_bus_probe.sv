// ============================================================================
// vrs_bus_probe.sv    bus cycles between stations and write port latency
// ============================================================================

`timescale 1ns / 1ps

module vrs_bus_probe (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                frame_start,

  input  logic                launch_valid,
  input  logic                launch_ready,
  input  logic [63:0]         launch_desc,
  input  logic                ret_valid,
  input  logic                ret_ready,
  input  logic [31:0]         ret_tag,

  input  logic [2:0]          job_valid,
  input  logic [2:0][4:0]     job_slot,
  input  logic [2:0][3:0]     job_row,
  input  logic                halo_direct,
  input  logic [4:0]          halo_slot,
  input  logic [3:0]          halo_row,
  input  logic                halo_job_valid,
  input  logic [4:0]          halo_job_slot,
  input  logic [3:0]          halo_job_row,
  input  logic [3:0]          input_valid,
  input  logic [3:0][4:0]     input_slot,
  input  logic [3:0][3:0]     input_row,

  input  logic [3:0]          slice_wb_valid,
  input  logic [3:0]          slice_wb_ready,
  input  logic [3:0][31:0]    slice_wb_addr,
  input  logic [3:0]          port_valid,
  input  logic [3:0]          port_ready,
  input  logic [3:0][31:0]    port_addr,

  input  logic                rimg_arvalid,
  input  logic                rimg_arready,
  input  logic [7:0]          rimg_arlen,
  input  logic                rimg_rvalid,
  input  logic                rimg_rready,
  input  logic [8:0]          rows_fetched,
  input  logic                lookup_valid,
  input  logic                lookup_ready,
  input  logic                result_valid,

  input  logic                hclk,
  input  logic                hresetn,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hready,
  input  logic                ahb_hreadyout
);

  // --------------------------------------------------------------------------
  // Figures per bus
  // --------------------------------------------------------------------------

  typedef enum int {
    RETURN, SLICE0, SLICE1, SLICE2, SLICE3, HALO, WB0, WB1, WB2, WB3, LOOKUP, ROWS, REGS, BUSES
  } bus_t;

  string  bus_name[BUSES] = '{"return", "s1_slice0", "s1_slice1", "s1_slice2", "halo_slice3", "s1_halo",
                              "wb0", "wb1", "wb2", "wb3", "rate_lookup", "rate_rows", "regs"};
  int     clear_count[BUSES];
  int     clear_min[BUSES];
  int     clear_max[BUSES];
  int     waited_count[BUSES];
  int     waited_max[BUSES];
  int     spread[BUSES][int];
  int     errors;
  longint cycle;
  longint last_stall;

  initial begin
    for (int bus = 0; bus < BUSES; bus++) begin
      clear_count[bus]  = 0;
      clear_min[bus]    = -1;
      clear_max[bus]    = -1;
      waited_count[bus] = 0;
      waited_max[bus]   = -1;
    end
    errors     = 0;
    cycle      = 0;
    last_stall = -1;
  end

  // A transfer that met a stall or a queue on its way is counted apart
  function automatic void take(bus_t bus, int cycles, bit waited);
    if (waited) begin
      waited_count[bus]++;
      if (cycles > waited_max[bus])
        waited_max[bus] = cycles;
    end else begin
      clear_count[bus]++;
      spread[bus][cycles] = spread[bus].exists(cycles) ? spread[bus][cycles] + 1 : 1;
      if (clear_min[bus] < 0 || cycles < clear_min[bus])
        clear_min[bus] = cycles;
      if (cycles > clear_max[bus])
        clear_max[bus] = cycles;
    end
  endfunction

  function automatic void mismatch(string text);
    errors++;
    if (errors <= 20)
      $display("BUS-ERROR %s", text);
  endfunction

  // --------------------------------------------------------------------------
  // Shader return: accepted beat to S1's job register
  // --------------------------------------------------------------------------

  // Events are stamped with the edge that loads a register. An input taken
  // at edge n loads the port register at n, and a register output first
  // seen at edge m was loaded at m - 1.
  typedef struct {
    longint accepted;
    int     slot;
    int     row;
    bit [2:0] slices;
    bit     waited;
    bit     wide;
  } beat_t;

  bit [3:0] slot_rate[32];
  int       slot_next[32];
  int       slot_last[32];
  beat_t    beats[$];

  function automatic void take_beat(bit [31:0] tag);
    int    slot;
    int    index;
    int    width_log;
    beat_t beat;
    slot  = int'(tag[4:0]);
    index = int'(tag[9:5]);
    if (slot_last[slot] < 0 || slot_next[slot] > slot_last[slot] || index != slot_next[slot])
      return;
    slot_next[slot]++;
    width_log     = int'(slot_rate[slot][1:0]);
    beat.accepted = cycle;
    beat.slot     = slot;
    beat.waited   = beats.size() > 0 || last_stall >= cycle - 16;
    beat.wide     = width_log >= 2;
    case (width_log)
      0: begin
        beat.row    = index / 2;
        beat.slices = index[0] ? 3'b100 : 3'b011;
      end
      1: begin
        beat.row    = index;
        beat.slices = 3'b111;
      end
      default: begin
        beat.row    = 2 * index;
        beat.slices = 3'b111;
      end
    endcase
    beats.push_back(beat);
  endfunction

  function automatic void take_job(int slice, int slot, int row);
    foreach (beats[index])
      if (beats[index].slot == slot && (beats[index].row == row || (beats[index].wide && beats[index].row + 1 == row)) && beats[index].slices[slice]) begin
        take(RETURN, int'(cycle - 1 - beats[index].accepted), beats[index].waited);
        beats.delete(index);
        return;
      end
  endfunction

  // --------------------------------------------------------------------------
  // Job register to the slice's input register, in order
  // --------------------------------------------------------------------------

  typedef struct {
    longint seen;
    int     slot;
    int     row;
  } job_t;

  job_t sent[4][$];
  job_t direct[$];

  function automatic void take_input(int slice, int slot, int row);
    job_t job;
    if (sent[slice].size() == 0) begin
      mismatch($sformatf("slice %0d took slot %0d row %0d, which no job register sent", slice, slot, row));
      return;
    end
    job = sent[slice].pop_front();
    if (job.slot != slot || job.row != row) begin
      mismatch($sformatf("slice %0d took slot %0d row %0d, the job register sent slot %0d row %0d",
                         slice, slot, row, job.slot, job.row));
      return;
    end
    take(bus_t'(SLICE0 + slice), int'(cycle - job.seen), 1'b0);
  endfunction

  // Slice 3's row leaves S1's job register into the halo job register, and
  // a row is clear when no older row of slice 3 is still held there
  function automatic void take_halo_job(int slot, int row);
    foreach (direct[index])
      if (direct[index].slot == slot && direct[index].row == row) begin
        take(HALO, int'(cycle - direct[index].seen), index != 0);
        direct.delete(index);
        return;
      end
  endfunction

  // --------------------------------------------------------------------------
  // Write-back: slice's output register to the station's port register
  // --------------------------------------------------------------------------

  typedef struct {
    longint seen;
    bit [31:0] addr;
    bit     waited;
  } block_t;

  block_t   blocks[4][$];
  bit [3:0] slice_shown;
  bit [3:0] port_shown;
  longint   port_stall[4];

  function automatic void take_port(int slice, bit [31:0] addr);
    block_t block;
    if (blocks[slice].size() == 0) begin
      mismatch($sformatf("wb%0d shows block 0x%08x, which slice %0d never sent", slice, addr, slice));
      return;
    end
    block = blocks[slice].pop_front();
    if (block.addr != addr) begin
      mismatch($sformatf("wb%0d shows block 0x%08x, slice %0d sent 0x%08x first", slice, addr, slice, block.addr));
      return;
    end
    take(bus_t'(WB0 + slice), int'(cycle - block.seen), block.waited || port_stall[slice] >= block.seen - 4);
  endfunction

  // --------------------------------------------------------------------------
  // Rate reader to launch unit
  // --------------------------------------------------------------------------

  // The launch unit takes the rate when result_valid is first seen, so the
  // lookup is counted to that edge. A row is counted from the edge that
  // takes its last beat to the edge that loads the row count.
  longint lookups[$];
  longint rows_done[$];
  int     frame;
  int     burst_frames[$];
  int     burst_lengths[$];
  int     burst_beats;
  int     burst_length;
  int     burst_frame;
  bit     burst_open;
  int     rows_seen;

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  function automatic void restart();
    for (int slot = 0; slot < 32; slot++) begin
      slot_next[slot] = 0;
      slot_last[slot] = -1;
    end
    beats.delete();
    direct.delete();
    for (int slice = 0; slice < 4; slice++) begin
      sent[slice].delete();
      blocks[slice].delete();
      port_stall[slice] = -1;
    end
    slice_shown = '0;
    port_shown  = '0;
    lookups.delete();
    rows_done.delete();
    burst_frames.delete();
    burst_lengths.delete();
    burst_open = 1'b0;
    frame      = 0;
    rows_seen  = 0;
  endfunction

  initial restart();

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && test_mode !== 1'b1) begin
      restart();
    end else begin
      if (port_ready !== 4'b1111)
        last_stall = cycle;

      // Shader return
      if (launch_valid === 1'b1 && launch_ready === 1'b1) begin
        slot_rate[launch_desc[4:0]] = launch_desc[24:21];
        slot_next[launch_desc[4:0]] = 0;
        slot_last[launch_desc[4:0]] = int'(launch_desc[29:25]);
      end
      if (ret_valid === 1'b1 && ret_ready === 1'b1)
        take_beat(ret_tag);
      for (int slice = 0; slice < 3; slice++)
        if (job_valid[slice] === 1'b1) begin
          take_job(slice, int'(job_slot[slice]), int'(job_row[slice]));
          sent[slice].push_back('{seen: cycle, slot: int'(job_slot[slice]), row: int'(job_row[slice])});
        end

      // Halo buffer and slice 3
      if (halo_direct === 1'b1)
        direct.push_back('{seen: cycle, slot: int'(halo_slot), row: int'(halo_row)});
      if (halo_job_valid === 1'b1) begin
        take_halo_job(int'(halo_job_slot), int'(halo_job_row));
        sent[3].push_back('{seen: cycle, slot: int'(halo_job_slot), row: int'(halo_job_row)});
      end
      for (int slice = 0; slice < 4; slice++)
        if (input_valid[slice] === 1'b1)
          take_input(slice, int'(input_slot[slice]), int'(input_row[slice]));

      // Write-back
      for (int slice = 0; slice < 4; slice++) begin
        if (port_ready[slice] !== 1'b1)
          port_stall[slice] = cycle;
        if (slice_wb_valid[slice] === 1'b1 && !slice_shown[slice])
          blocks[slice].push_back('{seen: cycle, addr: slice_wb_addr[slice], waited: slice_wb_ready[slice] !== 1'b1});
        else if (slice_wb_valid[slice] === 1'b1 && slice_wb_ready[slice] !== 1'b1 && blocks[slice].size() > 0)
          blocks[slice][$].waited = 1'b1;
        if (port_valid[slice] === 1'b1 && !port_shown[slice])
          take_port(slice, port_addr[slice]);
        slice_shown[slice] = slice_wb_valid[slice] === 1'b1 && slice_wb_ready[slice] !== 1'b1;
        port_shown[slice]  = port_valid[slice] === 1'b1 && port_ready[slice] !== 1'b1;
      end

      // Rate lookup and row count
      if (result_valid === 1'b1) begin
        if (lookups.size() == 0)
          mismatch("result_valid without a lookup");
        else
          take(LOOKUP, int'(cycle - lookups.pop_front()), 1'b0);
      end
      if (lookup_valid === 1'b1 && lookup_ready === 1'b1)
        lookups.push_back(cycle);

      // A burst whose address went out before a frame start is drained but
      // never counted
      if (frame_start === 1'b1) begin
        frame++;
        rows_done.delete();
      end
      if (int'(rows_fetched) == rows_seen + 1) begin
        if (rows_done.size() == 0)
          mismatch("row count rose without a last beat");
        else
          take(ROWS, int'(cycle - 1 - rows_done.pop_front()), 1'b0);
      end
      rows_seen = int'(rows_fetched);
      if (rimg_arvalid === 1'b1 && rimg_arready === 1'b1) begin
        burst_frames.push_back(frame);
        burst_lengths.push_back(int'(rimg_arlen) + 1);
      end
      if (rimg_rvalid === 1'b1 && rimg_rready === 1'b1) begin
        if (!burst_open) begin
          if (burst_frames.size() == 0) begin
            mismatch("rate beat without an address");
          end else begin
            burst_open   = 1'b1;
            burst_beats  = 0;
            burst_frame  = burst_frames.pop_front();
            burst_length = burst_lengths.pop_front();
          end
        end
        burst_beats++;
        if (burst_open && burst_beats == burst_length) begin
          burst_open = 1'b0;
          if (burst_frame == frame)
            rows_done.push_back(cycle);
        end
      end
    end
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Register port, address phase to the end of the data phase on hclk
  // --------------------------------------------------------------------------

  // A configuration register answers without wait states, and CTRL,
  // STATUS and TILES_DONE wait for the crossing. Every offset that is not a
  // configuration register, and any transfer whose ahb_hready differs from
  // the port's own ahb_hreadyout, is counted as waited.
  longint hcycle;
  longint access_start;
  bit     access_open;
  bit     access_waited;

  initial begin
    hcycle      = 0;
    access_open = 1'b0;
  end

  function automatic bit config_offset(bit [11:0] address);
    return address[11:6] == 6'd0 && address[5:2] >= 4'h2 && address[5:2] <= 4'h8 && address[5:2] != 4'h7;
  endfunction

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      access_open = 1'b0;
    end else begin
      if (access_open && ahb_hready !== ahb_hreadyout)
        access_waited = 1'b1;
      if (access_open && ahb_hready === 1'b1) begin
        take(REGS, int'(hcycle - access_start), access_waited);
        access_open = 1'b0;
      end
      if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
        access_open   = 1'b1;
        access_start  = hcycle;
        access_waited = !config_offset(ahb_haddr);
      end
    end
    hcycle++;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  final begin
    $display("BUS-PROBE cycles %0d errors %0d", cycle, errors);
    for (int bus = 0; bus < BUSES; bus++) begin
      string counts;
      $display("BUS %s clear %0d min %0d max %0d waited %0d max %0d", bus_name[bus], clear_count[bus],
               clear_min[bus], clear_max[bus], waited_count[bus], waited_max[bus]);
      counts = "";
      foreach (spread[bus][cycles])
        counts = {counts, $sformatf(" %0d:%0d", cycles, spread[bus][cycles])};
      $display("BUS-SPREAD %s%s", bus_name[bus], counts);
    end
  end

endmodule

// The sign-off bench may not reach inside the design, so this bind is
// compiled only by the bus cycle check and never listed with the bench
bind vrs_top vrs_bus_probe u_bus_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .frame_start   (frame_start),
  .launch_valid  (launch_valid),
  .launch_ready  (launch_ready),
  .launch_desc   (launch_desc),
  .ret_valid     (ret_valid),
  .ret_ready     (ret_ready),
  .ret_tag       (ret_tag),
  .job_valid     (job_valid[2:0]),
  .job_slot      (job_slot[2:0]),
  .job_row       (job_row[2:0]),
  .halo_direct   (job_valid[3]),
  .halo_slot     (job_slot[3]),
  .halo_row      (job_row[3]),
  .halo_job_valid(halo_job_valid),
  .halo_job_slot (halo_job_slot),
  .halo_job_row  (halo_job_row),
  .input_valid   ({u_slice3.u_input.port_valid, u_slice2.u_input.port_valid,
                   u_slice1.u_input.port_valid, u_slice0.u_input.port_valid}),
  .input_slot    ({u_slice3.u_input.port_job.slot, u_slice2.u_input.port_job.slot,
                   u_slice1.u_input.port_job.slot, u_slice0.u_input.port_job.slot}),
  .input_row     ({u_slice3.u_input.port_job.row, u_slice2.u_input.port_job.row,
                   u_slice1.u_input.port_job.row, u_slice0.u_input.port_job.row}),
  .slice_wb_valid(slice_wb_valid),
  .slice_wb_ready(slice_wb_ready),
  .slice_wb_addr (slice_wb_addr),
  .port_valid    (port_valid),
  .port_ready    (port_ready),
  .port_addr     (port_addr),
  .rimg_arvalid  (rimg_arvalid),
  .rimg_arready  (rimg_arready),
  .rimg_arlen    (rimg_arlen),
  .rimg_rvalid   (rimg_rvalid),
  .rimg_rready   (rimg_rready),
  .rows_fetched  (rows_fetched),
  .lookup_valid  (lookup_valid),
  .lookup_ready  (lookup_ready),
  .result_valid  (result_valid),
  .hclk          (hclk),
  .hresetn       (hresetn),
  .ahb_hsel      (ahb_hsel),
  .ahb_haddr     (ahb_haddr),
  .ahb_htrans    (ahb_htrans),
  .ahb_hready    (ahb_hready),
  .ahb_hreadyout (ahb_hreadyout)
);

// ============================================================================
// Return to write latency per write port
// ============================================================================

// Counts as the block checker does, from the acceptance of the last beat
// that a block depends on to the edge that takes the block, and keeps the
// smallest and largest per port. The beats are followed here with the
// probe's own cycle count, so that no count is read across processes.
module vrs_write_latency_probe
  import vrs_model_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enabled,
  input  logic             reset_checks,
  input  logic             armed,
  input  logic             latency_check,
  input  logic             launch_valid,
  input  logic             launch_ready,
  input  logic [63:0]      launch_desc,
  input  logic             ret_valid,
  input  logic             ret_ready,
  input  logic [31:0]      ret_tag,
  input  logic [3:0]       wb_valid,
  input  logic [3:0]       wb_ready,
  input  logic [3:0][31:0] wb_addr
);

  longint cycle;
  longint beat_cycle[int];
  int     slot_tile[32];
  int     slot_next[32];
  int     count[2][4];
  int     lowest[2][4];
  int     highest[2][4];

  initial begin
    cycle = 0;
    for (int checked = 0; checked < 2; checked++)
      for (int port = 0; port < 4; port++) begin
        count[checked][port]   = 0;
        lowest[checked][port]  = -1;
        highest[checked][port] = -1;
      end
    for (int slot = 0; slot < 32; slot++)
      slot_tile[slot] = -1;
  end

  function automatic void take_block(int port, bit [31:0] address, bit checked);
    int         block_x;
    int         block_y;
    int         latency;
    longint     last;
    key_queue_t keys;
    block_of_address(address, block_x, block_y);
    if (block_x < 0)
      return;
    keys = block_dependencies(block_x, block_y);
    last = -1;
    foreach (keys[index]) begin
      if (!beat_cycle.exists(keys[index]))
        return;
      if (beat_cycle[keys[index]] > last)
        last = beat_cycle[keys[index]];
    end
    if (last < 0)
      return;
    latency = int'(cycle - last);
    count[checked][port]++;
    if (lowest[checked][port] < 0 || latency < lowest[checked][port])
      lowest[checked][port] = latency;
    if (latency > highest[checked][port])
      highest[checked][port] = latency;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (armed !== 1'b1) begin
      beat_cycle.delete();
      for (int slot = 0; slot < 32; slot++)
        slot_tile[slot] = -1;
    end else if (enabled === 1'b1 && !(reset_checks === 1'b1 && rst_n !== 1'b1)) begin
      if (launch_valid === 1'b1 && launch_ready === 1'b1) begin
        slot_tile[launch_desc[4:0]] = tile_index(int'(launch_desc[12:5]), int'(launch_desc[20:13]));
        slot_next[launch_desc[4:0]] = 0;
      end
      if (ret_valid === 1'b1 && ret_ready === 1'b1 && slot_tile[ret_tag[4:0]] >= 0 &&
          int'(ret_tag[9:5]) == slot_next[ret_tag[4:0]]) begin
        beat_cycle[slot_tile[ret_tag[4:0]] * MAX_BEATS + int'(ret_tag[9:5])] = cycle;
        slot_next[ret_tag[4:0]]++;
        if (slot_next[ret_tag[4:0]] == tile_beats(slot_tile[ret_tag[4:0]]))
          slot_tile[ret_tag[4:0]] = -1;
      end
      for (int port = 0; port < 4; port++)
        if (wb_valid[port] === 1'b1 && wb_ready[port] === 1'b1)
          take_block(port, wb_addr[port], latency_check === 1'b1);
    end
  end

  // "clear" holds the frames with every write port always ready
  final
    for (int port = 0; port < 4; port++)
      $display("WRITE-LATENCY wb%0d clear %0d min %0d max %0d waited %0d min %0d max %0d", port,
               count[1][port], lowest[1][port], highest[1][port],
               count[0][port], lowest[0][port], highest[0][port]);

endmodule

bind vrs_block_checker vrs_write_latency_probe u_write_latency_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .enabled      (enabled),
  .reset_checks (reset_checks),
  .armed        (armed),
  .latency_check(latency_check),
  .launch_valid (launch_valid),
  .launch_ready (launch_ready),
  .launch_desc  (launch_desc),
  .ret_valid    (ret_valid),
  .ret_ready    (ret_ready),
  .ret_tag      (ret_tag),
  .wb_valid     (wb_valid),
  .wb_ready     (wb_ready),
  .wb_addr      (wb_addr)
);
