# ------------------------------------------------------------------------------
# synth.tcl   gatesyn synthesis of one level
# ------------------------------------------------------------------------------
# Run by make from the repository's root. tools/tools.mk passes the settings
# in SYNTH_* environment variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Standard cells come first because the first library sets the units (ps, fF).
# The macros' views are in ns and pF.
foreach library $::env(SYNTH_CELL_LIBS) {
  read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity, and constant or equal ones stay, so
# that the netlist pairs with the RTL register by register in every check.
# These settings must come before the design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results                  > $out/results.rpt
report_cell_usage -flat         > $out/cells.rpt
report_estimate -path_count 4   > $out/estimate.rpt
report_checks -path_count 200 -format end > $out/endpoints.rpt
report_checks -path_count 10    > $out/paths.rpt

# Worst endpoint of each unit. A unit is named by the flat instance name up to
# its first u_ level, without indexes (g_lane[3].u_lane.sum is in
# g_lane.u_lane). Registers and ports of the level itself are listed as "top".
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach macro [get_cells -filter "is_macro == true"] {
  set endpoints [concat $endpoints [get_pins -of_objects $macro -filter "direction == input"]]
}
set units [dict create]
foreach endpoint $endpoints {
  set slack [get_property $endpoint slack_max]
  if {$slack >= 1e29} {
    continue
  }
  set name [get_full_name $endpoint]
  set instance [file dirname $name]
  set unit top
  if {[string first . $instance] > 0} {
    set levels {}
    foreach level [lrange [split $instance .] 0 end-1] {
      lappend levels [regsub {\[[0-9]+\]$} $level {}]
      if {[string match u_* $level]} {
        break
      }
    }
    set unit [join $levels .]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 $slack $name]
  }
  lassign [dict get $units $unit] count failing worst worst_name
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_name $name
  }
  dict set units $unit [list $count $failing $worst $worst_name]
}

set table [open $out/units.rpt w]
puts $table [format "%-24s %9s %9s %11s  %s" unit endpoints failing "worst (ps)" "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count failing worst worst_name
  puts $table [format "%-24s %9d %9d %11.1f  %s" $unit $count $failing $worst $worst_name]
}
close $table

close [open $out/unit_paths.rpt w]
foreach unit [lsort [dict keys $units]] {
  set worst_name [lindex [dict get $units $unit] 3]
  set pins [get_pins -quiet $worst_name]
  if {![llength $pins]} {
    set pins [get_ports $worst_name]
  }
  report_checks -to $pins >> $out/unit_paths.rpt
}

# Worst path from each input bus into the level, for the budgets of ports that
# arrive late in the cycle
set buses {}
foreach port [all_inputs] {
  set bus [regsub {\[[0-9]+\]$} [get_full_name $port] {}]
  if {[lsearch -exact $buses $bus] < 0} {
    lappend buses $bus
  }
}
close [open $out/port_paths.rpt w]
foreach bus [lsort $buses] {
  report_checks -from [get_ports -quiet "$bus $bus\[*\]"] >> $out/port_paths.rpt
}
