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
    .xack_rdata    (xack_rdata)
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

  vrs_rate_reader u_rate_reader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .frame_rate_base (frame_rate_base),
    .frame_rate_pitch(frame_rate_pitch),
    .rimg_arvalid    (rimg_arvalid),
    .rimg_arready    (rimg_arready),
    .rimg_araddr     (rimg_araddr),
    .rimg_arlen      (rimg_arlen),
    .rimg_arsize     (rimg_arsize),
    .rimg_arburst    (rimg_arburst),
    .rimg_rvalid     (rimg_rvalid),
    .rimg_rready     (rimg_rready),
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
  logic [7:0]  check_left_x;
  logic [7:0]  check_right_x;
  logic [7:0]  check_upper_y;
  logic        check_has_left;
  logic        check_has_upper;
  logic        check_blocked;
  logic        check_free_valid;
  logic [4:0]  check_free_slot;
  logic        check_left_valid;
  logic [4:0]  check_left_slot;
  logic [3:0]  check_left_rate;
  logic [3:0]  check_left_up_rate;

  logic        alloc_valid;
  logic [4:0]  alloc_slot;
  logic [7:0]  alloc_x;
  logic [7:0]  alloc_y;
  logic [3:0]  alloc_rate;
  logic [3:0]  alloc_up_rate;
  logic        alloc_up_pair;
  logic        alloc_held;
  logic        alloc_left_valid;
  logic [4:0]  alloc_left_slot;
  logic [3:0]  alloc_left_rate;
  logic [3:0]  alloc_left_up_rate;
  logic        alloc_left_up_pair;
  logic [26:0] alloc_base;
  logic        alloc_last_column;
  logic [4:0]  alloc_columns;
  logic        alloc_last_row;
  logic [4:0]  alloc_rows;

  logic        slots_free;
  logic        return_idle;
  logic        halo_idle;
  logic [3:0]  slice_idle;
  logic [3:0]  writeback_idle;

  vrs_launch u_launch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_start       (frame_start),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .frame_bilinear    (frame_bilinear),
    .frame_dst_base    (frame_dst_base),
    .frame_dst_pitch   (frame_dst_pitch),
    .frame_done        (frame_done),
    .set_code_err      (set_code_err),
    .rows_fetched      (rows_fetched),
    .rows_launched     (rows_launched),
    .lookup_valid      (lookup_valid),
    .lookup_x          (lookup_x),
    .lookup_y          (lookup_y),
    .lookup_ready      (lookup_ready),
    .result_valid      (result_valid),
    .result_rate       (result_rate),
    .check_x           (check_x),
    .check_y           (check_y),
    .check_left_x      (check_left_x),
    .check_right_x     (check_right_x),
    .check_upper_y     (check_upper_y),
    .check_has_left    (check_has_left),
    .check_has_upper   (check_has_upper),
    .check_blocked     (check_blocked),
    .check_free_valid  (check_free_valid),
    .check_free_slot   (check_free_slot),
    .check_left_valid  (check_left_valid),
    .check_left_slot   (check_left_slot),
    .check_left_rate   (check_left_rate),
    .check_left_up_rate(check_left_up_rate),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_x           (alloc_x),
    .alloc_y           (alloc_y),
    .alloc_rate        (alloc_rate),
    .alloc_up_rate     (alloc_up_rate),
    .alloc_up_pair     (alloc_up_pair),
    .alloc_held        (alloc_held),
    .alloc_left_valid  (alloc_left_valid),
    .alloc_left_slot   (alloc_left_slot),
    .alloc_left_rate   (alloc_left_rate),
    .alloc_left_up_rate(alloc_left_up_rate),
    .alloc_left_up_pair(alloc_left_up_pair),
    .alloc_base        (alloc_base),
    .alloc_last_column (alloc_last_column),
    .alloc_columns     (alloc_columns),
    .alloc_last_row    (alloc_last_row),
    .alloc_rows        (alloc_rows),
    .launch_valid      (launch_valid),
    .launch_ready      (launch_ready),
    .launch_desc       (launch_desc),
    .slots_free        (slots_free),
    .return_idle       (return_idle),
    .halo_idle         (halo_idle),
    .slice_idle        (slice_idle),
    .writeback_idle    (writeback_idle)
  );

  logic [31:0] read_select;
  logic        read_receiving;
  logic [4:0]  read_next;
  logic [7:0]  read_x;
  logic [3:0]  read_rate;
  logic [3:0]  read_up_rate;
  logic        read_up_pair;
  logic        read_held;
  logic        read_left_valid;
  logic [4:0]  read_left_slot;
  logic [3:0]  read_left_rate;
  logic [3:0]  read_left_up_rate;
  logic        read_left_up_pair;
  logic [26:0] read_base;
  logic        read_last_column;
  logic [4:0]  read_columns;
  logic        read_last_row;
  logic [4:0]  read_rows;

  logic        advance_valid;
  logic [4:0]  advance_slot;
  logic [4:0]  advance_next;
  logic        advance_last;
  logic        release_valid;
  logic [4:0]  release_slot;

  vrs_scoreboard u_scoreboard (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .check_x           (check_x),
    .check_y           (check_y),
    .check_left_x      (check_left_x),
    .check_right_x     (check_right_x),
    .check_upper_y     (check_upper_y),
    .check_has_left    (check_has_left),
    .check_has_upper   (check_has_upper),
    .check_blocked     (check_blocked),
    .check_free_valid  (check_free_valid),
    .check_free_slot   (check_free_slot),
    .check_left_valid  (check_left_valid),
    .check_left_slot   (check_left_slot),
    .check_left_rate   (check_left_rate),
    .check_left_up_rate(check_left_up_rate),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_x           (alloc_x),
    .alloc_y           (alloc_y),
    .alloc_rate        (alloc_rate),
    .alloc_up_rate     (alloc_up_rate),
    .alloc_up_pair     (alloc_up_pair),
    .alloc_held        (alloc_held),
    .alloc_left_valid  (alloc_left_valid),
    .alloc_left_slot   (alloc_left_slot),
    .alloc_left_rate   (alloc_left_rate),
    .alloc_left_up_rate(alloc_left_up_rate),
    .alloc_left_up_pair(alloc_left_up_pair),
    .alloc_base        (alloc_base),
    .alloc_last_column (alloc_last_column),
    .alloc_columns     (alloc_columns),
    .alloc_last_row    (alloc_last_row),
    .alloc_rows        (alloc_rows),
    .read_select       (read_select),
    .read_receiving    (read_receiving),
    .read_next         (read_next),
    .read_x            (read_x),
    .read_rate         (read_rate),
    .read_up_rate      (read_up_rate),
    .read_up_pair      (read_up_pair),
    .read_held         (read_held),
    .read_left_valid   (read_left_valid),
    .read_left_slot    (read_left_slot),
    .read_left_rate    (read_left_rate),
    .read_left_up_rate (read_left_up_rate),
    .read_left_up_pair (read_left_up_pair),
    .read_base         (read_base),
    .read_last_column  (read_last_column),
    .read_columns      (read_columns),
    .read_last_row     (read_last_row),
    .read_rows         (read_rows),
    .advance_valid     (advance_valid),
    .advance_slot      (advance_slot),
    .advance_next      (advance_next),
    .advance_last      (advance_last),
    .tile_done         (tile_done),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .all_free          (slots_free)
  );

  // --------------------------------------------------------------------------
  // Return station
  // --------------------------------------------------------------------------

  logic [2:0]          job_valid;
  logic [2:0][4:0]     job_slot;
  logic [2:0][3:0]     job_row;
  logic [2:0][127:0]   job_samples;
  logic [2:0][31:0]    job_right;
  logic [2:0][7:0]     job_column;
  logic [2:0][3:0]     job_rate;
  logic [2:0][2:0]     job_xlimit;
  logic [2:0][4:0]     job_ylimit;
  logic [2:0]          job_has_lower;
  logic [2:0]          job_up_pair;
  logic [2:0][3:0]     job_up_rate;
  logic [2:0][31:0]    job_base;

  logic                halo_room;
  logic                halo_direct;
  logic                halo_write;
  logic [4:0]          halo_slot;
  logic [3:0]          halo_row;
  logic [127:0]        halo_samples;
  logic [7:0]          halo_column;
  logic [3:0]          halo_rate;
  logic [2:0]          halo_xlimit;
  logic [4:0]          halo_ylimit;
  logic                halo_has_lower;
  logic                halo_up_pair;
  logic                halo_band_only;
  logic                halo_column_skip;
  logic [3:0]          halo_up_rate;
  logic [26:0]         halo_base;

  logic                direct_open;
  logic                slice3_soon;
  logic                direct_valid;
  logic [4:0]          direct_slot;
  logic [3:0]          direct_row;
  logic [127:0]        direct_samples;
  logic [7:0]          direct_column;
  logic [3:0]          direct_rate;
  logic [2:0]          direct_xlimit;
  logic [4:0]          direct_ylimit;
  logic                direct_has_lower;
  logic                direct_up_pair;
  logic                direct_band_only;
  logic                direct_column_skip;
  logic [3:0]          direct_up_rate;
  logic [26:0]         direct_base;

  logic                replay_room;
  logic                replay_refused;
  logic                preread_valid;
  logic [4:0]          preread_slot;
  logic [3:0]          preread_row;
  logic                preread_pair;
  logic                preread_grant;
  logic                replay_valid;
  logic                replay_preread;
  logic [4:0]          replay_slot;
  logic [3:0]          replay_first;
  logic [4:0]          replay_end;
  logic [4:0]          replay_jobs;
  logic                replay_release;
  logic                replay_split;
  logic                replay_own_only;
  logic [7:0]          replay_column;
  logic [3:0]          replay_rate;
  logic [3:0]          replay_up_rate;
  logic                replay_up_pair;
  logic                replay_band;
  logic [26:0]         replay_base;
  logic [31:0]         replay_right;
  logic [31:0]         replay_right_last;

  logic                stash_read;
  logic [4:0]          stash_slot;
  logic [3:0]          stash_row;
  logic                stash_grant;
  logic [127:0]        stash_data;

  logic [SLICES-1:0]   stat_done;
  logic [SLICES-1:0]   stat_idle;
  logic [SLICES-1:0]   done_pulse;
  logic [SLICES-1:0]   station_idle;

  vrs_return u_return (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bilinear         (frame_bilinear),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_tag          (ret_tag),
    .ret_data         (ret_data),
    .read_select      (read_select),
    .read_receiving   (read_receiving),
    .read_next        (read_next),
    .read_x           (read_x),
    .read_rate        (read_rate),
    .read_up_rate     (read_up_rate),
    .read_up_pair     (read_up_pair),
    .read_held        (read_held),
    .read_left_valid  (read_left_valid),
    .read_left_slot   (read_left_slot),
    .read_left_rate   (read_left_rate),
    .read_left_up_rate(read_left_up_rate),
    .read_left_up_pair(read_left_up_pair),
    .read_base        (read_base),
    .read_last_column (read_last_column),
    .read_columns     (read_columns),
    .read_last_row    (read_last_row),
    .read_rows        (read_rows),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_rate       (alloc_rate),
    .alloc_held       (alloc_held),
    .alloc_left_valid (alloc_left_valid),
    .alloc_left_height(alloc_left_rate[3:2]),
    .advance_valid    (advance_valid),
    .advance_slot     (advance_slot),
    .advance_next     (advance_next),
    .advance_last     (advance_last),
    .set_stray        (set_stray),
    .job_valid        (job_valid),
    .job_slot         (job_slot),
    .job_row          (job_row),
    .job_samples      (job_samples),
    .job_right        (job_right),
    .job_column       (job_column),
    .job_rate         (job_rate),
    .job_xlimit       (job_xlimit),
    .job_ylimit       (job_ylimit),
    .job_has_lower    (job_has_lower),
    .job_up_pair      (job_up_pair),
    .job_up_rate      (job_up_rate),
    .job_base         (job_base),
    .job_done         (done_pulse[2:0]),
    .halo_room        (halo_room),
    .slice3_soon      (slice3_soon),
    .halo_direct      (halo_direct),
    .halo_write       (halo_write),
    .halo_slot        (halo_slot),
    .halo_row         (halo_row),
    .halo_samples     (halo_samples),
    .halo_column      (halo_column),
    .halo_rate        (halo_rate),
    .halo_xlimit      (halo_xlimit),
    .halo_ylimit      (halo_ylimit),
    .halo_has_lower   (halo_has_lower),
    .halo_up_pair     (halo_up_pair),
    .halo_band_only   (halo_band_only),
    .halo_column_skip (halo_column_skip),
    .halo_up_rate     (halo_up_rate),
    .halo_base        (halo_base),
    .direct_open       (direct_open),
    .direct_valid      (direct_valid),
    .direct_slot       (direct_slot),
    .direct_row        (direct_row),
    .direct_samples    (direct_samples),
    .direct_column     (direct_column),
    .direct_rate       (direct_rate),
    .direct_xlimit     (direct_xlimit),
    .direct_ylimit     (direct_ylimit),
    .direct_has_lower  (direct_has_lower),
    .direct_up_pair    (direct_up_pair),
    .direct_band_only  (direct_band_only),
    .direct_column_skip(direct_column_skip),
    .direct_up_rate    (direct_up_rate),
    .direct_base       (direct_base),
    .replay_room      (replay_room),
    .replay_refused   (replay_refused),
    .preread_valid    (preread_valid),
    .preread_slot     (preread_slot),
    .preread_row      (preread_row),
    .preread_pair     (preread_pair),
    .preread_grant    (preread_grant),
    .replay_valid     (replay_valid),
    .replay_preread   (replay_preread),
    .replay_slot      (replay_slot),
    .replay_first     (replay_first),
    .replay_end       (replay_end),
    .replay_jobs      (replay_jobs),
    .replay_release   (replay_release),
    .replay_split     (replay_split),
    .replay_own_only  (replay_own_only),
    .replay_column    (replay_column),
    .replay_rate      (replay_rate),
    .replay_up_rate   (replay_up_rate),
    .replay_up_pair   (replay_up_pair),
    .replay_band      (replay_band),
    .replay_base      (replay_base),
    .replay_right     (replay_right),
    .replay_right_last(replay_right_last),
    .stash_read       (stash_read),
    .stash_slot       (stash_slot),
    .stash_row        (stash_row),
    .stash_grant      (stash_grant),
    .stash_data       (stash_data),
    .idle             (return_idle)
  );

  // --------------------------------------------------------------------------
  // Halo buffer
  // --------------------------------------------------------------------------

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
  logic         halo_job_column_skip;
  logic         halo_job_own_split;
  logic         halo_job_row_pair;
  logic [3:0]   halo_job_up_rate;
  logic [31:0]  halo_job_base;

  vrs_halo u_halo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bilinear      (frame_bilinear),
    .in_direct     (halo_direct),
    .in_write      (halo_write),
    .in_slot       (halo_slot),
    .in_row        (halo_row),
    .in_samples    (halo_samples),
    .in_column     (halo_column),
    .in_rate       (halo_rate),
    .in_xlimit     (halo_xlimit),
    .in_ylimit     (halo_ylimit),
    .in_has_lower  (halo_has_lower),
    .in_up_pair    (halo_up_pair),
    .in_band_only  (halo_band_only),
    .in_column_skip(halo_column_skip),
    .in_up_rate    (halo_up_rate),
    .in_base       (halo_base),
    .room          (halo_room),
    .direct_open   (direct_open),
    .direct_valid  (direct_valid),
    .direct_slot   (direct_slot),
    .direct_row    (direct_row),
    .direct_samples(direct_samples),
    .direct_column (direct_column),
    .direct_rate   (direct_rate),
    .direct_xlimit (direct_xlimit),
    .direct_ylimit (direct_ylimit),
    .direct_has_lower(direct_has_lower),
    .direct_up_pair(direct_up_pair),
    .direct_band_only(direct_band_only),
    .direct_column_skip(direct_column_skip),
    .direct_up_rate(direct_up_rate),
    .direct_base   (direct_base),
    .preread_valid (preread_valid),
    .preread_slot  (preread_slot),
    .preread_row   (preread_row),
    .preread_pair  (preread_pair),
    .preread_grant (preread_grant),
    .replay_valid  (replay_valid),
    .replay_preread(replay_preread),
    .replay_slot   (replay_slot),
    .replay_first  (replay_first),
    .replay_end    (replay_end),
    .replay_jobs   (replay_jobs),
    .replay_release(replay_release),
    .replay_split  (replay_split),
    .replay_own_only(replay_own_only),
    .replay_column (replay_column),
    .replay_rate   (replay_rate),
    .replay_up_rate(replay_up_rate),
    .replay_up_pair(replay_up_pair),
    .replay_band   (replay_band),
    .replay_base   (replay_base),
    .replay_right  (replay_right),
    .replay_right_last(replay_right_last),
    .replay_room   (replay_room),
    .replay_refused(replay_refused),
    .stash_read    (stash_read),
    .stash_slot    (stash_slot),
    .stash_row     (stash_row),
    .stash_grant   (stash_grant),
    .stash_data    (stash_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .job_valid     (halo_job_valid),
    .job_slot      (halo_job_slot),
    .job_row       (halo_job_row),
    .job_samples   (halo_job_samples),
    .job_right     (halo_job_right),
    .job_column    (halo_job_column),
    .job_rate      (halo_job_rate),
    .job_xlimit    (halo_job_xlimit),
    .job_ylimit    (halo_job_ylimit),
    .job_has_lower (halo_job_has_lower),
    .job_up_pair   (halo_job_up_pair),
    .job_band_only (halo_job_band_only),
    .job_column_skip(halo_job_column_skip),
    .job_own_split (halo_job_own_split),
    .job_row_pair  (halo_job_row_pair),
    .job_up_rate   (halo_job_up_rate),
    .job_base      (halo_job_base),
    .job_done      (done_pulse[3]),
    .slice3_soon   (slice3_soon),
    .idle          (halo_idle)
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

  assign beat_valid     = {halo_job_valid, job_valid};
  assign beat_slot      = {halo_job_slot, job_slot};
  assign beat_row       = {halo_job_row, job_row};
  assign beat_samples   = {halo_job_samples, job_samples};
  assign halo_right     = {halo_job_right, job_right};
  assign desc_column    = {halo_job_column, job_column};
  assign desc_rate      = {halo_job_rate, job_rate};
  assign desc_xlimit    = {halo_job_xlimit, job_xlimit};
  assign desc_ylimit    = {halo_job_ylimit, job_ylimit};
  assign desc_has_lower = {halo_job_has_lower, job_has_lower};
  assign desc_up_pair   = {halo_job_up_pair, job_up_pair};
  assign desc_band_only = {halo_job_band_only, 3'b000};
  assign desc_column_skip = {halo_job_column_skip, 3'b000};
  assign desc_own_split = {halo_job_own_split, 3'b000};
  assign desc_row_pair  = {halo_job_row_pair, 3'b000};
  assign desc_up_rate   = {halo_job_up_rate, job_up_rate};
  assign desc_base      = {halo_job_base, job_base};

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

  // --------------------------------------------------------------------------
  // Write-back ports
  // --------------------------------------------------------------------------

  assign wb0_valid     = port_valid[0];
  assign wb0_addr      = port_addr[0];
  assign wb0_data      = port_data[0];
  assign wb0_strb      = port_strb[0];
  assign wb1_valid     = port_valid[1];
  assign wb1_addr      = port_addr[1];
  assign wb1_data      = port_data[1];
  assign wb1_strb      = port_strb[1];
  assign wb2_valid     = port_valid[2];
  assign wb2_addr      = port_addr[2];
  assign wb2_data      = port_data[2];
  assign wb2_strb      = port_strb[2];
  assign wb3_valid     = port_valid[3];
  assign wb3_addr      = port_addr[3];
  assign wb3_data      = port_data[3];
  assign wb3_strb      = port_strb[3];
  assign port_ready    = {wb3_ready, wb2_ready, wb1_ready, wb0_ready};

endmodule
