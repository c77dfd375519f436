# ----------------------------------------------------------------------------
# finish.tcl   slice fill, final database, parasitics and reports
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_views $::env(STAGE_DIR)/5_2_route.odb {SS FF}
set reports $::env(STAGE_DIR)/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, since decap cells placed after routing can break
# spacing to the wires. Each threshold flavour has its own fill, which
# keeps the implant of the cells beside it.
set fill_masters {}
foreach vt $vt_flavours {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Utilization is taken before fill, which it would count as cells
utilization_report $reports/final_utilization.rpt
filler_placement $fill_masters
connect_supplies
check_placement -verbose
check_rows_filled
check_supplies
check_macros

# The router's patches are lost in extraction, so the layout is written
# first
write_stage final
write_verilog $::env(STAGE_DIR)/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef

set ::clock_tree_built 1
read_constraints $::env(SDC)
report_corner_timing $reports/final_timing.rpt SS FF
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
