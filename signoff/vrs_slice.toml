# ----------------------------------------------------------------------------
# vrs_slice.toml   sign-off configuration of the fill slice
# ----------------------------------------------------------------------------
include = "signoff/vrs_slice.limits.toml"
design  = "designs/vrs_slice.json"

[files]
synth = "build/synth/vrs_slice/synth.v"
def   = "build/pnr/vrs_slice/final.def"
gds   = "build/pnr/vrs_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vrs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrs_slice_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
