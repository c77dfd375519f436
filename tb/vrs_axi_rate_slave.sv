// ============================================================================
// vrs_axi_rate_slave.sv    AXI4 read slave holding the rate image
// ============================================================================

`timescale 1ns / 1ps

module vrs_axi_rate_slave
  import vrs_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // --------------------------------------------------------------------------
  // Settings and memory
  // --------------------------------------------------------------------------

  int          arready_percent;
  int          rvalid_percent;
  int          delay_min;
  int          delay_max;
  int unsigned random_state;

  bit [7:0]    memory[bit [31:0]];
  bit [1:0]    error_response[bit [31:0]];

  // Frame bookkeeping, set by the test
  bit          frame_active;
  bit          row_read[];
  int          bursts;
  int          page_end_bursts;
  int          error_beats;

  // --------------------------------------------------------------------------
  // Burst state
  // --------------------------------------------------------------------------

  bit          outstanding;
  bit [31:0]   beat_address;
  int          beats_left;
  int          delay_left;
  bit          ar_pending;
  logic [31:0] ar_held_addr;
  logic [7:0]  ar_held_len;

  initial begin
    arready_percent = 100;
    rvalid_percent  = 100;
    delay_min       = 1;
    delay_max       = 4;
    random_state    = random_seed(1, 200);
    frame_active    = 1'b0;
    bursts          = 0;
    error_beats     = 0;
    outstanding     = 1'b0;
    ar_pending      = 1'b0;
    arready         = 1'b0;
    rvalid          = 1'b0;
    rdata           = '0;
    rresp           = 2'd0;
    rlast           = 1'b0;
  end

  function automatic void reseed(int unsigned seed);
    random_state = random_seed(seed, 200);
  endfunction

  function automatic void clear_memory();
    memory.delete();
    error_response.delete();
  endfunction

  function automatic void write_byte(bit [31:0] address, bit [7:0] value);
    memory[address] = value;
  endfunction

  function automatic bit [7:0] read_byte(bit [31:0] address);
    if (memory.exists(address))
      return memory[address];
    return 8'h00;
  endfunction

  function automatic void set_error(bit [31:0] address, bit [1:0] response);
    error_response[{address[31:4], 4'h0}] = response;
  endfunction

  function automatic void frame_begin();
    row_read        = new[vrs_model_pkg::tiles_y];
    bursts          = 0;
    page_end_bursts = 0;
    error_beats     = 0;
    frame_active    = 1'b1;
  endfunction

  function automatic bit all_rows_read();
    foreach (row_read[row])
      if (!row_read[row])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit [127:0] beat_data(bit [31:0] address);
    bit [127:0] data;
    for (int index = 0; index < 16; index++)
      data[8*index +: 8] = read_byte(address + 32'(index));
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Address checks
  // --------------------------------------------------------------------------

  function automatic void check_burst(bit [31:0] address, bit [7:0] length,
                                      bit [2:0] size, bit [1:0] burst);
    int row;
    if (size != 3'd4)
      fail($sformatf("rimg_arsize %0d, expected 4", size));
    if (burst != 2'd1)
      fail($sformatf("rimg_arburst %0d, expected 1 (INCR)", burst));
    if (length > 8'd7)
      fail($sformatf("rimg_arlen %0d above 7", length));
    if (address[3:0] != 4'h0)
      fail($sformatf("rimg_araddr 0x%08x not 16-byte aligned", address));
    if ({1'b0, address[11:0]} + 13'(16 * (int'(length) + 1)) > 13'h1000)
      fail($sformatf("rate burst at 0x%08x of %0d beats crosses a 4 KB boundary", address, length + 1));
    if ({1'b0, address[11:0]} + 13'(16 * (int'(length) + 1)) == 13'h1000)
      page_end_bursts++;
    if (!frame_active) begin
      fail($sformatf("rate burst at 0x%08x outside a frame", address));
      return;
    end
    row = -1;
    for (int candidate = 0; candidate < vrs_model_pkg::tiles_y; candidate++)
      if (vrs_model_pkg::rate_row_address(candidate) == address)
        row = candidate;
    if (row < 0) begin
      fail($sformatf("rate burst at 0x%08x is not the start of a tile row", address));
      return;
    end
    if (row_read[row])
      fail($sformatf("rate row %0d read twice in one frame", row));
    row_read[row] = 1'b1;
    if (int'(length) + 1 < vrs_model_pkg::rate_beats_per_row())
      fail($sformatf("rate burst of row %0d has %0d beats, the row needs %0d",
                     row, length + 1, vrs_model_pkg::rate_beats_per_row()));
  endfunction

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      ar_pending  <= 1'b0;
      arready     <= 1'b0;
      rvalid      <= 1'b0;
      rlast       <= 1'b0;
    end else begin
      if (ar_pending && (!arvalid || araddr !== ar_held_addr || arlen !== ar_held_len))
        fail("rimg_arvalid or its address changed before the address was taken");
      ar_pending   <= arvalid && !arready;
      ar_held_addr <= araddr;
      ar_held_len  <= arlen;

      if (arvalid && arready) begin
        if (outstanding || (rvalid && !rready))
          fail($sformatf("second rate burst at 0x%08x while one is outstanding", araddr));
        check_burst(araddr, arlen, arsize, arburst);
        bursts++;
        outstanding  <= 1'b1;
        beat_address <= {araddr[31:4], 4'h0};
        beats_left   <= int'(arlen) + 1;
        delay_left   <= random_range(random_state, delay_min, delay_max);
      end
      arready <= random_chance(random_state, arready_percent);

      if (rvalid && rready) begin
        rvalid <= 1'b0;
        rlast  <= 1'b0;
      end
      if (outstanding && (!rvalid || rready) && !(arvalid && arready)) begin
        if (delay_left > 0) begin
          delay_left <= delay_left - 1;
        end else if (random_chance(random_state, rvalid_percent)) begin
          rvalid       <= 1'b1;
          rdata        <= beat_data(beat_address);
          rresp        <= error_response.exists(beat_address) ? error_response[beat_address] : 2'd0;
          rlast        <= beats_left == 1;
          if (error_response.exists(beat_address))
            error_beats++;
          beat_address <= beat_address + 32'd16;
          beats_left   <= beats_left - 1;
          if (beats_left == 1)
            outstanding <= 1'b0;
        end
      end
    end
  end

endmodule
