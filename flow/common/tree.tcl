# ----------------------------------------------------------------------------
# tree.tcl   own clock trunk, branches and their balance
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
proc is_clock_buffer {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

# Clock pins of registers, macros and blocks reached from a port through
# buffers, inverters and clock gates
proc clock_sinks {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_error "no clock net at port $port"
  }
  set queue [list [$bterm getNet]]
  set seen {}
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[is_clock_buffer $name]} {
        set output [[$inst getFirstOutput] getNet]
      } elseif {[string match ICG* $name]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
        continue
      } else {
        flow_error "clock of $port reaches [$inst getName] ($name)"
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $sinks
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of a block's pin, from the pin shapes of its master
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_to_net {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Placed buffers
# ----------------------------------------------------------------------------
# A buffer at x y (um) that takes input_net and drives a new clock net.
# The net is named apart from the cell, because a SPEF node of a net that
# shares a cell's name reads as that cell's pin.
proc add_clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_error "no LEF master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    flow_error "clock buffer $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } else {
      $iterm connect $net
    }
  }
  set half [expr {[$master getWidth] / 2}]
  $inst setLocation [expr {[um $x] - $half}] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers at the given points {x y ...}, each driving the next; returns
# the last net
proc add_buffer_chain {prefix master_name input_net points} {
  set net $input_net
  set index 0
  foreach {x y} $points {
    set net [add_clock_buffer ${prefix}_$index $master_name $net $x $y]
    incr index
  }
  return $net
}

# Points from one place to another at most step um apart, the start left out
proc points_between {x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step - 1e-9)))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / $count}]
    lappend points [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
  }
  return $points
}

# Register clock pins under a net of the tree, macros left out
proc clock_sinks_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Arrival times
# ----------------------------------------------------------------------------
proc pin_arrival_ps {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set rise [get_property $pin arrival_max_rise]
  if {$rise eq "" || ![string is double $rise] || abs($rise) > 1e6} {
    flow_error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [user_ps $rise]
}

proc pin_slew_ps {iterm} {
  return [user_ps [get_property [sta::db_to_sta_pin $iterm] slew_max]]
}

# Least, greatest and middle of the arrivals at a list of pins
proc arrival_range {iterms} {
  set low ""
  set high ""
  foreach iterm $iterms {
    set arrival [pin_arrival_ps $iterm]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [list $low $high [expr {($low + $high) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Block latency from its Liberty view
# ----------------------------------------------------------------------------
# The rise tables of min_clock_tree_path and max_clock_tree_path of the
# block's clock pin, by input slew, as {min max} lists of {slew value}
proc read_tree_latency {lib_file clock_pin} {
  if {![file exists $lib_file]} {
    flow_error "no Liberty view $lib_file"
  }
  set stream [open $lib_file]
  set text [read $stream]
  close $stream

  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($clock_pin)" $text]
  }
  if {$start < 0} {
    flow_error "no pin $clock_pin in $lib_file"
  }
  set tables {}
  foreach kind {min max} {
    set at [string first "${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values]} {
      flow_error "no ${kind}_clock_tree_path at $clock_pin in $lib_file"
    }
    set slews [dict get $templates $template]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $slews] != [llength $values]} {
      flow_error "${kind}_clock_tree_path of $clock_pin in $lib_file does not fit its template"
    }
    dict set tables $kind [lmap slew $slews value $values {list $slew $value}]
  }
  return $tables
}

proc interpolate {table x} {
  set previous [lindex $table 0]
  if {$x <= [lindex $previous 0]} {
    return [lindex $previous 1]
  }
  foreach point [lrange $table 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    if {$x <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
    set previous $point
  }
  return [lindex $previous 1]
}

# Middle of the block's pin-to-flop latency at the given slew, in the
# view's time unit
proc block_latency {tables slew} {
  set low [interpolate [dict get $tables min] $slew]
  set high [interpolate [dict get $tables max] $slew]
  return [list $low $high [expr {($low + $high) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Balance report
# ----------------------------------------------------------------------------
# Arrivals at the slowest corner loaded: each register tree, and each
# block's flops as its pin arrival plus its own latency from the view
proc report_tree_balance {file tree_nets branch_nets tables} {
  set lines [list [format "%-28s %9s %9s %9s" "Sinks" "Least" "Greatest" "Middle"]]
  set lows {}
  set highs {}
  foreach net $tree_nets {
    set pins [clock_sinks_below $net]
    lassign [arrival_range $pins] low high middle
    lappend lows $low
    lappend highs $high
    lappend lines [format "%-28s %9.1f %9.1f %9.1f   %d registers" [$net getName] $low $high $middle [llength $pins]]
  }
  dict for {pin net} $branch_nets {
    set arrival [pin_arrival_ps $pin]
    set slew [pin_slew_ps $pin]
    lassign [block_latency $tables $slew] inner_low inner_high inner
    set low [expr {$arrival + $inner_low}]
    set high [expr {$arrival + $inner_high}]
    lappend lows $low
    lappend highs $high
    lappend lines [format "%-28s %9.1f %9.1f %9.1f   pin at %.1f, slew %.1f" \
                     [string map {\\ {}} [[$pin getInst] getName]] $low $high [expr {($low + $high) / 2}] $arrival $slew]
  }
  set low [tcl::mathfunc::min {*}$lows]
  set high [tcl::mathfunc::max {*}$highs]
  lappend lines "" \
    [format "%-28s %9.1f" "skew_estimate_ps" [expr {$high - $low}]] \
    [format "%-28s %9.1f" "insertion_estimate_ps" $high]
  write_report $file $lines
}
