# ----------------------------------------------------------------------------
# eco_picture.tcl   PNG of an ECO's windows on the routed top
# ----------------------------------------------------------------------------

# Cells named in PICTURE_CELLS are highlighted, and the picture shows the
# window around the middle of them with the wires left out, so that the
# cells show. Cells outside that window are counted in the log.
set def    $::env(PICTURE_DEF)
set png    [file normalize $::env(PICTURE_PNG)]
set width  $::env(PICTURE_WIDTH)

set kit_lef_dir $::env(PLATFORM_DIR)/lef
read_lef $kit_lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $kit_lef_dir/$macro.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells [open $::env(PICTURE_CELLS)]
set xs {}
set ys {}
set boxes {}
while {[gets $cells name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $def"
  }
  gui::highlight_inst $name 0
  set bbox [$inst getBBox]
  lappend xs [expr {[$bbox xMin] / $micron}]
  lappend ys [expr {[$bbox yMin] / $micron}]
}
close $cells
if {![llength $xs]} {
  error "no cells in $::env(PICTURE_CELLS)"
}

# Median place, and the window around it
set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
set half_width 14.0
set half_height 9.0
set outside 0
foreach cell_x $xs cell_y $ys {
  if {abs($cell_x - $x) > $half_width || abs($cell_y - $y) > $half_height} {
    incr outside
  }
}
puts "ECO picture: [llength $xs] cells, window at ([format %.1f $x], [format %.1f $y]) um, $outside outside it"

set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -area [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
                       [expr {$x + $half_width}] [expr {$y + $half_height}]] \
  -width $width {*}$options $png
exit
