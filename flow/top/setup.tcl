# ----------------------------------------------------------------------------
# setup.tcl   top level settings
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/chip.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/timing.tcl

set design                vrs_top
set slice_master          vrs_slice
set slice_dir             $::env(SLICE_DIR)
set extra_lefs            [list $slice_dir/$slice_master.lef]
set extra_libs            [list $slice_dir/${slice_master}_$corner.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows from the slice outline, the band and the margins
set core_margin           0.54
set slice_keepout         1.08
set slice_grid            0.432
set tap_distance          25.0

set macro_keepout         0.54
set hold_buffers          5
set placement_fill_limit  0.70
set hold_strip_density    30

set halo_master           fakeram_256x128
set halo_channel          20.0
set rate_master           fakeram7_256x32
set rate_east_clear       30.0
set rate_stack_gap        2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_vertical    M5
set pin_layer_horizontal  M4
set pin_corner_clear      2.0
set clock_port            clk
set clock_pin_x           5.0
set return_pin_from       10.0
set return_pin_span       30.0
set return_order          {ret_valid ret_ready ret_tag ret_data}
set return_registers      {u_return.skid_data*}
set west_ports            {launch_*}
set east_ports            {ahb_* rimg_* hclk hresetn}
set write_ports           {wb0_* wb1_* wb2_* wb3_*}
set south_west_ports      {rst_n scan_en test_mode scan_in*}
set south_east_ports      {scan_out*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer     M2
set max_routing_layer     M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width            0.018
set m5_width              0.12
set m5_spacing            0.072
set m5_pitch              4.32
set m5_offset             1.08
set m6_width              0.288
set m6_spacing            0.096
set m6_pitch              4.32
set m6_offset             1.08
set m7_width              0.544
set m7_spacing            0.32
set m7_pitch              4.32
set m7_offset             2.16
set m8_width              1.6
set m8_spacing            1.0
set m8_pitch              5.76
set m8_offset             2.88
set m9_width              1.6
set m9_spacing            1.0
set m9_pitch              5.76
set m9_offset             2.88
set macro_m5_pitch        2.16
set m6_m7_cut_pitch       {0.078 0.078}
set m8_m9_cut_pitch       {0.114 0.114}

# ----------------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------------
set place_density         0.45
set slack_target_ps       -50

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup repair may swap the cells of failing paths to SLVT, whose share of
# cells is capped at 32% and stays far below it. Hold repair and buffering
# for slew keep to the other flavours, because SLVT leaks most and makes
# poor hold buffers.
proc repair_setup_with_slvt {args} {
  set cells {}
  foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    if {![regexp {x1p|xp|^DFFHQx4} [get_name $cell]]} {
      lappend cells $cell
    }
  }
  unset_dont_use $cells
  repair_timing -setup {*}$args
  set_dont_use $cells
}

# Nets from the write-back port registers through their buffers to the
# write-back output pins
proc write_back_output_nets {} {
  set nets {}
  foreach port [get_ports -filter "direction == output" wb*] {
    set net [get_nets -of_objects $port]
    while {$net ne ""} {
      lappend nets $net
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq "" || ![regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
  }
  return [lsort -unique $nets]
}

# As repair_setup_and_hold, but the scan enable's own paths are cut while it
# is free for the shift paths' hold. Timed as data against the core budget
# they missed setup by over a nanosecond, and the hold repair's recovery of
# setup then resized most of the design for them. Neither mode times them:
# the enable is a constant in each.
#
# The write-back outputs are kept out of these hold repairs and repaired on
# the extracted route. Their port registers hang on the south band's tree
# and the budgets' reference register on the band's, and before the
# detailed route the estimated clock puts the two up to 41 ps further apart
# at FF than extraction does. Repaired here, they took buffers for a gap
# that the routed layout does not have.
proc repair_top_timing {scan_enable hold_margin} {
  repair_setup_with_slvt
  set deferred [write_back_output_nets]
  set_dont_touch $deferred
  repair_timing -hold -hold_margin $hold_margin
  unset_case_analysis [get_ports $scan_enable]
  set_disable_timing [get_ports $scan_enable]
  repair_timing -hold -hold_margin $hold_margin
  unset_disable_timing [get_ports $scan_enable]
  set_case_analysis 0 [get_ports $scan_enable]
  unset_dont_touch $deferred
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# A hold buffer is counted with the port group at either end of the worst
# hold path through it, and with the registers when neither end is a port
proc hold_path_group {path} {
  set ends [list [get_property $path startpoint] [get_property $path endpoint]]
  foreach pin $ends {
    set name [get_full_name $pin]
    if {[regexp {^(wb[0-3])_} $name -> port]} {
      return "$port pins"
    }
    if {[string match ret_* $name]} {
      return "return"
    }
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      return "other ports"
    }
  }
  return "registers"
}

# Delay of the hold buffers on a path, each with the wire into it
proc hold_path_delay {path} {
  set delay 0.0
  set before 0.0
  set entry 0.0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [user_ps [get_property $point arrival]]
    if {[regexp {^hold\d+/A$} $name]} {
      set entry $before
    } elseif {[regexp {^hold\d+/Y$} $name]} {
      set delay [expr {$delay + $arrival - $entry}]
    }
    set before $arrival
  }
  return $delay
}

# Count, area and power of the hold buffers by port group, with the worst
# hold slack through them at the hold corner, as built and without their
# delay. Power is at the power corner with the timer's default activity.
proc report_hold_buffers {file hold_corner power_corner} {
  set block [ord::get_db_block]
  set scene [sta::find_corner $power_corner]
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage
    set path [lindex [find_timing_paths -path_delay min -scenes $hold_corner -through [get_pins $name/Y] \
                        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      set group "unconstrained"
      set slack ""
      set bare ""
    } else {
      set group [hold_path_group $path]
      set slack [user_ps [get_property $path slack]]
      set bare [expr {$slack - [hold_path_delay $path]}]
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 0.0 0.0 0.0 "" "" 0]
    }
    lassign [dict get $groups $group] count total_area dynamic total_leakage least least_bare needed
    if {$slack ne ""} {
      set least [expr {$least eq "" ? $slack : min($least, $slack)}]
      set least_bare [expr {$least_bare eq "" ? $bare : min($least_bare, $bare)}]
      if {$bare < 0} {
        incr needed
      }
    }
    dict set groups $group [list [incr count] [expr {$total_area + $area}] \
                              [expr {$dynamic + $internal + $switching}] \
                              [expr {$total_leakage + $leakage}] $least $least_bare $needed]
  }

  set lines [list [format "%-14s %8s %10s %12s %12s %10s %10s %8s" "Group" "Buffers" "Area (um2)" \
                     "Dynamic (uW)" "Leakage (nW)" "Hold (ps)" "Bare (ps)" "Needed"]]
  set sums {0 0.0 0.0 0.0}
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count area dynamic leakage least least_bare needed
    lappend lines [format "%-14s %8d %10.2f %12.2f %12.2f %10s %10s %8d" $group $count $area \
                     [expr {$dynamic * 1e6}] [expr {$leakage * 1e9}] \
                     [expr {$least eq "" ? "--" : [format %.1f $least]}] \
                     [expr {$least_bare eq "" ? "--" : [format %.1f $least_bare]}] $needed]
    lassign $sums all_count all_area all_dynamic all_leakage
    set sums [list [expr {$all_count + $count}] [expr {$all_area + $area}] \
                [expr {$all_dynamic + $dynamic}] [expr {$all_leakage + $leakage}]]
  }
  lassign $sums count area dynamic leakage
  lappend lines [format "%-14s %8d %10.2f %12.2f %12.2f" "all" $count $area \
                   [expr {$dynamic * 1e6}] [expr {$leakage * 1e9}]] ""
  with_output_to_variable text {
    report_power -corner $power_corner -digits 6
  }
  lappend lines "Design power at $power_corner" $text
  write_report $file $lines
}
