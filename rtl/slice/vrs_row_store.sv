// ----------------------------------------------------------------------------
// vrs_row_store.sv   previous-row and column words in two SRAMs
// ----------------------------------------------------------------------------
module vrs_row_store
  import vrs_slice_pkg::*;
(
  input  logic         clk,
  input  logic         bilinear,
  input  logic         take,
  input  logic         pass,
  input  job_t         job,
  output logic         write_only,
  output logic [159:0] upper_row
);

  // --------------------------------------------------------------------------
  // Job decode
  // --------------------------------------------------------------------------

  logic [1:0] width_log;
  logic [1:0] height_log;
  logic [1:0] up_width_log;
  logic [5:0] top_row;
  logic       last_row;
  logic       parity;

  assign width_log    = size_log(job.rate[1:0]);
  assign height_log   = size_log(job.rate[3:2]);
  assign up_width_log = size_log(job.up_rate[1:0]);
  assign top_row      = {2'd0, job.row} << height_log;
  assign parity       = job.column[0];

  always_comb begin
    case (height_log)
      2'd1:    last_row = (job.row == 4'd7);
      2'd2:    last_row = (job.row == 4'd3);
      default: last_row = (job.row == 4'd15);
    endcase
  end

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------

  logic read_previous;
  logic read_column;
  logic write_previous;
  logic write_column;
  logic previous_read_bank;
  logic previous_write_bank;
  logic column_bank;

  assign read_previous  = ((bilinear && height_log != 2'd0 && job.row != 4'd0
                            && top_row < {1'b0, job.ylimit})
                           || (height_log == 2'd0 && job.row[0])) && !job.band_only && !job.row_pair;
  assign read_column    = job.up_pair;
  assign write_previous = !last_row && !job.band_only;
  assign write_column   = last_row && job.has_lower && bilinear && height_log != 2'd0 && !job.column_skip;

  assign write_only = !read_previous && !read_column;

  assign previous_read_bank  = ~(job.row[0] ^ parity);
  assign previous_write_bank = job.row[0] ^ parity;
  assign column_bank         = ~parity;

  logic [7:0]   slot_address;
  logic [7:0]   column_address;
  logic [127:0] write_word;

  assign slot_address   = {3'd0, job.slot};
  assign column_address = 8'd32 + {1'd0, job.column[7:1]};
  assign write_word     = row_compress(job.samples, job.right, width_log);

  logic unused_job;

  assign unused_job = ^{job.xlimit, job.base, job.own_split};

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic column_here;
    logic previous_read_here;
    logic previous_write_here;

    assign column_here         = (column_bank == 1'(bank)) && (read_column || write_column);
    assign previous_read_here  = read_previous && (previous_read_bank == 1'(bank));
    assign previous_write_here = write_previous && (previous_write_bank == 1'(bank));

    assign bank_enable[bank]  = take && (column_here || previous_read_here || previous_write_here);
    assign bank_write[bank]   = (column_here && write_column) || previous_write_here;
    assign bank_address[bank] = column_here ? column_address : slot_address;

    vrs_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .write     (bank_write[bank]),
      .address   (bank_address[bank]),
      .write_data(write_word),
      .read_data (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Upper row
  // --------------------------------------------------------------------------

  // The word read stays on the SRAM output until the next job is taken that
  // reads. A job that passes only writes, and the SRAM holds its output
  // through a write, so the job in tap select keeps its upper row.
  logic       upper_bank;
  logic [1:0] upper_width_log;

  always_ff @(posedge clk) begin
    if (take && !pass) begin
      upper_bank      <= read_column ? column_bank : previous_read_bank;
      upper_width_log <= read_column ? up_width_log : width_log;
    end
  end

  assign upper_row = row_expand(bank_read_data[upper_bank], upper_width_log);

endmodule
