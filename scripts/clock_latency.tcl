# ----------------------------------------------------------------------------
# clock_latency.tcl   clock pin to flop latency of a routed level
# ----------------------------------------------------------------------------

# Arrivals of the rising clock edge at every flop's clock pin, with the
# constraints' derates and without them, and at the SRAMs' clock pins. The
# constraints are read as for the timing views, without input drivers, so
# the clock pin has no slew and no delay of its own. LATENCY_DRIVERS=1 keeps
# the drivers, to show what they add.

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {LATENCY_CORNER LATENCY_NETLIST LATENCY_TOP LATENCY_SPEF LATENCY_SDC LATENCY_REPORT FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {LATENCY_NETLIST LATENCY_SPEF LATENCY_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name names $::env($name), which cannot be read"
  }
}
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set ::env(CORNER) $::env(LATENCY_CORNER)
set drivers [expr {[info exists ::env(LATENCY_DRIVERS)] && $::env(LATENCY_DRIVERS)}]
set ::env(TIMING_VIEWS) [expr {!$drivers}]
source $::env(FLOW_DIR)/common/kit.tcl

foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_verilog $::env(LATENCY_NETLIST)
link_design $::env(LATENCY_TOP)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

set scale [expr {[sta::unit_scale time] / 1e-12}]
set clock [get_clocks clk]

# Least, greatest and mean of the early and late arrivals
proc arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [expr {[get_property $pin arrival_min_rise] * $::scale}]
    lappend late [expr {[get_property $pin arrival_max_rise] * $::scale}]
  }
  set all [concat $early $late]
  if {![llength $all]} {
    fail "no clock pins"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
            [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / [llength $all]}] [llength $pins]]
}

set flops {}
set macros {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
    lappend macros $pin
  } else {
    lappend flops $pin
  }
}

set heading [expr {$drivers ? "Clock pins at $corner, driven" : "Clock pins at $corner"}]
set lines [list [format "%-28s %9s %9s %9s %7s" $heading "Least" "Greatest" "Mean" "Pins"]]
lappend lines [format "%-28s %9.1f %9.1f %9.1f %7d" "flops, derated" {*}[arrivals $flops]]
lappend lines [format "%-28s %9.1f %9.1f %9.1f %7d" "SRAMs, derated" {*}[arrivals $macros]]
unset_timing_derate
lappend lines [format "%-28s %9.1f %9.1f %9.1f %7d" "flops, no derate" {*}[arrivals $flops]]
lappend lines [format "%-28s %9.1f %9.1f %9.1f %7d" "SRAMs, no derate" {*}[arrivals $macros]]

set stream [open $::env(LATENCY_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
