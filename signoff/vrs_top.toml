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

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
