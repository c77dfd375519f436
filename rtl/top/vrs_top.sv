// ----------------------------------------------------------------------------
// vrs_top.sv   Havenstone-VRS top level
// ----------------------------------------------------------------------------
module vrs_top #(
  parameter int unsigned SLICE_CHAINS = 24,
  parameter int unsigned TOP_CHAINS   = 16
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

endmodule
