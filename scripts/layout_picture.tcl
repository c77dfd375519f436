# ----------------------------------------------------------------------------
# layout_picture.tcl   PNG of a placed level from its DEF
# ----------------------------------------------------------------------------

# OpenROAD runs this from the DEF, since it cannot open the layout tool's
# database. PICTURE_LEFS names further LEFs, such as the slice abstract.
# Cells under a pixel are not drawn, so PICTURE_DENSITY=1 shows a wide
# level's cells as a placement density map.
set def        $::env(PICTURE_DEF)
set png        [file normalize $::env(PICTURE_PNG)]
set width      $::env(PICTURE_WIDTH)
set extra_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : {}}]

set kit_lef_dir $::env(PLATFORM_DIR)/lef
read_lef $kit_lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $kit_lef_dir/$macro.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $def

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# Rails and signal nets are left out, so that macros, blocks, straps and
# pins stay readable at this size
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width $width {*}$options $png
