# ----------------------------------------------------------------------------
# sdc_read.tcl   read back a hand-off SDC on its netlist
# ----------------------------------------------------------------------------

# Links the level's routed netlist with the slow corner's views and reads
# the exported SDC. Any warning or error while reading fails, because an
# object that is not found drops its constraint without stopping the read.

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {SDC_READ_TOP SDC_READ_NETLISTS SDC_READ_LIBS SDC_READ_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "read $name is not set"
  }
}
foreach file [concat $::env(SDC_READ_NETLISTS) $::env(SDC_READ_LIBS) $::env(SDC_READ_SDC)] {
  if {![file readable $file]} {
    fail "read $file cannot be read"
  }
}

foreach file $::env(SDC_READ_LIBS) {
  read_liberty $file
}
foreach file $::env(SDC_READ_NETLISTS) {
  read_verilog $file
}
if {[catch {link_design $::env(SDC_READ_TOP)} message]} {
  fail "link $message"
}

sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_READ_SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  fail "sdc $message"
}
set faults [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR).*$} $text]
if {$faults} {
  fail "sdc $faults warnings or errors while reading $::env(SDC_READ_SDC)"
}

set clocks [llength [all_clocks]]
if {!$clocks} {
  fail "sdc no clock defined"
}
puts [format "PASS sdc_read %s: %d clocks, read without a warning" $::env(SDC_READ_SDC) $clocks]
