# ----------------------------------------------------------------------------
# route.tcl   top global route, repair and detailed route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set step     $::env(ROUTE_STEP)
set reports  $::env(STAGE_DIR)/reports
set previous [dict get {global 4_cts detail 5_1_grt} $step]

open_views $::env(STAGE_DIR)/$previous.odb {SS FF}

# The slices hold M1 to M6, so over them the top has M7 alone, which runs
# north-south. East-west wiring stays in the south band and the top band.
set min_clock_layer     M4
set routing_adjustment  0.25

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
if {$step eq "global"} {
  # The global route's estimate of hold slack at FF came within 10.6 ps of
  # the extracted route's for 99% of the register, scan and SRAM endpoints
  # within 50 ps of failing (run 18, same netlist). The slices' input pins
  # err by up to 28 ps, and their misses are left to the repair on the
  # extracted route.
  set hold_margin 11

  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing

  # The port budgets count from the register nearest the mean clock
  # arrival, so the constraints are read once the clock has its wires.
  # Read before the route, they took a register that was late at FF once
  # wired, and the hold repair buffered the output ports for it.
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  report_corner_timing $reports/5_1_grt_routed_timing.rpt SS FF

  # Repair on the global routes. scan_en is freed for the design repair,
  # because held at 0 its tree counts as constant, and the extracted slew
  # at the scan enables then came out over the limit.
  set slew_margin 20

  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_top_timing scan_en $hold_margin
  detailed_placement
  connect_supplies
  global_route -end_incremental

  # The kit's technology LEF has no antenna rules, so the check finds
  # nothing and no repair is run
  check_antennas -report_file $reports/5_1_antenna.rpt

  check_placement -verbose
  check_supplies
  write_stage 5_1_grt

  estimate_parasitics -global_routing
  utilization_report $reports/5_1_grt_utilization.rpt
  report_corner_timing $reports/5_1_grt_timing.rpt SS FF
  report_slack_by_unit $reports/5_1_grt_slack.rpt $slack_target_ps
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
               -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_antenna.rpt
write_stage 5_2_route
