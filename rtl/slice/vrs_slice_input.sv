// ----------------------------------------------------------------------------
// vrs_slice_input.sv   job port registers and 8-entry job queue
// ----------------------------------------------------------------------------
module vrs_slice_input
  import vrs_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_bilinear,
  input  logic [26:0] cfg_pitch,
  input  logic        beat_valid,
  input  job_t        beat_job,

  output logic        frame_bilinear,
  output logic [26:0] frame_pitch,

  input  logic        take,
  output logic        head_valid,
  output job_t        head_job,
  output logic        busy
);

  localparam int unsigned DEPTH = 8;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic port_valid;
  job_t port_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_job       <= beat_job;
    frame_bilinear <= cfg_bilinear;
    frame_pitch    <= cfg_pitch;
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  job_t       entry [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       queue_empty;
  logic       push;
  logic       pop;

  assign queue_empty = (count == 4'd0);

  // An empty queue hands the port register straight to tap select
  assign head_valid = port_valid || !queue_empty;
  assign head_job   = queue_empty ? port_job : entry[read_pointer];

  assign push = port_valid && !(take && queue_empty);
  assign pop  = take && !queue_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= port_job;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign busy = port_valid || !queue_empty;

endmodule
