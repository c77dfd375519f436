# ----------------------------------------------------------------------------
# vrs_slice.toml   sign-off configuration of the fill slice
# ----------------------------------------------------------------------------
include = "signoff/vrs_slice.limits.toml"
design  = "designs/vrs_slice.json"

# Routed layout, or an earlier stage by -D def=FILE
[vars]
def = "build/pnr/vrs_slice/final.def"

[files]
synth = "build/synth/vrs_slice/synth.v"
def   = "$def"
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
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Ports
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice takes its reset already synchronized by the top, so test_mode, which holds a synchronizer released, reaches no cell in it"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Slice port budgets, the same in all four placements
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
