# ----------------------------------------------------------------------------
# pdn.tcl   slice power grid, M1 and M2 rails to M6 pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_views $::env(STAGE_DIR)/1_floorplan.odb
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the slice's supply pins, which the top's M7 straps meet
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
               -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
               -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' supplies are M4 bars across their width; M5 straps over
# each macro pick them up and meet the core grid's M6. The grid has no
# halo, so that the core straps reach the rails next to each macro.
define_pdn_grid -name macros -voltage_domains CORE -macro \
                -cells [list $row_master $bank_master] -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing \
               -pitch $macro_m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies
write_stage 2_pdn
