# ----------------------------------------------------------------------------
# slice_ports.tcl   slice port groups in each placement
# ----------------------------------------------------------------------------

# Same form as buses.tcl: a name, then groups of find_timing_paths options
set buses {}

foreach slice {0 1 2 3} {
  set prefix u_slice$slice
  lappend buses slice${slice}_job      [list [list -through pins [list $prefix/beat_* $prefix/desc_*]]]
  lappend buses slice${slice}_halo     [list [list -through pins $prefix/halo_right*]]
  lappend buses slice${slice}_wb_out   [list [list -through pins \
                                          [list $prefix/wb_valid $prefix/wb_addr* $prefix/wb_data* $prefix/wb_strb*]]]
  lappend buses slice${slice}_wb_ready [list [list -through pins $prefix/wb_ready]]
  lappend buses slice${slice}_stat     [list [list -through pins $prefix/stat_*]]
  lappend buses slice${slice}_cfg      [list [list -through pins $prefix/cfg_*]]
}
