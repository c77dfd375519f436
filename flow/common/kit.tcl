# ----------------------------------------------------------------------------
# kit.tcl   ASAP7 views, corner and wire values
# ----------------------------------------------------------------------------

set kit_dir        $::env(PLATFORM_DIR)
set lib_dir        $kit_dir/lib/NLDM
set lef_dir        $kit_dir/lef

# Threads are pinned so that runs repeat and share the machine
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------
set vt_flavours    {R L SL}
set corner         [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set macro_masters  {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
set extra_lefs     {}
set extra_libs     {}

set tap_master     TAPCELL_ASAP7_75t_R
set hold_buffer    BUFx2_ASAP7_75t_R

# Offset in nm of a macro's column of M4 edge pins from the M3 and M5
# tracks, which repeat every 144 nm, by orientation. At these offsets the
# router reached every pin of the SRAMs and register files cleanly. With
# the column centred on an M5 track it left spacing faults against the
# macros' own M4 supply bars beside the pins.
set pin_column_period  144
set pin_column_offset  {R0 102 MY 68}

proc read_kit_lefs {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavours {
    read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::lef_dir/$macro.lef
  }
  foreach lef $::extra_lefs {
    read_lef $lef
  }
}

proc corner_liberty {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                       INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend files $::lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro $::macro_masters {
    lappend files $::lib_dir/$macro.lib
  }
  return [concat $files $::extra_libs]
}

# With a list of corners each gets its own libraries; the macros have one
# view, which serves every corner
proc read_kit_liberty {{corners {}}} {
  if {$corners eq ""} {
    foreach file [corner_liberty $::corner] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Opens the views, and the database of the previous stage if one is given
proc open_views {{database ""} {corners {}}} {
  if {$database eq ""} {
    read_kit_lefs
  } else {
    if {![file exists $database]} {
      flow_error "no database $database"
    }
    read_db $database
  }
  read_kit_liberty $corners

  # SLVT stays with what synthesis chose, because its share of cells is capped
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4*}

  source $::kit_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
