# ----------------------------------------------------------------------------
# place.tcl   top scan swap, pins and placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $::env(FLOW_DIR)/common/tree.tcl
source $::env(FLOW_DIR)/common/chains.tcl

open_views $::env(STAGE_DIR)/2_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops scan_en $::scan_stage_pattern
open_own_chain_links [block_scan_bits $slice_master]
connect_supplies

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_constraints $::env(SDC)
check_endpoints

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Shader return in the shader engine's order, bit 0 first, west to east
set return_pins {}
foreach bus $return_order {
  set bits [get_ports -quiet $bus]
  if {[llength $bits] == 0} {
    flow_error "no port $bus"
  }
  if {[llength $bits] > 1} {
    set bits [lsort -command compare_bus_bits $bits]
  }
  set return_pins [concat $return_pins $bits]
}

# The pins end at the west third's edge, the nearest that the interface's
# plan lets them come to the return station in the centre of the top band
set return_from [snap [expr {$die_width / 3 - $pin_corner_clear - $return_pin_span}] 1.0]
set_io_pin_constraint -pin_names $return_pins \
                      -region top:$return_from-[expr {$return_from + $return_pin_span}] -group -order

# Launch on the west edge and the fabric side on the east edge, both in
# the band
set band_from [expr {[lindex [master_size $slice_master] 1] + $slice_y}]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$band_from-[expr {$die_height - $pin_corner_clear}]
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$band_from-[expr {$die_height - $pin_corner_clear}]

# Write ports in the middle third of the south edge, wb0 west to wb3 east.
# Each port's region keeps 0.5 um from its quarter's ends, because a pin on
# the third's line reaches half its width beyond it.
set third [expr {$die_width / 3}]
set quarter [expr {$third / 4}]
set write_inset 0.5
set index 0
foreach pattern $write_ports {
  set from [expr {$third + $index * $quarter + $write_inset}]
  set to [expr {$third + ($index + 1) * $quarter - $write_inset}]
  set_io_pin_constraint -pin_names [get_ports $pattern] \
                        -region bottom:[format %.3f $from]-[format %.3f $to]
  incr index
}

# Test ports in the outer thirds of the south edge
set_io_pin_constraint -pin_names [get_ports $south_west_ports] \
                      -region bottom:[expr {$clock_pin_x + $pin_corner_clear}]-[format %.3f $third]
set_io_pin_constraint -pin_names [get_ports $south_east_ports] \
                      -region bottom:[format %.3f [expr {2 * $third}]]-[expr {$die_width - $pin_corner_clear}]

global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
           -corner_avoidance $pin_corner_clear

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Scan port stages are held at their pins while the rest is placed
set stage_rows 4

place_scan_stages $stage_rows
global_placement -timing_driven -density $place_density
release_scan_stages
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
