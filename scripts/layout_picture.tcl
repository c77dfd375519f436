# ----------------------------------------------------------------------------
# layout_picture.tcl   PNG of a placed level from its DEF
# ----------------------------------------------------------------------------

# OpenROAD runs this from the DEF, since it cannot open the layout tool's
# database. PICTURE_LEFS names further LEFs, such as the slice abstract.
# Cells under a pixel are not drawn, so PICTURE_DENSITY=1 shows a wide
# level's cells as a placement density map. PICTURE_UNITS names a table of
# units and instances from unit_cells.py, and then the cells of the unit
# patterns in PICTURE_GROUPS are filled in the viewer's highlight colours,
# one colour for each element, over the placement alone, with the names of
# PICTURE_LEGEND in those colours.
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

if {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS) ne ""} {
  # --------------------------------------------------------------------------
  # Units
  # --------------------------------------------------------------------------
  set group_of [dict create]
  set units [open $::env(PICTURE_UNITS)]
  while {[gets $units line] >= 0} {
    lassign [split $line "\t"] unit name
    set index 0
    foreach patterns $::env(PICTURE_GROUPS) {
      foreach pattern $patterns {
        if {[string match $pattern $unit]} {
          dict set group_of $name $index
          break
        }
      }
      incr index
    }
  }
  close $units

  # Names in the database keep the DEF escapes, the table's do not
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set highlighted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set key [string map {\\ {}} $name]
    if {![dict exists $group_of $key]} {
      continue
    }
    gui::highlight_inst $name [dict get $group_of $key]
    incr highlighted
  }

  # A table of another layout names none of these cells
  if {$highlighted == 0} {
    error "no cell of $::env(PICTURE_UNITS) in the groups is placed in $def"
  }

  # Legend in the north-west corner, in the viewer's highlight colours
  set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($micron)}]
  set die_height [expr {[$die yMax] / double($micron)}]
  set line_pitch [expr {$die_height / 24}]
  set y [expr {$die_height - $line_pitch}]
  foreach name $::env(PICTURE_LEGEND) colour $colours {
    if {$name eq ""} {
      break
    }
    add_label -position [list [expr {$die_width / 50}] $y] -anchor "left center" -color $colour -size 14 $name
    set y [expr {$y - $line_pitch}]
  }

  # Rails, straps, wires, fill and taps hidden, so the placement shows
  set controls {Nets/Signal Nets/Power Nets/Ground Nets/Clock "Instances/Physical/Fill cell" Instances/Physical/Welltap}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      lappend controls Layers/[$layer getName]
    }
  }
  set options {}
  foreach control $controls {
    lappend options -display_option [list $control false]
  }

  # Highlights are drawn only by the viewer's window (openroad -gui), whose
  # picture needs an explicit area
  save_image -area [list 0 0 $die_width $die_height] -width $width {*}$options $png
  exit
}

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
