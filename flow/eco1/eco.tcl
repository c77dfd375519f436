# ----------------------------------------------------------------------------
# eco.tcl   ECO 1 netlist change on the routed top
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
open_views $::env(START_DB) {SS FF}
set db [ord::get_db]
set block [ord::get_db_block]

set min_clock_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# The edits come from the netlist difference. Every net that gains or loses
# a pin is recorded, and so is each new cell and the box of each removed
# one.
set new_cells {}
set removed_boxes {}
set touched [dict create]
set fill_removed 0

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# Instance names keep the escaped brackets of the routed netlist's
# registers, so that the DEF and the extracted parasitics name them alike
proc escaped {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    flow_error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    flow_error "no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    flow_error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  if {$inst eq "NULL"} {
    flow_error "instance $name exists already"
  }
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
}

proc eco_connect {inst_name pin net_name} {
  set net [find_net $net_name]
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_error "no pin $inst_name/$pin"
  }
  $iterm connect $net
  touch $net
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_error "no pin $inst_name/$pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_remove_fill {inst_name} {
  set inst [find_inst $inst_name]
  if {![[$inst getMaster] isFiller]} {
    flow_error "$inst_name is not a fill cell"
  }
  incr ::fill_removed
  odb::dbInst_destroy $inst
}

proc eco_remove {inst_name} {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  set box [$inst getBBox]
  lappend ::removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbInst_destroy $inst
}

global_route -start_incremental
source $::env(ECO_EDITS)

# Nets left without pins go
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
puts "ECO: [llength $new_cells] cells added, [llength $removed_boxes] removed, $dropped nets dropped"
puts "ECO: $fill_removed fill cells removed in the windows of the new cells"
connect_supplies

# Places of the start database's cells, which the stage must keep
set start_places [dict create]
set added_set [dict create]
foreach inst $new_cells {
  dict set added_set $inst 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $added_set $inst]} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The edits removed fill only in a window around each new cell's place.
# Every cell of the start database is locked while the new ones are
# legalized, so that none of them moves.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set lines [list [format "%-40s %-28s %10s %10s" Cell Master "x (um)" "y (um)"]]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend lines [format "%-40s %-28s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
                   [to_um $x] [to_um $y]]
}
write_report $reports/eco_cells.rpt $lines

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Touched nets lose their wires and are routed again; every other wire of
# the start database stays.
set rerouted 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [dict keys $touched] {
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
               -output_drc $reports/eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Load and hold repair
# ----------------------------------------------------------------------------
# The new and rewired paths lost the hold buffers of the logic that they
# replace, so hold is repaired on the extracted route. Every net that the
# change did not touch is held as it is, since some untouched paths, such
# as write-back outputs, sit under the repair margin in this extraction
# and met hold at sign-off. The new buffers get fill removed beside them
# in the same way as the new cells.
proc remove_fill_near {insts margin} {
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set window [list [expr {[$box xMin] - $margin}] [expr {[$box xMin] + [[$inst getMaster] getWidth] + $margin}] \
                     [expr {[$box yMin] - $row_height}] [expr {[$box yMin] + 2 * $row_height}]]
    for {set y [lindex $window 2]} {$y < [lindex $window 3]} {incr y $row_height} {
      dict lappend rows [expr {$y / $row_height}] $window
    }
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $rows $row]} {
      continue
    }
    foreach window [dict get $rows $row] {
      lassign $window x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        lappend ::hold_changes "removed [$inst getName]"
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

proc route_timing {name} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$name.spef
  read_spef $::env(STAGE_DIR)/$name.spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  report_corner_timing $::reports/$name.rpt SS FF
}

# Slew, capacitance and fanout violations, one line each, from the limits
# of Liberty and the SDC
proc limit_violations {file} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set handle [open $file w]
  puts $handle $text
  close $handle
  return [regexp -all {VIOLATED} $text]
}

# The new cells copy the synthesized masters, which carry no load repair,
# and new loads join existing nets, so the touched nets get the design
# repair of the routing stage (with its slew margin) before the hold
# repair. Cells of the start database are held, so that the repair only
# buffers the touched nets and sizes the new cells.
set hold_margin 10
set slew_margin 20
set hold_changes {}
route_timing eco_route
lassign [corner_slack FF min] hold_worst hold_total hold_failing
set limits_failing [limit_violations $reports/eco_route_limits.rpt]
puts "ECO: hold after the first route: $hold_failing endpoints fail, worst [format %.1f $hold_worst] ps"
puts "ECO: $limits_failing slew, capacitance or fanout violations after the first route"

if {$hold_failing > 0 || $limits_failing > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set held [get_nets *]
  set_dont_touch $held
  foreach name [dict keys $touched] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      unset_dont_touch $net
    }
  }
  # Cells of the start database are held and locked through both repairs,
  # so that the repairs neither size nor shift them
  set held_cells {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      if {![[$inst getMaster] isFiller]} {
        lappend held_cells [$inst getName]
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set held_cells [get_cells $held_cells]
  set_dont_touch $held_cells
  repair_design -slew_margin $slew_margin
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_touch $held_cells
  unset_dont_touch $held
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  foreach inst $resized {
    lappend hold_changes "resized [$inst getName]"
  }
  set fill_removed [remove_fill_near [concat $added $resized] [um 2.0]]
  puts "ECO: [llength $added] repair buffers added, [llength $resized] cells resized, $fill_removed fill cells removed"
  set locked {}
  set moving [dict create]
  foreach inst [concat $added $resized] {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies
  set hold_nets {}
  foreach inst [concat $added $resized] {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                 -output_drc $reports/eco_hold_drc.rpt -verbose 1
}

set lines {}
foreach name [lsort [dict keys $touched]] {
  lappend lines $name
}
write_report $reports/eco_nets.rpt $lines
write_report $reports/eco_hold_changes.txt $hold_changes

# ----------------------------------------------------------------------------
# Fill, final database and timing
# ----------------------------------------------------------------------------
# New fill takes only the sites left free in the windows, since every other
# site still holds its fill
set fill_masters {}
foreach vt $vt_flavours {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO1_FILL_ $fill_masters
connect_supplies
check_placement -verbose
check_rows_filled
check_supplies
check_macros

write_stage final
write_verilog $::env(STAGE_DIR)/final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
report_corner_timing $reports/final_timing.rpt SS FF
lassign [corner_slack SS max] setup_worst setup_total setup_failing
lassign [corner_slack FF min] hold_worst hold_total hold_failing
set limits_failing [limit_violations $reports/final_limits.rpt]
set moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
write_report $reports/eco_moved.txt $moved
if {[llength $moved] > 0} {
  flow_error "the ECO moved [llength $moved] cells of the start database: [lrange $moved 0 4]"
}
if {$setup_failing > 0 || $hold_failing > 0 || $limits_failing > 0} {
  flow_error "after the ECO $setup_failing endpoints fail setup at SS, $hold_failing hold at FF, and $limits_failing slew, capacitance or fanout limits"
}
