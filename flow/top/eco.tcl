# ----------------------------------------------------------------------------
# eco.tcl   top setup repair on the detailed route
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set reports $::env(STAGE_DIR)/reports
open_views $::env(STAGE_DIR)/5_2_route.odb {SS FF}
set block [ord::get_db_block]

set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock $min_clock_layer-$max_routing_layer
# ----------------------------------------------------------------------------
# Timing of the detailed route
# ----------------------------------------------------------------------------
# Extracted once and read back, so that both corners take the wires. The
# constraints follow, because their port budgets count from the mean clock
# arrival, which the wires move.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_2_route.spef
read_spef $::env(STAGE_DIR)/5_2_route.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
report_corner_timing $reports/5_3_eco_before.rpt SS FF

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only the cells of failing paths change, and the logic keeps its pins, so
# that few nets need new wires. Cells already placed stay put while the
# new and resized ones are legalized. The setup margin covers the return
# inputs, which the flat timing of both levels reads about 9 ps worse than
# this session does. The hold margin covers the largest difference, 9.5 ps,
# between this extraction and the sign-off command's parasitics over the
# endpoints within 50 ps of failing at FF (run 18).
set setup_margin 15
set hold_margin  10

global_route -start_incremental
repair_setup_with_slvt -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master location
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
connect_supplies

# Nets whose pins were added, removed, resized or moved lose their wires
# and are routed again
set touched [dict create]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach net_name [signal_nets $inst] {
    dict set touched $net_name 1
  }
}
dict for {name entry} $before {
  if {![dict exists $now $name]} {
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
               -output_drc $reports/5_3_eco_drc.rpt -verbose 1
check_placement -verbose
check_supplies
write_stage 5_3_eco

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_3_eco.spef
read_spef $::env(STAGE_DIR)/5_3_eco.spef
report_corner_timing $reports/5_3_eco_timing.rpt SS FF
