# ----------------------------------------------------------------------------
# clock.tcl   slice scan chains, port buffers, clock tree and repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# Setup is repaired at the slow corner and hold at the fast one
open_views $::env(STAGE_DIR)/3_place.odb {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set reports $::env(STAGE_DIR)/reports

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_chains       24
set scan_chain_limit  250

stitch_scan_chains $scan_chains $scan_chain_limit
connect_supplies

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
read_constraints $::env(SDC)
estimate_parasitics -placement

# buffer_ports skips inputs under case analysis. scan_en already has the
# buffer tree that placement gave it, and gets one buffer at its port.
set port_buffer BUFx4f_ASAP7_75t_R

buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port -net_name scan_en_port
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit prices clock wires at 51 ohm/um, and the tree is routed on M5 at
# 19. The SRAMs and register files are taken off the clock while the tree
# is built, because the builder would put them on a macro tree of their
# own that runs ahead of the registers, and are hung on the register tree
# afterwards.
set clock_buffer      BUFx12f_ASAP7_75t_R
set clock_skew_limit  30
set clock_slew_aim    60

set_wire_rc -clock -layer M5
set macro_clock_pins [detach_macro_clocks $clock_port]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
                     -max_skew $clock_skew_limit -max_slew $clock_slew_aim
attach_macro_clocks $clock_port $macro_clock_pins $clock_buffer
connect_supplies
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_corner_timing $reports/4_cts_tree_timing.rpt SS FF

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set hold_margin 10

repair_setup_and_hold scan_en $hold_margin
detailed_placement
check_placement -verbose

connect_supplies
check_supplies
check_macros
write_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utilization_report $reports/4_cts_utilization.rpt
report_corner_timing $reports/4_cts_timing.rpt SS FF
report_scan_chains $reports/4_cts_scan_chains.rpt $scan_chains
report_cts -out_file $reports/4_cts_tree.rpt
