// ----------------------------------------------------------------------------
// vrs_output_stage.sv   block queue and write-back register
// ----------------------------------------------------------------------------
module vrs_output_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         block_valid,
  input  logic [31:0]  block_address,
  input  logic [31:0]  block_strobe,
  input  logic [255:0] block_data,

  output logic         stall,
  output logic         busy,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [31:0]  wb_addr,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_strb
);

  localparam int unsigned DEPTH       = 16;
  localparam int unsigned STALL_LEVEL = 12;

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  // Used counts entries from their write until the head moves into the wb_
  // register. Unread counts those not yet read from the register files.
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] head_pointer;
  logic [4:0] used;
  logic [4:0] unread;
  logic       fetched;
  logic       empty;

  assign empty = unread == 5'd0;

  // Each next state is worked out for wb_ready low and high, and wb_ready only
  // picks one, because it arrives late in the cycle from the top's station
  logic [1:0]      case_read;
  logic [1:0]      case_queued;
  logic [1:0]      case_advance;
  logic [1:0]      case_fetched;
  logic [1:0][4:0] case_used;
  logic [1:0][4:0] case_unread;
  logic [1:0][3:0] case_write_pointer;
  logic [1:0][3:0] case_read_pointer;
  logic [1:0][3:0] case_head_pointer;

  for (genvar ready = 0; ready < 2; ready++) begin : g_case
    logic free;
    logic bypass;

    assign free   = !wb_valid || ready != 0;
    assign bypass = block_valid && free && !fetched && empty;

    assign case_advance[ready] = fetched && free;
    assign case_queued[ready]  = block_valid && !bypass;
    assign case_read[ready]    = !empty && (!fetched || case_advance[ready]);
    assign case_fetched[ready] = case_read[ready] || (fetched && !case_advance[ready]);
    assign case_used[ready]    = used + {4'd0, case_queued[ready]} - {4'd0, case_advance[ready]};
    assign case_unread[ready]  = unread + {4'd0, case_queued[ready]} - {4'd0, case_read[ready]};

    assign case_write_pointer[ready] = case_queued[ready] ? write_pointer + 4'd1 : write_pointer;
    assign case_read_pointer[ready]  = case_read[ready] ? read_pointer + 4'd1 : read_pointer;
    assign case_head_pointer[ready]  = case_advance[ready] ? head_pointer + 4'd1 : head_pointer;
  end

  logic read;

  assign read = case_read[wb_ready];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_pointer  <= '0;
      used          <= '0;
      unread        <= '0;
      fetched       <= 1'b0;
    end else begin
      write_pointer <= case_write_pointer[wb_ready];
      read_pointer  <= case_read_pointer[wb_ready];
      head_pointer  <= case_head_pointer[wb_ready];
      used          <= case_used[wb_ready];
      unread        <= case_unread[wb_ready];
      fetched       <= case_fetched[wb_ready];
    end
  end

  assign stall = used >= 5'(STALL_LEVEL);
  assign busy  = used != 5'd0 || wb_valid;

  // --------------------------------------------------------------------------
  // Address and strobes
  // --------------------------------------------------------------------------

  // Every block is written at the write pointer. One that goes straight to the
  // wb_ register leaves the pointer where it is, so its entry stays free.
  logic [31:0] address_entry [DEPTH];
  logic [31:0] strobe_entry [DEPTH];

  always_ff @(posedge clk) begin
    if (block_valid) begin
      address_entry[write_pointer] <= block_address;
      strobe_entry[write_pointer]  <= block_strobe;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  // Only the first 16 words of each register file are used, because the
  // address and strobe queue holds 16 blocks
  logic [255:0] read_data;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    vrs_regfile_128x64 u_regfile (
      .clk          (clk),
      .write        (block_valid),
      .write_address({3'd0, write_pointer}),
      .write_data   (block_data[64*quarter +: 64]),
      .read         (read),
      .read_address ({3'd0, read_pointer}),
      .read_data    (read_data[64*quarter +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Write-back register
  // --------------------------------------------------------------------------

  // The register loads from the queue head when one is fetched, else from a
  // block arriving at an empty queue
  logic load_ready;
  logic load;

  assign load_ready = fetched || (block_valid && empty);
  assign load       = (!wb_valid || wb_ready) && load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= load || (wb_valid && !wb_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (fetched) begin
        wb_addr <= address_entry[head_pointer];
        wb_data <= read_data;
        wb_strb <= strobe_entry[head_pointer];
      end else begin
        wb_addr <= block_address;
        wb_data <= block_data;
        wb_strb <= block_strobe;
      end
    end
  end

endmodule
