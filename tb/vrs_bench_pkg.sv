// ============================================================================
// vrs_bench_pkg.sv    testbench random numbers and failure accounting
// ============================================================================

`timescale 1ns / 1ps

package vrs_bench_pkg;

  // --------------------------------------------------------------------------
  // Failure accounting
  // --------------------------------------------------------------------------

  int    print_limit = 30;

  // Set by the block checker while no back-pressure is left on the write
  // ports: every block owed for the beats accepted up to the last cycle
  // with a wbN_ready low has been transferred
  bit    pressure_clear = 1'b1;
  int    error_count;
  string first_error;

  // Messages are counted here and the $error is raised once at the end of
  // the run, because Verilator stops at its first $error and would lose the
  // closing BENCH FAIL line and the figures.
  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= print_limit)
      $display("[%t] ERROR %s", $realtime, message);
    else if (error_count == print_limit + 1)
      $display("[%t] further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Every model keeps its own xorshift state, so a change of scheduling in
  // one simulator does not move the stimulus of another unit.
  function automatic int unsigned random_seed(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = seed * 32'h9e37_79b9 + stream * 32'h85eb_ca6b + 32'h2545_f491;
    state = state ^ (state >> 15);
    if (state == 0)
      state = 32'h1234_5679;
    return state;
  endfunction

  function automatic int unsigned random_next(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Uniform in low to high, both included
  function automatic int random_range(inout int unsigned state, input int low, input int high);
    int unsigned span;
    if (high <= low)
      return low;
    span = int'(high - low + 1);
    return low + int'(random_next(state) % span);
  endfunction

  function automatic bit random_chance(inout int unsigned state, input int percent);
    if (percent <= 0)
      return 1'b0;
    if (percent >= 100)
      return 1'b1;
    return (random_next(state) % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Return orders of the dispatcher
  // --------------------------------------------------------------------------

  localparam int RETURN_IN_ORDER   = 0;
  localparam int RETURN_INTERLEAVE = 1;
  localparam int RETURN_REVERSE    = 2;
  localparam int RETURN_HOARD      = 3;

endpackage
