# ----------------------------------------------------------------------------
# vrs_top.toml   sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/vrs_top.limits.toml"
design  = "designs/vrs_top.json"

[files]
synth = "build/synth/vrs_top/synth.v"
def   = "build/pnr/vrs_top/final.def"
gds   = "build/pnr/vrs_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vrs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrs_top_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Slices, hardened from their own layout
[[macro]]
name = "vrs_slice"
lef  = "build/pnr/vrs_slice/vrs_slice.lef"
gds  = "build/pnr/vrs_slice/final.gds"
lib  = { SS = "build/pnr/vrs_slice/vrs_slice_SS.lib", TT = "build/pnr/vrs_slice/vrs_slice_TT.lib", FF = "build/pnr/vrs_slice/vrs_slice_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Outputs that the interface fixes
[[allow]]
what   = "constant_output"
names  = ["launch_desc[31]", "launch_desc[32]", "launch_desc[33]",
          "launch_desc[34]", "launch_desc[35]", "launch_desc[36]",
          "launch_desc[37]", "launch_desc[38]", "launch_desc[39]",
          "launch_desc[40]", "launch_desc[41]", "launch_desc[42]",
          "launch_desc[43]", "launch_desc[44]", "launch_desc[45]",
          "launch_desc[46]", "launch_desc[47]", "launch_desc[48]",
          "launch_desc[49]", "launch_desc[50]", "launch_desc[51]",
          "launch_desc[52]", "launch_desc[53]", "launch_desc[54]",
          "launch_desc[55]", "launch_desc[56]", "launch_desc[57]",
          "launch_desc[58]", "launch_desc[59]", "launch_desc[60]",
          "launch_desc[61]", "launch_desc[62]", "launch_desc[63]"]
reason = "descriptor bits 63:31 are reserved and zero (Havenstone-VRS interface, section 2.3)"

[[allow]]
what   = "constant_output"
names  = ["rimg_araddr[0]", "rimg_araddr[1]", "rimg_araddr[2]",
          "rimg_araddr[3]", "rimg_arlen[3]", "rimg_arlen[4]",
          "rimg_arlen[5]", "rimg_arlen[6]", "rimg_arlen[7]", "rimg_arsize",
          "rimg_arburst"]
reason = "bursts are 16-byte aligned INCR bursts of 16-byte beats and at most eight beats (Havenstone-VRS interface, section 2.4)"

[[allow]]
what   = "constant_output"
names  = ["wb0_addr[0]", "wb0_addr[1]", "wb0_addr[2]", "wb0_addr[3]",
          "wb0_addr[4]", "wb1_addr[0]", "wb1_addr[1]", "wb1_addr[2]",
          "wb1_addr[3]", "wb1_addr[4]", "wb2_addr[0]", "wb2_addr[1]",
          "wb2_addr[2]", "wb2_addr[3]", "wb2_addr[4]", "wb3_addr[0]",
          "wb3_addr[1]", "wb3_addr[2]", "wb3_addr[3]", "wb3_addr[4]"]
reason = "blocks are 32-byte aligned (Havenstone-VRS interface, section 2.5)"

# Inputs that the function leaves unread
[[allow]]
what   = "unread_input"
names  = ["ret_tag[10]", "ret_tag[11]", "ret_tag[12]", "ret_tag[13]", "ret_tag[14]", "ret_tag[15]",
          "ret_tag[16]", "ret_tag[17]", "ret_tag[18]", "ret_tag[19]", "ret_tag[20]", "ret_tag[21]",
          "ret_tag[22]", "ret_tag[23]", "ret_tag[24]", "ret_tag[25]", "ret_tag[26]", "ret_tag[27]",
          "ret_tag[28]", "ret_tag[29]", "ret_tag[30]", "ret_tag[31]"]
reason = "the tag carries the slot in bits 4:0 and the beat index in bits 9:5, and its upper bits are ignored by definition"

[[allow]]
what   = "unread_input"
names  = ["rimg_rlast"]
reason = "the rate reader counts the beats of its single outstanding burst itself, so the last-beat flag adds nothing"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "the register port takes 32-bit accesses only, so the byte offset and size are not decoded, and NONSEQ and SEQ both start an access, which htrans[1] alone tells"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xreq_toggle", "u_regs_core.xack_toggle"]
reason = "request and acknowledge toggles of the register crossing, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_crossing_reset.stage1", "u_crossing_reset.stage2"]
reason = "hresetn resets the core half of the register crossing through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_fabric_core_reset.stage1", "u_fabric_core_reset.stage2"]
reason = "rst_n is synchronized into clk for the core and into hclk for the fabric side's error answer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_*", "u_regs.xreq_offset", "u_regs.xreq_wdata", "u_regs.xreq_write"]
reason = "held by the fabric side from the request toggle until the acknowledge; the core reads them only in the cycle after its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_core.xack_rdata"]
to     = ["u_regs.ahb_hrdata"]
reason = "read data held by the core from its acknowledge toggle; the fabric side takes it once the synchronized acknowledge arrives"

# Power
# Bump sites on a 50 um grid, the rails alternating, each fed at three
# points along the M9 strap under its 16 um pad. The points are written by
# flow/top/finish.tcl (reports/power_sources.toml) from the routed grid.
[power]
sources.VDD = [
  ["M9", 24.740, 19.667],
  ["M9", 24.740, 25.000],
  ["M9", 24.740, 30.333],
  ["M9", 128.420, 19.667],
  ["M9", 128.420, 25.000],
  ["M9", 128.420, 30.333],
  ["M9", 232.100, 19.667],
  ["M9", 232.100, 25.000],
  ["M9", 232.100, 30.333],
  ["M9", 318.500, 19.667],
  ["M9", 318.500, 25.000],
  ["M9", 318.500, 30.333],
  ["M9", 422.180, 19.667],
  ["M9", 422.180, 25.000],
  ["M9", 422.180, 30.333],
  ["M9", 76.580, 69.667],
  ["M9", 76.580, 75.000],
  ["M9", 76.580, 80.333],
  ["M9", 180.260, 69.667],
  ["M9", 180.260, 75.000],
  ["M9", 180.260, 80.333],
  ["M9", 266.660, 69.667],
  ["M9", 266.660, 75.000],
  ["M9", 266.660, 80.333],
  ["M9", 370.340, 69.667],
  ["M9", 370.340, 75.000],
  ["M9", 370.340, 80.333],
  ["M9", 474.020, 69.667],
  ["M9", 474.020, 75.000],
  ["M9", 474.020, 80.333],
  ["M9", 24.740, 119.667],
  ["M9", 24.740, 125.000],
  ["M9", 24.740, 130.333],
  ["M9", 128.420, 119.667],
  ["M9", 128.420, 125.000],
  ["M9", 128.420, 130.333],
  ["M9", 232.100, 119.667],
  ["M9", 232.100, 125.000],
  ["M9", 232.100, 130.333],
  ["M9", 318.500, 119.667],
  ["M9", 318.500, 125.000],
  ["M9", 318.500, 130.333],
  ["M9", 422.180, 119.667],
  ["M9", 422.180, 125.000],
  ["M9", 422.180, 130.333],
  ["M9", 76.580, 169.667],
  ["M9", 76.580, 175.000],
  ["M9", 76.580, 180.333],
  ["M9", 180.260, 169.667],
  ["M9", 180.260, 175.000],
  ["M9", 180.260, 180.333],
  ["M9", 266.660, 169.667],
  ["M9", 266.660, 175.000],
  ["M9", 266.660, 180.333],
  ["M9", 370.340, 169.667],
  ["M9", 370.340, 175.000],
  ["M9", 370.340, 180.333],
  ["M9", 474.020, 169.667],
  ["M9", 474.020, 175.000],
  ["M9", 474.020, 180.333],
  ["M9", 24.740, 219.667],
  ["M9", 24.740, 225.000],
  ["M9", 24.740, 230.333],
  ["M9", 128.420, 219.667],
  ["M9", 128.420, 225.000],
  ["M9", 128.420, 230.333],
  ["M9", 232.100, 219.667],
  ["M9", 232.100, 225.000],
  ["M9", 232.100, 230.333],
  ["M9", 318.500, 219.667],
  ["M9", 318.500, 225.000],
  ["M9", 318.500, 230.333],
  ["M9", 422.180, 219.667],
  ["M9", 422.180, 225.000],
  ["M9", 422.180, 230.333]
]
sources.VSS = [
  ["M9", 73.980, 19.667],
  ["M9", 73.980, 25.000],
  ["M9", 73.980, 30.333],
  ["M9", 177.660, 19.667],
  ["M9", 177.660, 25.000],
  ["M9", 177.660, 30.333],
  ["M9", 281.340, 19.667],
  ["M9", 281.340, 25.000],
  ["M9", 281.340, 30.333],
  ["M9", 367.740, 19.667],
  ["M9", 367.740, 25.000],
  ["M9", 367.740, 30.333],
  ["M9", 471.420, 19.667],
  ["M9", 471.420, 25.000],
  ["M9", 471.420, 30.333],
  ["M9", 22.140, 69.667],
  ["M9", 22.140, 75.000],
  ["M9", 22.140, 80.333],
  ["M9", 125.820, 69.667],
  ["M9", 125.820, 75.000],
  ["M9", 125.820, 80.333],
  ["M9", 229.500, 69.667],
  ["M9", 229.500, 75.000],
  ["M9", 229.500, 80.333],
  ["M9", 333.180, 69.667],
  ["M9", 333.180, 75.000],
  ["M9", 333.180, 80.333],
  ["M9", 419.580, 69.667],
  ["M9", 419.580, 75.000],
  ["M9", 419.580, 80.333],
  ["M9", 73.980, 119.667],
  ["M9", 73.980, 125.000],
  ["M9", 73.980, 130.333],
  ["M9", 177.660, 119.667],
  ["M9", 177.660, 125.000],
  ["M9", 177.660, 130.333],
  ["M9", 281.340, 119.667],
  ["M9", 281.340, 125.000],
  ["M9", 281.340, 130.333],
  ["M9", 367.740, 119.667],
  ["M9", 367.740, 125.000],
  ["M9", 367.740, 130.333],
  ["M9", 471.420, 119.667],
  ["M9", 471.420, 125.000],
  ["M9", 471.420, 130.333],
  ["M9", 22.140, 169.667],
  ["M9", 22.140, 175.000],
  ["M9", 22.140, 180.333],
  ["M9", 125.820, 169.667],
  ["M9", 125.820, 175.000],
  ["M9", 125.820, 180.333],
  ["M9", 229.500, 169.667],
  ["M9", 229.500, 175.000],
  ["M9", 229.500, 180.333],
  ["M9", 333.180, 169.667],
  ["M9", 333.180, 175.000],
  ["M9", 333.180, 180.333],
  ["M9", 419.580, 169.667],
  ["M9", 419.580, 175.000],
  ["M9", 419.580, 180.333],
  ["M9", 73.980, 219.667],
  ["M9", 73.980, 225.000],
  ["M9", 73.980, 230.333],
  ["M9", 177.660, 219.667],
  ["M9", 177.660, 225.000],
  ["M9", 177.660, 230.333],
  ["M9", 281.340, 219.667],
  ["M9", 281.340, 225.000],
  ["M9", 281.340, 230.333],
  ["M9", 367.740, 219.667],
  ["M9", 367.740, 225.000],
  ["M9", 367.740, 230.333],
  ["M9", 471.420, 219.667],
  ["M9", 471.420, 225.000],
  ["M9", 471.420, 230.333]
]
