# ------------------------------------------------------------------------------
# port_budget.tcl   input and output delays of a port group
# ------------------------------------------------------------------------------
# timing is the result of at_mean_arrival. Hold is checked against 0 ps.

proc port_budget {timing patterns input output} {
  set inputs  [get_ports -filter "direction == input"  $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay  {*}$timing -max $input  $inputs
    set_input_delay  {*}$timing -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$timing -max $output $outputs
    set_output_delay {*}$timing -min 0       $outputs
  }
}
