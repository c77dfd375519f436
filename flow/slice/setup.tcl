# ----------------------------------------------------------------------------
# setup.tcl   fill slice settings
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/chip.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/timing.tcl

set design                vrs_slice

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core area follows from the cell area at the routed utilization, and
# its height from the top's aspect ratio
set core_margin           0.54
set target_utilization    0.54
set route_growth          1.15
set tap_distance          25.0

set macro_keepout         0.54
set hold_buffers          5
set placement_fill_limit  0.70
set hold_strip_density    30
set bank_channel          6.0
set bank_pair_gap         1.08
set pin_corner_clear      2.0

set row_master            fakeram_256x128
set bank_master           fakeregfile_128x64

set north_ports           {beat_* halo_* desc_* cfg_*}
set south_ports           {wb_* stat_* scan_in* scan_out* scan_en test_mode rst_n}
set clock_port            clk
set pin_layer_vertical    M5
set pin_layer_horizontal  M4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer     M2
set max_routing_layer     M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width            0.018
set m5_width              0.12
set m5_spacing            0.072
set m5_pitch              4.32
set m5_offset             1.08
set m6_width              0.288
set m6_spacing            0.096
set m6_pitch              4.32
set m6_offset             1.08
set macro_m5_pitch        2.16

# ----------------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------------
set place_density         0.62
set slack_target_ps       -50
