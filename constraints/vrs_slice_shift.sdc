# ------------------------------------------------------------------------------
# vrs_slice_shift.sdc   fill slice, scan shift mode
# ------------------------------------------------------------------------------
# Times in ps, loads in fF. With TIMING_VIEWS=1 in the environment the input
# drivers are left out, for writing the slice's timing views.

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_budget.tcl]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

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

# The SRAMs and register files have a typical view only, so they take twice
# the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# A view written with a driver on the clock port counts that driver into
# every arc, so the views are written without drivers.
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The functional ports keep their functional budget. The scan ports run from
# the top's scan pins in the outer thirds of the south edge and get 3000 ps.
set core [at_mean_arrival clk]

#            clock  ports                                            in    out
port_budget  $core  {scan_* test_mode}                               3000  3000
port_budget  $core  {rst_n cfg_* beat_* halo_* desc_* stat_* wb_*}  600   600
