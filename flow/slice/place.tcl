# ----------------------------------------------------------------------------
# place.tcl   slice scan swap, pins and placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_views $::env(STAGE_DIR)/2_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en
connect_supplies

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_constraints $::env(SDC)
check_endpoints

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North ports stay between the two previous-row SRAMs
set row_srams [instances_of $row_master]
set north_from [expr {[to_um [[[lindex $row_srams 0] getBBox] xMax]] + $pin_corner_clear}]
set north_to   [expr {[to_um [[[lindex $row_srams 1] getBBox] xMin]] - $pin_corner_clear}]
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:*

global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
           -corner_avoidance $pin_corner_clear

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
release_hold_room
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

connect_supplies
check_supplies
check_macros
write_stage 3_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $::env(STAGE_DIR)/reports
utilization_report $reports/3_place_utilization.rpt
estimate_parasitics -placement
report_slack_by_unit $reports/3_place_slack.rpt $slack_target_ps

