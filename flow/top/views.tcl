# ----------------------------------------------------------------------------
# views.tcl   top abstract and timing views for integration
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# One corner a session, as for the slice, with the slices' views of the
# same corner and constraints without drivers
open_views $::env(STAGE_DIR)/final.odb
read_spef $::env(STAGE_DIR)/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
write_timing_model -library_name ${design}_$corner $::env(STAGE_DIR)/${design}_$corner.lib
