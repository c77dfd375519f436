# ------------------------------------------------------------------------------
# vrs_top_func.sdc   top level, functional mode
# ------------------------------------------------------------------------------
# Times in ps, loads in fF. With TIMING_VIEWS=1 in the environment the input
# drivers are left out, for writing the top's timing views.

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_budget.tcl]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan is off in functional operation, so scan_en and test_mode are held low.
# Timed as data, they would have to cross both levels within one core cycle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

#            clock    ports                  in    out
port_budget  $core    ret_*                  550   550
port_budget  $core    launch_*               400   400
port_budget  $core    rimg_*                 450   450
port_budget  $core    wb*                    450   450
port_budget  $core    {scan_en test_mode}    550   450
port_budget  $core    $core_chains           550   450
port_budget  $fabric  ahb_*                  1000  1000
port_budget  $fabric  hresetn                550   450
port_budget  $fabric  $fabric_chain          550   450

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------
# clk and hclk are asynchronous and meet only at synchronizers. Each crossing
# is bounded by the core period so that its delay stays below one cycle of
# either clock, and its hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asserted at any time. It feeds the reset synchronizers of both
# clocks and, through one gate each, the valid and ready outputs of the clk
# ports, which it holds low from its fall. Every path from it is bounded like
# a crossing, and at a port the output budget counts inside the bound, so the
# neighbour sees those outputs low within 1 ns of the fall. It has no hold
# check: the fall is asynchronous to both clocks, and at the rise the
# registers behind the gates still hold their reset, so no output changes
# (the testbench checks those outputs low up to edge 3 of the rise).
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is released on hclk by the fabric and keeps its hclk budget, and its
# path into the core's reset synchronizer falls under the hclk crossing above.
# Its gates that hold ahb_hreadyout high and ahb_hresp low from the fall are
# timed within hclk by the budgets of both ports, with no exception.
