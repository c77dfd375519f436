// ----------------------------------------------------------------------------
// vrs_top.sv   Havenstone-VRS top level
// ----------------------------------------------------------------------------
module vrs_top #(
  parameter int unsigned SLICE_CHAINS = 24,
  parameter int unsigned TOP_CHAINS   = 64
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hclk,
  input  logic                                  hresetn,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [4*SLICE_CHAINS+TOP_CHAINS-1:0]  scan_in,
  output logic [4*SLICE_CHAINS+TOP_CHAINS-1:0]  scan_out,

  // Shader return
  input  logic                                  ret_valid,
  output logic                                  ret_ready,
  input  logic [31:0]                           ret_tag,
  input  logic [255:0]                          ret_data,

  // Launch
  output logic                                  launch_valid,
  input  logic                                  launch_ready,
  output logic [63:0]                           launch_desc,

  // Rate image, AXI4 read
  output logic                                  rimg_arvalid,
  input  logic                                  rimg_arready,
  output logic [31:0]                           rimg_araddr,
  output logic [7:0]                            rimg_arlen,
  output logic [2:0]                            rimg_arsize,
  output logic [1:0]                            rimg_arburst,
  input  logic                                  rimg_rvalid,
  output logic                                  rimg_rready,
  input  logic [127:0]                          rimg_rdata,
  input  logic [1:0]                            rimg_rresp,
  input  logic                                  rimg_rlast,

  // Register port, AHB-Lite on hclk
  input  logic                                  ahb_hsel,
  input  logic [11:0]                           ahb_haddr,
  input  logic [1:0]                            ahb_htrans,
  input  logic                                  ahb_hwrite,
  input  logic [2:0]                            ahb_hsize,
  input  logic [31:0]                           ahb_hwdata,
  input  logic                                  ahb_hready,
  output logic                                  ahb_hreadyout,
  output logic [31:0]                           ahb_hrdata,
  output logic                                  ahb_hresp,

  // Write-back, one port per slice
  output logic                                  wb0_valid,
  input  logic                                  wb0_ready,
  output logic [31:0]                           wb0_addr,
  output logic [255:0]                          wb0_data,
  output logic [31:0]                           wb0_strb,
  output logic                                  wb1_valid,
  input  logic                                  wb1_ready,
  output logic [31:0]                           wb1_addr,
  output logic [255:0]                          wb1_data,
  output logic [31:0]                           wb1_strb,
  output logic                                  wb2_valid,
  input  logic                                  wb2_ready,
  output logic [31:0]                           wb2_addr,
  output logic [255:0]                          wb2_data,
  output logic [31:0]                           wb2_strb,
  output logic                                  wb3_valid,
  input  logic                                  wb3_ready,
  output logic [31:0]                           wb3_addr,
  output logic [255:0]                          wb3_data,
  output logic [31:0]                           wb3_strb
);

  localparam int unsigned SLICES = 4;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic fabric_rst_n;
  logic fabric_core_rst_n;
  logic core_in_reset;

  vrs_reset_sync u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  vrs_reset_sync u_fabric_core_reset (
    .clk        (hclk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (fabric_core_rst_n)
  );

  vrs_reset_sync u_crossing_reset (
    .clk        (clk),
    .async_rst_n(hresetn),
    .test_mode  (test_mode),
    .sync_rst_n (fabric_rst_n)
  );

  assign core_in_reset = !fabric_core_rst_n;

  // rst_n closes the clk ports from its fall, ahead of the synchronized
  // reset that clears their registers at edge 3. The gates only drive pins,
  // so no register takes rst_n unsynchronized. test_mode opens them as it
  // holds that reset released.
  logic ports_open;

  assign ports_open = rst_n | test_mode;

  // --------------------------------------------------------------------------
  // Register port and core registers
  // --------------------------------------------------------------------------

  logic [12:0] cfg_width;
  logic [12:0] cfg_height;
  logic [31:7] cfg_rate_base;
  logic [31:7] cfg_rate_pitch;
  logic [31:5] cfg_dst_base;
  logic [31:5] cfg_dst_pitch;
  logic        xreq_toggle;
  logic        xreq_write;
  logic [3:0]  xreq_offset;
  logic [31:0] xreq_wdata;
  logic        xack_toggle;
  logic [31:0] xack_rdata;
  logic        xack_performed;

  logic        frame_start;
  logic        frame_busy;
  logic        frame_bilinear;
  logic [12:0] frame_width;
  logic [12:0] frame_height;
  logic [31:7] frame_rate_base;
  logic [31:7] frame_rate_pitch;
  logic [31:5] frame_dst_base;
  logic [31:5] frame_dst_pitch;
  logic        frame_done;
  logic        tile_done;
  logic        set_rate_err;
  logic        set_code_err;
  logic        set_stray;

  vrs_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_in_reset (core_in_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_rate_base (cfg_rate_base),
    .cfg_rate_pitch(cfg_rate_pitch),
    .cfg_dst_base  (cfg_dst_base),
    .cfg_dst_pitch (cfg_dst_pitch),
    .xreq_toggle   (xreq_toggle),
    .xreq_write    (xreq_write),
    .xreq_offset   (xreq_offset),
    .xreq_wdata    (xreq_wdata),
    .xack_toggle   (xack_toggle),
    .xack_rdata    (xack_rdata),
    .xack_performed(xack_performed)
  );

  vrs_regs_core u_regs_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .xreq_toggle     (xreq_toggle),
    .xreq_write      (xreq_write),
    .xreq_offset     (xreq_offset),
    .xreq_wdata      (xreq_wdata),
    .xack_toggle     (xack_toggle),
    .xack_rdata      (xack_rdata),
    .xack_performed  (xack_performed),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_rate_base   (cfg_rate_base),
    .cfg_rate_pitch  (cfg_rate_pitch),
    .cfg_dst_base    (cfg_dst_base),
    .cfg_dst_pitch   (cfg_dst_pitch),
    .frame_start     (frame_start),
    .frame_busy      (frame_busy),
    .frame_bilinear  (frame_bilinear),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .frame_rate_base (frame_rate_base),
    .frame_rate_pitch(frame_rate_pitch),
    .frame_dst_base  (frame_dst_base),
    .frame_dst_pitch (frame_dst_pitch),
    .frame_done      (frame_done),
    .tile_done       (tile_done),
    .set_rate_err    (set_rate_err),
    .set_code_err    (set_code_err),
    .set_stray       (set_stray)
  );

  // --------------------------------------------------------------------------
  // Rate reader
  // --------------------------------------------------------------------------

  logic [8:0] rows_launched;
  logic [8:0] rows_fetched;
  logic       lookup_valid;
  logic [7:0] lookup_x;
  logic [7:0] lookup_y;
  logic       lookup_ready;
  logic       result_valid;
  logic [3:0] result_rate;
  logic       reader_arvalid;
  logic       reader_rready;

  vrs_rate_reader u_rate_reader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .frame_rate_base (frame_rate_base),
    .frame_rate_pitch(frame_rate_pitch),
    .rimg_arvalid    (reader_arvalid),
    .rimg_arready    (rimg_arready),
    .rimg_araddr     (rimg_araddr),
    .rimg_arlen      (rimg_arlen),
    .rimg_arsize     (rimg_arsize),
    .rimg_arburst    (rimg_arburst),
    .rimg_rvalid     (rimg_rvalid),
    .rimg_rready     (reader_rready),
    .rimg_rdata      (rimg_rdata),
    .rimg_rresp      (rimg_rresp),
    .rimg_rlast      (rimg_rlast),
    .rows_launched   (rows_launched),
    .rows_fetched    (rows_fetched),
    .lookup_valid    (lookup_valid),
    .lookup_x        (lookup_x),
    .lookup_y        (lookup_y),
    .lookup_ready    (lookup_ready),
    .result_valid    (result_valid),
    .result_rate     (result_rate),
    .set_rate_err    (set_rate_err)
  );

  // --------------------------------------------------------------------------
  // Launch unit and scoreboard
  // --------------------------------------------------------------------------

  logic [7:0]  check_x;
  logic [7:0]  check_y;
  logic [7:0]  check_right_x;
  logic [7:0]  check_upper_y;
  logic        check_has_upper;
  logic        check_has_strip;
  logic        check_blocked;
  logic        check_free_valid;
  logic [4:0]  check_free_slot;

  logic        alloc_valid;
  logic [4:0]  alloc_slot;
  logic [7:0]  alloc_x;
  logic [7:0]  alloc_y;
  logic [3:0]  alloc_rate;
  logic [3:0]  alloc_up_rate;
  logic        alloc_up_pair;
  logic [26:0] alloc_base;
  logic        alloc_last_column;
  logic [4:0]  alloc_columns;
  logic        alloc_last_row;
  logic [4:0]  alloc_rows;

  logic        slots_free;
  logic        launcher_valid;
  logic        return_idle;
  logic [3:0]  slice_idle;
  logic [3:0]  writeback_idle;

  vrs_launch u_launch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_bilinear   (frame_bilinear),
    .frame_dst_base   (frame_dst_base),
    .frame_dst_pitch  (frame_dst_pitch),
    .frame_done       (frame_done),
    .set_code_err     (set_code_err),
    .rows_fetched     (rows_fetched),
    .rows_launched    (rows_launched),
    .lookup_valid     (lookup_valid),
    .lookup_x         (lookup_x),
    .lookup_y         (lookup_y),
    .lookup_ready     (lookup_ready),
    .result_valid     (result_valid),
    .result_rate      (result_rate),
    .check_x          (check_x),
    .check_y          (check_y),
    .check_right_x    (check_right_x),
    .check_upper_y    (check_upper_y),
    .check_has_upper  (check_has_upper),
    .check_has_strip  (check_has_strip),
    .check_blocked    (check_blocked),
    .check_free_valid (check_free_valid),
    .check_free_slot  (check_free_slot),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_x          (alloc_x),
    .alloc_y          (alloc_y),
    .alloc_rate       (alloc_rate),
    .alloc_up_rate    (alloc_up_rate),
    .alloc_up_pair    (alloc_up_pair),
    .alloc_base       (alloc_base),
    .alloc_last_column(alloc_last_column),
    .alloc_columns    (alloc_columns),
    .alloc_last_row   (alloc_last_row),
    .alloc_rows       (alloc_rows),
    .launch_valid     (launcher_valid),
    .launch_ready     (launch_ready),
    .launch_desc      (launch_desc),
    .slots_free       (slots_free),
    .return_idle      (return_idle),
    .slice_idle       (slice_idle),
    .writeback_idle   (writeback_idle)
  );

  logic [31:0] read_select;
  logic        read_receiving;
  logic [4:0]  read_next;
  logic [7:0]  read_x;
  logic [3:0]  read_strip_row;
  logic [3:0]  read_rate;
  logic [3:0]  read_up_rate;
  logic        read_up_pair;
  logic [26:0] read_base;
  logic        read_last_column;
  logic [4:0]  read_columns;
  logic        read_last_row;
  logic [4:0]  read_rows;

  logic        commit_valid;
  logic [4:0]  commit_slot;
  logic [4:0]  commit_next;
  logic        commit_last;
  logic        start_valid;

  vrs_scoreboard u_scoreboard (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .check_x          (check_x),
    .check_y          (check_y),
    .check_right_x    (check_right_x),
    .check_upper_y    (check_upper_y),
    .check_has_upper  (check_has_upper),
    .check_has_strip  (check_has_strip),
    .check_blocked    (check_blocked),
    .check_free_valid (check_free_valid),
    .check_free_slot  (check_free_slot),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_x          (alloc_x),
    .alloc_y          (alloc_y),
    .alloc_rate       (alloc_rate),
    .alloc_up_rate    (alloc_up_rate),
    .alloc_up_pair    (alloc_up_pair),
    .alloc_base       (alloc_base),
    .alloc_last_column(alloc_last_column),
    .alloc_columns    (alloc_columns),
    .alloc_last_row   (alloc_last_row),
    .alloc_rows       (alloc_rows),
    .launch_valid     (launcher_valid),
    .launch_ready     (launch_ready),
    .start_valid      (start_valid),
    .read_select      (read_select),
    .read_receiving   (read_receiving),
    .read_next        (read_next),
    .read_x           (read_x),
    .read_strip_row   (read_strip_row),
    .read_rate        (read_rate),
    .read_up_rate     (read_up_rate),
    .read_up_pair     (read_up_pair),
    .read_base        (read_base),
    .read_last_column (read_last_column),
    .read_columns     (read_columns),
    .read_last_row    (read_last_row),
    .read_rows        (read_rows),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_next      (commit_next),
    .commit_last      (commit_last),
    .tile_done        (tile_done),
    .all_free         (slots_free)
  );

  // --------------------------------------------------------------------------
  // Return station and halo buffer
  // --------------------------------------------------------------------------

  logic [3:0]          job_valid;
  logic [3:0][4:0]     job_slot;
  logic [3:0][3:0]     job_row;
  logic [3:0][127:0]   job_samples;
  logic [2:0][31:0]    job_right;
  logic [3:0][7:0]     job_column;
  logic [3:0][3:0]     job_rate;
  logic [3:0][2:0]     job_xlimit;
  logic [3:0][4:0]     job_ylimit;
  logic [3:0]          job_has_lower;
  logic [3:0]          job_up_pair;
  logic [3:0]          job_row_pair;
  logic [3:0][3:0]     job_up_rate;
  logic [3:0][26:0]    job_base;
  logic                job_own_split;
  logic                job_band_only;
  logic                job_upper_only;
  logic                job_right_read;
  logic                job_right_keep;

  logic                halo_bank;
  logic                halo_write;
  logic [7:0]          halo_write_address;
  logic [31:0]         halo_write_sample;
  logic                halo_read;
  logic [7:0]          halo_read_address;

  logic [SLICES-1:0]   stat_done;
  logic [SLICES-1:0]   stat_idle;
  logic [SLICES-1:0]   done_pulse;
  logic [SLICES-1:0]   port_held;
  logic [SLICES-1:0]   station_idle;
  logic                return_ready;

  vrs_return u_return (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bilinear          (frame_bilinear),
    .ret_valid         (ret_valid),
    .ret_ready         (return_ready),
    .ret_tag           (ret_tag),
    .ret_data          (ret_data),
    .read_select       (read_select),
    .read_receiving    (read_receiving),
    .read_next         (read_next),
    .read_x            (read_x),
    .read_strip_row    (read_strip_row),
    .read_rate         (read_rate),
    .read_up_rate      (read_up_rate),
    .read_up_pair      (read_up_pair),
    .read_base         (read_base),
    .read_last_column  (read_last_column),
    .read_columns      (read_columns),
    .read_last_row     (read_last_row),
    .read_rows         (read_rows),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_rate        (alloc_rate),
    .start_valid       (start_valid),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .commit_next       (commit_next),
    .commit_last       (commit_last),
    .set_stray         (set_stray),
    .job_valid         (job_valid),
    .job_slot          (job_slot),
    .job_row           (job_row),
    .job_samples       (job_samples),
    .job_right         (job_right),
    .job_column        (job_column),
    .job_rate          (job_rate),
    .job_xlimit        (job_xlimit),
    .job_ylimit        (job_ylimit),
    .job_has_lower     (job_has_lower),
    .job_up_pair       (job_up_pair),
    .job_row_pair      (job_row_pair),
    .job_up_rate       (job_up_rate),
    .job_base          (job_base),
    .job_own_split     (job_own_split),
    .job_band_only     (job_band_only),
    .job_upper_only    (job_upper_only),
    .job_right_read    (job_right_read),
    .job_right_keep    (job_right_keep),
    .job_done          (done_pulse),
    .port_held         (port_held),
    .halo_bank         (halo_bank),
    .halo_write        (halo_write),
    .halo_write_address(halo_write_address),
    .halo_write_sample (halo_write_sample),
    .halo_read         (halo_read),
    .halo_read_address (halo_read_address),
    .idle              (return_idle)
  );

  logic         halo_job_valid;
  logic [4:0]   halo_job_slot;
  logic [3:0]   halo_job_row;
  logic [127:0] halo_job_samples;
  logic [31:0]  halo_job_right;
  logic [7:0]   halo_job_column;
  logic [3:0]   halo_job_rate;
  logic [2:0]   halo_job_xlimit;
  logic [4:0]   halo_job_ylimit;
  logic         halo_job_has_lower;
  logic         halo_job_up_pair;
  logic         halo_job_band_only;
  logic         halo_job_own_split;
  logic         halo_job_row_pair;
  logic [3:0]   halo_job_up_rate;
  logic [31:0]  halo_job_base;

  vrs_halo u_halo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bank         (halo_bank),
    .write        (halo_write),
    .write_address(halo_write_address),
    .write_sample (halo_write_sample),
    .read         (halo_read),
    .read_address (halo_read_address),
    .in_valid     (job_valid[3]),
    .in_slot      (job_slot[3]),
    .in_row       (job_row[3]),
    .in_samples   (job_samples[3]),
    .in_column    (job_column[3]),
    .in_rate      (job_rate[3]),
    .in_xlimit    (job_xlimit[3]),
    .in_ylimit    (job_ylimit[3]),
    .in_has_lower (job_has_lower[3]),
    .in_up_pair   (job_up_pair[3]),
    .in_band_only (job_band_only),
    .in_own_split (job_own_split),
    .in_row_pair  (job_row_pair[3]),
    .in_up_rate   (job_up_rate[3]),
    .in_base      (job_base[3]),
    .in_right_read(job_right_read),
    .in_right_keep(job_right_keep),
    .job_valid    (halo_job_valid),
    .job_slot     (halo_job_slot),
    .job_row      (halo_job_row),
    .job_samples  (halo_job_samples),
    .job_right    (halo_job_right),
    .job_column   (halo_job_column),
    .job_rate     (halo_job_rate),
    .job_xlimit   (halo_job_xlimit),
    .job_ylimit   (halo_job_ylimit),
    .job_has_lower(halo_job_has_lower),
    .job_up_pair  (halo_job_up_pair),
    .job_band_only(halo_job_band_only),
    .job_own_split(halo_job_own_split),
    .job_row_pair (halo_job_row_pair),
    .job_up_rate  (halo_job_up_rate),
    .job_base     (halo_job_base)
  );

  // --------------------------------------------------------------------------
  // Slices and write-back stations
  // --------------------------------------------------------------------------

  // Every net between the top band and a slice has a register at the top's
  // end. Jobs leave from registers, and the registers below take the slice's
  // outputs, its reset and its frame settings.
  logic [SLICES-1:0]        slice_rst_n;
  logic [SLICES-1:0]        slice_bilinear;
  logic [SLICES-1:0][26:0]  slice_pitch;

  always_ff @(posedge clk) begin
    slice_rst_n    <= {SLICES{core_rst_n}};
    slice_bilinear <= {SLICES{frame_bilinear}};
    slice_pitch    <= {SLICES{frame_dst_pitch}};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_pulse     <= '0;
      slice_idle     <= '1;
      writeback_idle <= '1;
    end else begin
      done_pulse     <= stat_done;
      slice_idle     <= stat_idle;
      writeback_idle <= station_idle;
    end
  end

  logic [SLICES-1:0]         beat_valid;
  logic [SLICES-1:0][4:0]    beat_slot;
  logic [SLICES-1:0][3:0]    beat_row;
  logic [SLICES-1:0][127:0]  beat_samples;
  logic [SLICES-1:0][31:0]   halo_right;
  logic [SLICES-1:0][7:0]    desc_column;
  logic [SLICES-1:0][3:0]    desc_rate;
  logic [SLICES-1:0][2:0]    desc_xlimit;
  logic [SLICES-1:0][4:0]    desc_ylimit;
  logic [SLICES-1:0]         desc_has_lower;
  logic [SLICES-1:0]         desc_up_pair;
  logic [SLICES-1:0]         desc_band_only;
  logic [SLICES-1:0]         desc_column_skip;
  logic [SLICES-1:0]         desc_own_split;
  logic [SLICES-1:0]         desc_row_pair;
  logic [SLICES-1:0][3:0]    desc_up_rate;
  logic [SLICES-1:0][31:0]   desc_base;

  // Slice 3's job leaves the halo buffer a cycle after the others leave S1.
  // The column-only job is gone with the held tiles, so its flag is zero.
  assign beat_valid       = {halo_job_valid, job_valid[2:0]};
  assign beat_slot        = {halo_job_slot, job_slot[2:0]};
  assign beat_row         = {halo_job_row, job_row[2:0]};
  assign beat_samples     = {halo_job_samples, job_samples[2:0]};
  assign halo_right       = {halo_job_right, job_right};
  assign desc_column      = {halo_job_column, job_column[2:0]};
  assign desc_rate        = {halo_job_rate, job_rate[2:0]};
  assign desc_xlimit      = {halo_job_xlimit, job_xlimit[2:0]};
  assign desc_ylimit      = {halo_job_ylimit, job_ylimit[2:0]};
  assign desc_has_lower   = {halo_job_has_lower, job_has_lower[2:0]};
  assign desc_up_pair     = {halo_job_up_pair, job_up_pair[2:0]};
  assign desc_band_only   = {halo_job_band_only, 1'b0, job_upper_only, 1'b0};
  assign desc_column_skip = 4'b0000;
  assign desc_own_split   = {halo_job_own_split, 3'b000};
  assign desc_row_pair    = {halo_job_row_pair, job_row_pair[2:0]};
  assign desc_up_rate     = {halo_job_up_rate, job_up_rate[2:0]};
  assign desc_base        = {halo_job_base, job_base[2][26:0], 5'd0, job_base[1][26:0], 5'd0,
                             job_base[0][26:0], 5'd0};

  logic [SLICES-1:0]         slice_wb_valid;
  logic [SLICES-1:0]         slice_wb_ready;
  logic [SLICES-1:0][31:0]   slice_wb_addr;
  logic [SLICES-1:0][255:0]  slice_wb_data;
  logic [SLICES-1:0][31:0]   slice_wb_strb;

  logic [SLICES-1:0]         port_valid;
  logic [SLICES-1:0]         port_ready;
  logic [SLICES-1:0][31:0]   port_addr;
  logic [SLICES-1:0][255:0]  port_data;
  logic [SLICES-1:0][31:0]   port_strb;

  logic [4*SLICE_CHAINS-1:0]            slice_scan_out;
  logic [4*SLICE_CHAINS+TOP_CHAINS-1:0] chain_in;
  logic [4*SLICE_CHAINS+TOP_CHAINS-1:0] chain_out;
  logic                                 unused_busy;

  assign unused_busy = frame_busy;

  // Scan ports meet a flop at the pins, so the way to each chain has a cycle
  vrs_scan_ports #(.CHAINS(4*SLICE_CHAINS+TOP_CHAINS)) u_scan_ports (
    .clk       (clk),
    .hclk      (hclk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // The top's own chains are stitched in the layout between their stages
  assign chain_out = {chain_in[4*SLICE_CHAINS +: TOP_CHAINS], slice_scan_out};

  // Slices west to east, named for the floorplan and the scan order
  vrs_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .cfg_bilinear  (slice_bilinear[0]),
    .cfg_pitch     (slice_pitch[0]),
    .beat_valid    (beat_valid[0]),
    .beat_slot     (beat_slot[0]),
    .beat_row      (beat_row[0]),
    .beat_samples  (beat_samples[0]),
    .halo_right    (halo_right[0]),
    .desc_column   (desc_column[0]),
    .desc_rate     (desc_rate[0]),
    .desc_xlimit   (desc_xlimit[0]),
    .desc_ylimit   (desc_ylimit[0]),
    .desc_has_lower(desc_has_lower[0]),
    .desc_up_pair  (desc_up_pair[0]),
    .desc_band_only(desc_band_only[0]),
    .desc_column_skip(desc_column_skip[0]),
    .desc_own_split(desc_own_split[0]),
    .desc_row_pair (desc_row_pair[0]),
    .desc_up_rate  (desc_up_rate[0]),
    .desc_base     (desc_base[0]),
    .stat_done     (stat_done[0]),
    .stat_idle     (stat_idle[0]),
    .wb_valid      (slice_wb_valid[0]),
    .wb_ready      (slice_wb_ready[0]),
    .wb_addr       (slice_wb_addr[0]),
    .wb_data       (slice_wb_data[0]),
    .wb_strb       (slice_wb_strb[0])
  );

  vrs_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .cfg_bilinear  (slice_bilinear[1]),
    .cfg_pitch     (slice_pitch[1]),
    .beat_valid    (beat_valid[1]),
    .beat_slot     (beat_slot[1]),
    .beat_row      (beat_row[1]),
    .beat_samples  (beat_samples[1]),
    .halo_right    (halo_right[1]),
    .desc_column   (desc_column[1]),
    .desc_rate     (desc_rate[1]),
    .desc_xlimit   (desc_xlimit[1]),
    .desc_ylimit   (desc_ylimit[1]),
    .desc_has_lower(desc_has_lower[1]),
    .desc_up_pair  (desc_up_pair[1]),
    .desc_band_only(desc_band_only[1]),
    .desc_column_skip(desc_column_skip[1]),
    .desc_own_split(desc_own_split[1]),
    .desc_row_pair (desc_row_pair[1]),
    .desc_up_rate  (desc_up_rate[1]),
    .desc_base     (desc_base[1]),
    .stat_done     (stat_done[1]),
    .stat_idle     (stat_idle[1]),
    .wb_valid      (slice_wb_valid[1]),
    .wb_ready      (slice_wb_ready[1]),
    .wb_addr       (slice_wb_addr[1]),
    .wb_data       (slice_wb_data[1]),
    .wb_strb       (slice_wb_strb[1])
  );

  vrs_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .cfg_bilinear  (slice_bilinear[2]),
    .cfg_pitch     (slice_pitch[2]),
    .beat_valid    (beat_valid[2]),
    .beat_slot     (beat_slot[2]),
    .beat_row      (beat_row[2]),
    .beat_samples  (beat_samples[2]),
    .halo_right    (halo_right[2]),
    .desc_column   (desc_column[2]),
    .desc_rate     (desc_rate[2]),
    .desc_xlimit   (desc_xlimit[2]),
    .desc_ylimit   (desc_ylimit[2]),
    .desc_has_lower(desc_has_lower[2]),
    .desc_up_pair  (desc_up_pair[2]),
    .desc_band_only(desc_band_only[2]),
    .desc_column_skip(desc_column_skip[2]),
    .desc_own_split(desc_own_split[2]),
    .desc_row_pair (desc_row_pair[2]),
    .desc_up_rate  (desc_up_rate[2]),
    .desc_base     (desc_base[2]),
    .stat_done     (stat_done[2]),
    .stat_idle     (stat_idle[2]),
    .wb_valid      (slice_wb_valid[2]),
    .wb_ready      (slice_wb_ready[2]),
    .wb_addr       (slice_wb_addr[2]),
    .wb_data       (slice_wb_data[2]),
    .wb_strb       (slice_wb_strb[2])
  );

  vrs_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .cfg_bilinear  (slice_bilinear[3]),
    .cfg_pitch     (slice_pitch[3]),
    .beat_valid    (beat_valid[3]),
    .beat_slot     (beat_slot[3]),
    .beat_row      (beat_row[3]),
    .beat_samples  (beat_samples[3]),
    .halo_right    (halo_right[3]),
    .desc_column   (desc_column[3]),
    .desc_rate     (desc_rate[3]),
    .desc_xlimit   (desc_xlimit[3]),
    .desc_ylimit   (desc_ylimit[3]),
    .desc_has_lower(desc_has_lower[3]),
    .desc_up_pair  (desc_up_pair[3]),
    .desc_band_only(desc_band_only[3]),
    .desc_column_skip(desc_column_skip[3]),
    .desc_own_split(desc_own_split[3]),
    .desc_row_pair (desc_row_pair[3]),
    .desc_up_rate  (desc_up_rate[3]),
    .desc_base     (desc_base[3]),
    .stat_done     (stat_done[3]),
    .stat_idle     (stat_idle[3]),
    .wb_valid      (slice_wb_valid[3]),
    .wb_ready      (slice_wb_ready[3]),
    .wb_addr       (slice_wb_addr[3]),
    .wb_data       (slice_wb_data[3]),
    .wb_strb       (slice_wb_strb[3])
  );

  // Write-back stations in the south band, one per slice
  vrs_wb_station u_station0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (slice_wb_valid[0]),
    .in_ready (slice_wb_ready[0]),
    .in_addr  (slice_wb_addr[0]),
    .in_data  (slice_wb_data[0]),
    .in_strb  (slice_wb_strb[0]),
    .out_valid(port_valid[0]),
    .out_ready(port_ready[0]),
    .out_addr (port_addr[0]),
    .out_data (port_data[0]),
    .out_strb (port_strb[0]),
    .idle     (station_idle[0])
  );

  vrs_wb_station u_station1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (slice_wb_valid[1]),
    .in_ready (slice_wb_ready[1]),
    .in_addr  (slice_wb_addr[1]),
    .in_data  (slice_wb_data[1]),
    .in_strb  (slice_wb_strb[1]),
    .out_valid(port_valid[1]),
    .out_ready(port_ready[1]),
    .out_addr (port_addr[1]),
    .out_data (port_data[1]),
    .out_strb (port_strb[1]),
    .idle     (station_idle[1])
  );

  vrs_wb_station u_station2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (slice_wb_valid[2]),
    .in_ready (slice_wb_ready[2]),
    .in_addr  (slice_wb_addr[2]),
    .in_data  (slice_wb_data[2]),
    .in_strb  (slice_wb_strb[2]),
    .out_valid(port_valid[2]),
    .out_ready(port_ready[2]),
    .out_addr (port_addr[2]),
    .out_data (port_data[2]),
    .out_strb (port_strb[2]),
    .idle     (station_idle[2])
  );

  vrs_wb_station u_station3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (slice_wb_valid[3]),
    .in_ready (slice_wb_ready[3]),
    .in_addr  (slice_wb_addr[3]),
    .in_data  (slice_wb_data[3]),
    .in_strb  (slice_wb_strb[3]),
    .out_valid(port_valid[3]),
    .out_ready(port_ready[3]),
    .out_addr (port_addr[3]),
    .out_data (port_data[3]),
    .out_strb (port_strb[3]),
    .idle     (station_idle[3])
  );

  // Stalled ports, for the return station's backlog
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_held <= '0;
    end else begin
      port_held <= port_valid & ~port_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back ports
  // --------------------------------------------------------------------------

  assign wb0_valid     = port_valid[0] & ports_open;
  assign wb0_addr      = port_addr[0];
  assign wb0_data      = port_data[0];
  assign wb0_strb      = port_strb[0];
  assign wb1_valid     = port_valid[1] & ports_open;
  assign wb1_addr      = port_addr[1];
  assign wb1_data      = port_data[1];
  assign wb1_strb      = port_strb[1];
  assign wb2_valid     = port_valid[2] & ports_open;
  assign wb2_addr      = port_addr[2];
  assign wb2_data      = port_data[2];
  assign wb2_strb      = port_strb[2];
  assign wb3_valid     = port_valid[3] & ports_open;
  assign wb3_addr      = port_addr[3];
  assign wb3_data      = port_data[3];
  assign wb3_strb      = port_strb[3];
  assign port_ready    = {wb3_ready, wb2_ready, wb1_ready, wb0_ready};

  // --------------------------------------------------------------------------
  // Handshake outputs of the other clk ports
  // --------------------------------------------------------------------------

  assign rimg_arvalid  = reader_arvalid & ports_open;
  assign rimg_rready   = reader_rready & ports_open;
  assign launch_valid  = launcher_valid & ports_open;
  assign ret_ready     = return_ready & ports_open;

endmodule
