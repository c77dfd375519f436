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
# The reset synchronizers take their reset as data and stay out of the chains
swap_scan_flops scan_en $::scan_stage_pattern {u_core_reset.stage* u_fabric_core_reset.stage* u_crossing_reset.stage*}
open_own_chain_links [block_scan_bits $slice_master]
connect_supplies

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_constraints $::env(SDC)
# rst_n is taken as data by the first stages of its two synchronizers
check_endpoints {u_core_reset.stage1*/D u_fabric_core_reset.stage1*/D}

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

# The group starts at the north-west corner, above slice 0's west edge,
# and its region is barely wider than the pins, so that it cannot slide
# east towards S1
set_io_pin_constraint -pin_names $return_pins \
                      -region top:$return_pin_from-[expr {$return_pin_from + $return_pin_span}] -group -order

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
# Return port registers
# ----------------------------------------------------------------------------
# The skid buffer, which is the data's port register, is set in rows under
# the return pins, in the order of the pin that each entry takes, and held
# there while the rest is placed. Placed freely in release 1.0, all of its
# entries stood more than 25 um from the pins. The tag's port register and
# ret_ready stay free, beside the slot look-up that joins them in one
# cycle: set at the corner too, that loop missed setup by 232 ps at SS.
set return_fill 0.5

proc return_pin_x {inst} {
  set block [ord::get_db_block]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK}} {
      lappend queue [list [$iterm getNet] [$iterm isOutputSignal] 0]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net forward depth
    foreach bterm [$net getBTerms] {
      set wanted [expr {$forward ? "OUTPUT" : "INPUT"}]
      if {[string match ret_* [$bterm getName]] && [$bterm getIoType] eq $wanted} {
        set box [$bterm getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {$depth == 3} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell eq $inst || [$iterm isOutputSignal] == $forward || [[$cell getMaster] isSequential]} {
        continue
      }
      foreach next [$cell getITerms] {
        if {[$next isOutputSignal] == $forward && [$next getNet] ne "NULL" &&
            [[$next getMTerm] getSigType] ni {POWER GROUND}} {
          lappend queue [list [$next getNet] $forward [expr {$depth + 1}]]
        }
      }
    }
  }
  flow_error "[$inst getName] reaches no ret_ pin within three cells"
}

set port_registers {}
foreach inst [$block getInsts] {
  foreach pattern $return_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend port_registers [list $inst [return_pin_x $inst]]
      break
    }
  }
}
if {![llength $port_registers]} {
  flow_error "no return port registers"
}
set port_registers [lsort -integer -index 1 $port_registers]

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set first [lindex $port_registers 0 1]
set last [lindex $port_registers end 1]
set flop_width [[[lindex $port_registers 0 0] getMaster] getWidth]
set step [expr {int($flop_width / $return_fill)}]
set per_row [expr {max(1, ($last - $first + $flop_width) / $step)}]
set index 0
foreach entry $port_registers {
  set inst [lindex $entry 0]
  set x [expr {$first + ($index % $per_row) * $step - [$core xMin]}]
  set x [expr {[$core xMin] + ($x / $site_width) * $site_width}]
  set y [expr {[$core yMax] - (1 + $index / $per_row) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "Return port registers under the pins: %d in %d rows from x = %.2f um" \
        $index [expr {($index + $per_row - 1) / $per_row}] [to_um $first]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Scan port stages are held at their pins while the rest is placed
set stage_rows 4

place_scan_stages $stage_rows
global_placement -timing_driven -density $place_density
release_scan_stages
foreach entry $port_registers {
  [lindex $entry 0] setPlacementStatus PLACED
}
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
