# ----------------------------------------------------------------------------
# export_sdc.tcl   resolved constraints of one mode for hand-off
# ----------------------------------------------------------------------------
# The mode's SDC sources helper files of the sign-off setup; the hand-off
# copy is written out resolved, so that it stands alone.

foreach name {EXPORT_DEF EXPORT_SPEF EXPORT_SDC EXPORT_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/fake*.lef] $::env(EXPORT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXPORT_DEF)

# The drivers name library cells, and the port budgets count from the mean
# clock arrival, so the slow corner's views and the wires are read first
source [file join [file dirname [info script]] .. flow common kit.tcl]
if {[info exists ::env(EXPORT_LIBS)]} {
  set extra_libs $::env(EXPORT_LIBS)
}
read_kit_liberty
read_spef $::env(EXPORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(EXPORT_SDC)
write_sdc -no_timestamp $::env(EXPORT_OUT)
puts "wrote $::env(EXPORT_OUT)"
