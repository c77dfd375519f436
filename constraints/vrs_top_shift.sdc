# ------------------------------------------------------------------------------
# vrs_top_shift.sdc   top level, scan shift mode
# ------------------------------------------------------------------------------
# Times in ps, loads in fF. With TIMING_VIEWS=1 in the environment the input
# drivers are left out, for writing the top's timing views.

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_budget.tcl]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input, and test_mode holds the
# synchronized resets released so that the chains shift through every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan bit 159 is the top's hclk chain, the others run on clk
set hclk_chain  159
set core_chains {}
for {set bit 0} {$bit < $hclk_chain} {incr bit} {
  lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set fabric_chain [list "scan_in\[$hclk_chain\]" "scan_out\[$hclk_chain\]"]

#            clock    ports                          in    out
port_budget  $core    {ret_* launch_* rimg_* wb*}    550   450
port_budget  $core    {scan_en test_mode}            3000  3000
port_budget  $core    $core_chains                   3000  3000
port_budget  $fabric  {ahb_* hresetn}                550   450
port_budget  $fabric  $fabric_chain                  3000  3000

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------
# clk and hclk stay asynchronous in shift mode, and no chain mixes them. Each
# crossing is bounded by the shift period and its hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asserted at any time and feeds the reset synchronizers of both
# clocks and the clk ports' gates, which test_mode holds open in shift mode.
# It is bounded like a crossing and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
