# ----------------------------------------------------------------------------
# timing.tcl   slack reports by unit
# ----------------------------------------------------------------------------

# Slack in the constraints' time unit, as get_property gives it, to ps
proc user_ps {value} {
  return [expr {$value * [sta::unit_scale time] / 1e-12}]
}

# First level of the flat instance name, or the port's group
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {(_[^_]*)?(\[\d+\])?$} $name {} prefix
    return "port $prefix"
  }
  regsub {/[^/]*$} $name {} instance
  if {[regexp {^([^./]+)[./]} $instance -> unit]} {
    regsub {\[\d+\]$} $unit {} unit
    return $unit
  }
  return "(top level)"
}

# Every endpoint with negative slack, by the unit that holds it, with the
# count of those below the target
proc report_slack_by_unit {file target_ps} {
  set worst [expr {[sta::worst_slack_cmd max] / 1e-12}]
  set total [expr {[sta::total_negative_slack_cmd max] / 1e-12}]
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]

  set units {}
  set below 0
  foreach path $ends {
    set slack [user_ps [get_property $path slack]]
    set unit [unit_of [get_property $path endpoint]]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0 $slack 0.0 $path]
    }
    lassign [dict get $units $unit] count misses least sum first
    if {$slack < $target_ps} {
      incr misses
      incr below
    }
    dict set units $unit [list [incr count] $misses [expr {min($least, $slack)}] \
                            [expr {$sum + $slack}] $first]
  }

  set lines [list \
    [format "%-28s %10.1f" "worst_setup_slack_ps" $worst] \
    [format "%-28s %10.1f" "total_negative_slack_ps" $total] \
    [format "%-28s %10.1f" "slack_target_ps" $target_ps] \
    [format "%-28s %10d" "endpoints_negative" [llength $ends]] \
    [format "%-28s %10d" "endpoints_below_target" $below] \
    "" \
    [format "%-28s %8s %8s %12s %14s  %s" "Unit at endpoint" "Ends" "Missed" \
       "Worst (ps)" "Sum (ps)" "Worst path from"]]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count misses least sum first
    lappend lines [format "%-28s %8d %8d %12.1f %14.1f  %s" $unit $count $misses $least $sum \
                     [get_full_name [get_property $first startpoint]]]
  }
  write_report $file $lines

  set paths {}
  foreach unit [lsort [dict keys $units]] {
    set first [lindex [dict get $units $unit] 4]
    with_output_to_variable text {
      report_checks -path_delay max -to [get_property $first endpoint] -format full_clock_expanded -digits 1
    }
    lappend paths "Unit $unit" $text
  }
  write_report [file rootname $file].paths $paths
  return $worst
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Worst slack, total negative slack and failing endpoints of one side at
# one corner, in ps
proc corner_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set slack [user_ps [get_property $path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $failing {
    set total [expr {$total + [user_ps [get_property $path slack]]}]
  }
  return [list $worst $total [llength $failing]]
}

# Setup at the slow corner, hold at the fast one, and the clock tree at
# both, with the worst paths beside the report
proc report_corner_timing {file setup_corner hold_corner} {
  set lines {}
  foreach {side corner label} [list max $setup_corner setup min $hold_corner hold] {
    lassign [corner_slack $corner $side] worst total count
    lappend lines [format "%-28s %10.1f" "${label}_wns_ps_$corner" $worst] \
                  [format "%-28s %10.1f" "${label}_tns_ps_$corner" $total] \
                  [format "%-28s %10d" "${label}_failing_$corner" $count]
  }
  foreach corner [list $setup_corner $hold_corner] {
    with_output_to_variable text {
      report_clock_latency -scenes $corner -digits 1
    }
    lappend lines "" "Clock latency at $corner" $text
    with_output_to_variable text {
      report_clock_skew -setup -scenes $corner -digits 1
    }
    lappend lines "Clock skew at $corner" $text
  }
  write_report $file $lines

  set paths {}
  foreach {side corner} [list max $setup_corner min $hold_corner] {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $corner -group_path_count 3 -format full_clock_expanded \
                    -fields {slew capacitance fanout} -digits 1
    }
    lappend paths $text
  }
  write_report [file rootname $file].paths $paths
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup, then hold, then hold again with the scan enable free, which times
# the shift paths from each flop into the next one's scan input. Holding
# the enable at 1 instead would stop the clock gate in the timer and leave
# its registers out.
proc repair_setup_and_hold {scan_enable hold_margin} {
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports $scan_enable]
}
