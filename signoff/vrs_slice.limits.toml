# Havenstone-VRS fill slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of 3% per rail

[routing]
top_layer = "M6"

[power]
corner = "SS"                      # the targets' corner
macro_mw = { fakeram_256x128 = 5.0, fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: the slice's cells and SRAMs at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16000
