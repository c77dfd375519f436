# ----------------------------------------------------------------------------
# procs.tcl   shared procedures of the layout flow
# ----------------------------------------------------------------------------

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc compare_bus_bits {a b} {
  regexp {\[(\d+)\]$} [get_full_name $a] -> first
  regexp {\[(\d+)\]$} [get_full_name $b] -> second
  return [expr {$first - $second}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_error "no LEF master $name"
  }
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Inputs of a macro that may need hold buffers: signal inputs on nets
# that a port or a cell other than a tie cell drives
proc driven_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set driven [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    incr count $driven
  }
  return $count
}

# Width of the strip beside a macro's pin edge that keeps room for
# hold buffers, at the given share of the strip left to other cells
proc hold_room_width {inst per_input other_share} {
  set buffer [master_size $::hold_buffer]
  set need [expr {[driven_inputs $inst] * $per_input * [lindex $buffer 0] * [lindex $buffer 1]}]
  set height [to_um [[$inst getMaster] getHeight]]
  set usable [expr {$::placement_fill_limit * (1.0 - $other_share)}]
  return [expr {$need / ($height * $usable)}]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
# place_macro puts the pins on the tracks of their own layer, and the
# column of edge pins is then moved in x to its offset in the kit
proc place_fixed_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set shift [pin_column_shift $inst]
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] + $shift < [$core xMin]} {
    incr shift $::pin_column_period
  } elseif {[$box xMax] + $shift > [$core xMax]} {
    incr shift -$::pin_column_period
  }
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
  $inst setPlacementStatus FIRM
}

# Shortest move in x that brings the first signal pin's centre to its
# column offset
proc pin_column_shift {inst} {
  set orient [$inst getOrient]
  if {![dict exists $::pin_column_offset $orient]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set period $::pin_column_period
    set shift [expr {([dict get $::pin_column_offset $orient] - $centre) % $period}]
    return [expr {$shift > $period / 2 ? $shift - $period : $shift}]
  }
  return 0
}

proc set_keepout {inst margin} {
  set width [um $margin]
  odb::dbBox_create $inst $width $width $width $width
}

# Soft room for hold buffers: a partial blockage on the macro's pin edge
proc reserve_pin_strip {inst width density} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set halo [um $::macro_keepout]
  if {$orient eq "MY" || $orient eq "R180"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + [um $width]}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - [um $width]}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set x1 [expr {max($x1, [$core xMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  create_blockage -region [list [to_um $x1] [to_um [$box yMin]] [to_um $x2] [to_um [$box yMax]]] \
                  -max_density $density
}

# The detailed placer takes a partial blockage for a hole in the rows, so
# the reserved room is released once global placement has kept it sparse.
proc release_hold_room {} {
  set released 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
  puts "Partial blockages released: $released"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A row piece that tapcell leaves with no tap or end cap, as it can in a
# narrow macro channel, gets one tap at its middle.
proc tap_short_rows {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_master]
  set tapped {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      lappend tapped [list [$box xMin] [$box yMin]]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach tap $tapped {
      lassign $tap x y
      if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
    if {$found} {
      continue
    }
    set site [$row getSpacing]
    set sites [expr {([$box xMax] - [$box xMin]) / $site}]
    set x [expr {[$box xMin] + ($sites / 2) * $site}]
    set name "TAP_SHORT_$added"
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
  puts "Taps added in short rows: $added"
}

# ----------------------------------------------------------------------------
# Supplies and checks
# ----------------------------------------------------------------------------
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_error "$open supply pins are unconnected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      flow_error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      flow_error "macro [$inst getName] lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        flow_error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# A constraint that matches nothing stops the flow. A filter that keeps
# nothing is only shown, because the budget procedure tests its result.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    flow_error "no constraints file $sdc"
  }
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  set faults [regexp -all -line {^\[ERROR|not found|does nothing|matches nothing} $messages]
  if {$faults > 0} {
    flow_error "$faults constraints in $sdc match nothing or fail"
  }
}

# A synchronizer's first stage that takes an unclocked input as data has no
# timed path, and the sign-off crossing check judges it instead. Such
# endpoints are passed in by name and every other one stops the flow.
proc check_endpoints {{asynchronous {}}} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  puts -nonewline $messages
  set unconstrained {}
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      lappend unconstrained $pin
    } else {
      set listing 0
    }
  }
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $messages -> verb count] && $count != [llength $unconstrained]} {
    flow_error "$count unconstrained endpoints, [llength $unconstrained] of them listed"
  }
  set left {}
  foreach pin $unconstrained {
    set expected 0
    foreach pattern $asynchronous {
      if {[string match $pattern $pin]} {
        set expected 1
      }
    }
    if {!$expected} {
      lappend left $pin
    }
  }
  if {[llength $left] > 0} {
    flow_error "[llength $left] unconstrained endpoints"
  }
  if {[regexp -nocase {unclocked|combinational loop|not connected} $messages]} {
    flow_error "clock or loop warnings from check_setup"
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
proc write_stage {name} {
  set directory $::env(STAGE_DIR)
  file mkdir $directory
  write_db  $directory/$name.odb
  write_def $directory/$name.def
}

proc utilization_report {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set lines [list \
    [format "%-28s %10.1f" "core_area_um2" $core_area] \
    [format "%-28s %10.1f" "core_width_um" [to_um [$core dx]]] \
    [format "%-28s %10.1f" "core_height_um" [to_um [$core dy]]] \
    [format "%-28s %10.1f" "cell_area_um2" $cells] \
    [format "%-28s %10.1f" "tap_area_um2" $taps] \
    [format "%-28s %10.1f" "macro_area_um2" $macros] \
    [format "%-28s %10.2f" "utilization_pct" [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]]
  write_report $file $lines
}

proc write_report {file lines} {
  file mkdir [file dirname $file]
  set stream [open $file w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Takes the macros' pins off the clock port's net and returns them, so that
# the tree builder balances the registers alone
proc detach_macro_clocks {clock_port} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
  puts "Macro clock pins taken off $clock_port: [llength $detached]"
  return $detached
}

# Nets of the tree that drive register clock pins without inversion,
# reached from the clock port through buffers alone, as {net driver}
proc register_leaf_nets {clock_port} {
  set queue [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net [$iterm getInst]]
        }
      }
    }
  }
  return $leaves
}

# Hangs each macro's clock pins on a buffer of its own, beside the pins and
# fed from the net that feeds the nearest leaf buffer of the register tree,
# so that the macro is clocked with the registers around it
proc attach_macro_clocks {clock_port pins buffer_master} {
  set block [ord::get_db_block]
  set leaves [register_leaf_nets $clock_port]
  if {![llength $leaves]} {
    flow_error "no leaf buffers under $clock_port"
  }
  set by_macro {}
  foreach iterm $pins {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  dict for {name iterms} $by_macro {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [instance_centre $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $driver]
      }
    }
    set feed [[[lindex $best 1] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master clkmacro_$added]
    set net [odb::dbNet_create $block clkmacro_net_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set x [expr {[$macro_box xMin] - [um 2.0]}]
    } else {
      set x [expr {[$macro_box xMax] + [um 1.0]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Macro $name clocked by [$buffer getName] from [$feed getName]"
    incr added
  }
  return $added
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every site of every row is covered by a cell, taps and fill included
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set open 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set pieces {}
    if {[dict exists $covered [$box yMin]]} {
      set pieces [lsort -integer -index 0 [dict get $covered [$box yMin]]]
    }
    foreach piece $pieces {
      lassign $piece left right
      if {$right <= $x || $left >= [$box xMax]} {
        continue
      }
      if {$left > $x} {
        incr open
        if {$open <= 10} {
          puts "Unfilled gap in [$row getName] at [to_um $x] um"
        }
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      incr open
      if {$open <= 10} {
        puts "Unfilled end of [$row getName] at [to_um $x] um"
      }
    }
  }
  if {$open > 0} {
    flow_error "$open gaps in the rows are not filled"
  }
  puts "Rows filled: [llength [$block getRows]]"
}
