// ============================================================================
// vrs_wb_sink.sv    write-back port sink with back-pressure
// ============================================================================

`timescale 1ns / 1ps

module vrs_wb_sink
  import vrs_bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  output logic         ready,
  input  logic [31:0]  addr,
  input  logic [255:0] data,
  input  logic [31:0]  strb
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // ready_percent 100 holds ready high; stall_percent starts a stall of
  // stall_min to stall_max cycles instead of single-cycle gaps. With
  // stall_period above 0, ready is also low at the clk edges e of the run
  // with (e - stall_phase) mod stall_period from 1 to stall_length.
  int          ready_percent;
  int          stall_percent;
  int          stall_min;
  int          stall_max;
  int          stall_period;
  int          stall_length;
  int          stall_phase;
  longint      cycle;
  int unsigned random_state;

  int          stall_left;
  bit          pending;
  logic [31:0]  held_addr;
  logic [255:0] held_data;
  logic [31:0]  held_strb;

  initial begin
    ready_percent = 100;
    stall_percent = 0;
    stall_min     = 2;
    stall_max     = 20;
    stall_period  = 0;
    stall_length  = 0;
    stall_phase   = 0;
    cycle         = 0;
    random_state  = random_seed(1, 100 + PORT);
    stall_left    = 0;
    pending       = 1'b0;
    ready         = 1'b1;
  end

  function automatic void reseed(int unsigned seed);
    random_state = random_seed(seed, 100 + PORT);
  endfunction

  function automatic bit always_ready();
    return ready_percent >= 100 && stall_percent == 0 && stall_period == 0;
  endfunction

  function automatic bit periodic_stall(longint at);
    longint place;
    if (stall_period <= 0)
      return 1'b0;
    place = (at + stall_period - stall_phase % stall_period) % stall_period;
    return place >= 1 && place <= stall_length;
  endfunction

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    if (periodic_stall(cycle + 1)) begin
      ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      ready      <= 1'b0;
    end else if (random_chance(random_state, stall_percent)) begin
      stall_left <= random_range(random_state, stall_min, stall_max) - 1;
      ready      <= 1'b0;
    end else begin
      ready <= random_chance(random_state, ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Source rule
  // --------------------------------------------------------------------------

  // A valid block must stay valid and unchanged until it is taken
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      if (pending && !valid)
        fail($sformatf("wb%0d_valid fell before the block at 0x%08x was taken", PORT, held_addr));
      else if (pending && (addr !== held_addr || data !== held_data || strb !== held_strb))
        fail($sformatf("wb%0d payload changed while waiting: address 0x%08x then 0x%08x",
                       PORT, held_addr, addr));
      pending   <= valid && !ready;
      held_addr <= addr;
      held_data <= data;
      held_strb <= strb;
    end
  end

endmodule
