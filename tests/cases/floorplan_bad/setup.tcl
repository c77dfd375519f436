# ----------------------------------------------------------------------------
# setup.tcl   slice settings with faults, for the bad floorplan case
# ----------------------------------------------------------------------------

set target_utilization  0.60
set route_growth        1.15
set macro_keepout       0.54
set hold_strip_density  30
set row_master          fakeram_256x128
set bank_master         fakeregfile_128x64
set north_ports         {beat_* halo_* desc_* cfg_*}
set south_ports         {wb_* stat_* scan_in* scan_out* scan_en test_mode rst_n}
set clock_port          clk
set max_routing_layer   M7
