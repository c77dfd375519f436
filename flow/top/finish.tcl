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
# at a pitch whose diagonal is the 50 um that each rail's sites keep apart.
# Each site feeds every strap of its rail on M9 whose centre lies under
# its pad, at points a strap width apart along the pad's height.
set bump_pitch     35.36
set bump_pad       16.0
set bump_layer     M9

proc strap_columns {net_name layer_name} {
  set columns {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend columns [list [to_um [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                            [to_um [$wire yMin]] [to_um [$wire yMax]] \
                            [to_um [expr {[$wire xMax] - [$wire xMin]}]]]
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
set sites [dict create VDD 0 VSS 0]
set row 0
for {set y [expr {$bump_pitch / 2}]} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
  set column 0
  for {set x [expr {$bump_pitch / 2}]} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap [dict get $columns $net] {
      lassign $strap strap_x low high width
      if {abs($strap_x - $x) > $bump_pad / 2 || $low > $y - $bump_pad / 2 || $high < $y + $bump_pad / 2} {
        continue
      }
      for {set point [expr {$y - ($bump_pad - $width) / 2}]} {$point <= $y + $bump_pad / 2 - $width / 2 + 1e-6} \
          {set point [expr {$point + $width}]} {
        dict lappend sources $net [format {["%s", %.3f, %.3f]} $bump_layer $strap_x $point]
      }
      set fed 1
    }
    if {$fed} {
      dict incr sites $net
    } else {
      flow_error "bump site at $x $y has no $net strap under its pad"
    }
    incr column
  }
  incr row
}
set lines [list "# Bump sites on a $bump_pitch um grid, [dict get $sites VDD] for VDD and [dict get $sites VSS] for VSS, fed along the $bump_layer straps under each $bump_pad um pad"]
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

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
report_hold_buffers $reports/final_hold_buffers.rpt FF SS
