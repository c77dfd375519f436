# ----------------------------------------------------------------------------
# finish.tcl   top fill, final database, parasitics and reports
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_views $::env(STAGE_DIR)/5_3_eco.odb {SS FF}
set block [ord::get_db_block]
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
# Bump sites
# ----------------------------------------------------------------------------
# Sites stand on a square grid, the rails alternating as on a chessboard,
# so that each rail's sites lie at least a diagonal pitch apart. Each site
# moves in x onto the nearest M9 strap of its rail, and feeds it at points
# along the strap under its pad.
set bump_pitch     50.0
set bump_pad       16.0
set bump_layer     M9
set bump_points    3

proc strap_columns {net_name layer_name} {
  set columns {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend columns [list [to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                            [to_um [$wire yMin]] [to_um [$wire yMax]]]
    }
  }
  if {![llength $columns]} {
    flow_error "no $layer_name straps on $net_name"
  }
  return $columns
}

set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set columns [dict create VDD [strap_columns VDD $bump_layer] VSS [strap_columns VSS $bump_layer]]
set sources {}
set row 0
for {set y [expr {$bump_pitch / 2}]} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
  set column 0
  for {set x [expr {$bump_pitch / 2}]} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set best ""
    foreach strap [dict get $columns $net] {
      lassign $strap strap_x low high
      if {$low > $y - $bump_pad / 2 || $high < $y + $bump_pad / 2} {
        continue
      }
      if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
        set best $strap
      }
    }
    if {$best ne ""} {
      for {set point 0} {$point < $bump_points} {incr point} {
        set offset [expr {($point - ($bump_points - 1) / 2.0) * $bump_pad / $bump_points}]
        dict lappend sources $net [format {["%s", %.3f, %.3f]} $bump_layer [lindex $best 0] [expr {$y + $offset}]]
      }
    }
    incr column
  }
  incr row
}
set lines [list "# Bump sites, $bump_pitch um pitch, $bump_points points a site on the $bump_layer straps"]
dict for {net points} $sources {
  lappend lines "sources.$net = \[" "  [join $points ",\n  "]" "\]"
}
write_report $reports/power_sources.toml $lines

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef

set ::clock_tree_built 1
read_constraints $::env(SDC)
report_corner_timing $reports/final_timing.rpt SS FF
report_slack_by_unit $reports/final_slack.rpt $slack_target_ps
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
