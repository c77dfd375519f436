# ----------------------------------------------------------------------------
# views.tcl   slice abstract and timing views for the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# One corner a session, and constraints without drivers, so that a view
# carries neither another corner's delays nor the port driver
open_views $::env(STAGE_DIR)/final.odb
read_spef $::env(STAGE_DIR)/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
write_timing_model -library_name ${design}_$corner $::env(STAGE_DIR)/${design}_$corner.lib
