// ============================================================================
// vrs_ahb_master.sv    AHB-Lite master on the register port
// ============================================================================

`timescale 1ns / 1ps

module vrs_ahb_master
  import vrs_bench_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  // --------------------------------------------------------------------------
  // Bus state
  // --------------------------------------------------------------------------

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;

  // The data phase of a transfer to another slave drives hready from that
  // slave, so the register port sees address phases stretched by it
  logic        other_phase;
  logic        other_ready;
  int          idle_max;
  int unsigned random_state;

  assign hready = other_phase ? other_ready : hreadyout;

  // With start_now set, the next access drives its address phase at once
  // instead of from the next rising edge
  bit          start_now;

  // Last transfer, for the checks of the test
  realtime     last_address_time;
  int          last_waits;
  bit          last_error;

  initial begin
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = IDLE;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hwdata       = '0;
    other_phase  = 1'b0;
    other_ready  = 1'b1;
    idle_max     = 0;
    start_now    = 1'b0;
    random_state = random_seed(1, 400);
  end

  function automatic void reseed(int unsigned seed);
    random_state = random_seed(seed, 400);
  endfunction

  task automatic bus_idle();
    hsel        <= 1'b0;
    htrans      <= IDLE;
    hwrite      <= 1'b0;
    other_phase <= 1'b0;
    other_ready <= 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Transfer
  // --------------------------------------------------------------------------

  // One word access. With other_waits of 0 or more, a write to another slave
  // goes first and holds hready low for that many cycles while this access
  // already drives its address phase.
  task automatic transfer(input  bit [11:0] address,
                          input  bit        write,
                          input  bit [31:0] write_data,
                          input  int        other_waits,
                          output bit [31:0] read_data,
                          output bit        error);
    bit error_first;
    read_data    = '0;
    error        = 1'b0;
    error_first  = 1'b0;
    last_waits   = 0;

    if (!start_now) begin
      @(posedge hclk);
      repeat (random_range(random_state, 0, idle_max))
        @(posedge hclk);
      while (hresetn !== 1'b1 || hready !== 1'b1)
        @(posedge hclk);
    end

    if (other_waits >= 0) begin
      hsel   <= 1'b0;
      haddr  <= 12'(random_next(random_state));
      htrans <= NONSEQ;
      hwrite <= 1'b1;
      @(posedge hclk);
      other_phase <= 1'b1;
      other_ready <= other_waits == 0;
      hwdata      <= random_next(random_state);
    end

    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= NONSEQ;
    hwrite <= write;
    hsize  <= 3'd2;

    if (other_waits > 0) begin
      repeat (other_waits - 1)
        @(posedge hclk);
      @(posedge hclk);
      other_ready <= 1'b1;
    end

    // Address phase ends at the first edge with hready high
    do
      @(posedge hclk);
    while (hready !== 1'b1 && hresetn === 1'b1);
    if (hresetn !== 1'b1) begin
      error      = 1'b1;
      last_error = 1'b1;
      bus_idle();
      return;
    end
    last_address_time = $realtime;
    other_phase <= 1'b0;
    hsel        <= 1'b0;
    htrans      <= IDLE;
    hwrite      <= 1'b0;
    if (write)
      hwdata <= write_data;

    // Data phase
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        error      = 1'b1;
        last_error = 1'b1;
        bus_idle();
        return;
      end
      if (hreadyout === 1'b1) begin
        read_data = hrdata;
        error     = hresp === 1'b1;
        break;
      end
      if (error_first)
        fail($sformatf("AHB ERROR at 0x%03x: second cycle has hreadyout low", address));
      if (hresp === 1'b1)
        error_first = 1'b1;
      else if (hresp !== 1'b0)
        fail($sformatf("AHB hresp unknown at 0x%03x", address));
      last_waits++;
      if (last_waits > 200) begin
        fail($sformatf("AHB access at 0x%03x holds hreadyout low for 200 cycles", address));
        break;
      end
    end
    if (error && !error_first)
      fail($sformatf("AHB ERROR at 0x%03x in one cycle, two expected", address));
    if (!error && error_first)
      fail($sformatf("AHB ERROR at 0x%03x started but the access completed OKAY", address));
    last_error = error;
  endtask

  // An access at bad_address that must end in an ERROR response, and one at
  // address whose address phase is driven in the ERROR's first cycle, so that
  // the slave decodes it in the ERROR's second cycle. The change from IDLE to
  // NONSEQ while hready is low is the one that AHB-Lite allows.
  task automatic transfer_after_error(input  bit [11:0] bad_address,
                                      input  bit [11:0] address,
                                      input  bit        write,
                                      input  bit [31:0] write_data,
                                      output bit [31:0] read_data,
                                      output bit        error);
    int waits;
    read_data = '0;
    error     = 1'b1;
    @(posedge hclk);
    while (hresetn !== 1'b1 || hready !== 1'b1)
      @(posedge hclk);

    // Access that is answered with ERROR
    hsel   <= 1'b1;
    haddr  <= bad_address;
    htrans <= NONSEQ;
    hwrite <= 1'b0;
    hsize  <= 3'd2;
    do
      @(posedge hclk);
    while (hready !== 1'b1 && hresetn === 1'b1);
    hsel   <= 1'b0;
    htrans <= IDLE;
    @(posedge hclk);
    if (hreadyout !== 1'b0 || hresp !== 1'b1) begin
      fail($sformatf("AHB access at 0x%03x got no ERROR in its first data cycle (hreadyout %b, hresp %b)",
                     bad_address, hreadyout, hresp));
      bus_idle();
      return;
    end

    // Next access in the ERROR's first cycle
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= NONSEQ;
    hwrite <= write;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b1)
      fail($sformatf("AHB ERROR at 0x%03x: no second cycle (hreadyout %b, hresp %b)", bad_address, hreadyout, hresp));
    last_address_time = $realtime;
    hsel   <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    if (write)
      hwdata <= write_data;

    // Its data phase
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        read_data = hrdata;
        error     = hresp === 1'b1;
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB access at 0x%03x after an ERROR holds hreadyout low for 200 cycles", address));
        break;
      end
    end
    last_error = error;
  endtask

  // --------------------------------------------------------------------------
  // Request port of the test
  // --------------------------------------------------------------------------

  // Every access of the test runs through this one process, which keeps a
  // single copy of the transfer code in simulators that inline tasks
  bit          request;
  bit [11:0]   request_address;
  bit          request_write;
  bit [31:0]   request_data;
  int          request_other_waits;
  bit          request_after_error;
  bit [11:0]   request_bad_address;
  bit [31:0]   reply_data;
  bit          reply_error;

  initial begin
    request = 1'b0;
    forever begin
      wait (request === 1'b1);
      if (request_after_error)
        transfer_after_error(request_bad_address, request_address, request_write, request_data, reply_data, reply_error);
      else
        transfer(request_address, request_write, request_data, request_other_waits, reply_data, reply_error);
      request = 1'b0;
    end
  end

  // Cycles with hsel high but a transfer type that starts no access
  task automatic no_access(input bit [11:0] address, input bit [1:0] kind, input int cycles);
    @(posedge hclk);
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= kind;
    hwrite <= 1'b1;
    repeat (cycles) begin
      hwdata <= random_next(random_state);
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB answers an %s cycle with a wait or an ERROR",
                       kind == IDLE ? "IDLE" : "BUSY"));
    end
    bus_idle();
  endtask

endmodule
