# Havenstone-VRS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"

[power]
corner = "SS"                      # the targets' corner
macro_mw = { fakeram_256x128 = 5.0, fakeram7_256x32 = 3.0 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface, functional mode
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rimg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "launch_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "wb*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports, shift mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every other port, and drivers and loads of all
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 1.0

[[goal]]
figure = "bench_return_to_write_cycles"
max = 18

# Outline at RTL freeze: four slices at 54% utilization, channels of at
# most 12 um and a north band, about 2:1
[[goal]]
figure = "die_area_um2"
max = 130000
