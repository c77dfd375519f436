# ----------------------------------------------------------------------------
# views.tcl   slice abstract and timing view for the top
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# One corner a session, and constraints without drivers, so that the view
# carries neither another corner's delays nor the port driver
open_views $::env(STAGE_DIR)/3_place.odb
read_constraints $::env(SDC)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
write_timing_model -library_name ${design}_$corner $::env(STAGE_DIR)/${design}_$corner.lib
