# ----------------------------------------------------------------------------
# floorplan.tcl   top outline, slices, SRAMs, keep-outs and taps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

open_views
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set site [[[ord::get_db] findMaster $tap_master] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  flow_error "expected 4 $slice_master, found [llength $slices]"
}
lassign [master_size $slice_master] slice_width slice_height
set slice_pitch [snap_up [expr {$slice_width + $slice_channel}] $slice_grid]
set die_width [snap_up [expr {2 * $edge_margin + 3 * $slice_pitch + $slice_width}] $site_width]
set band_bottom [expr {$slice_y + $slice_height}]
set die_height [snap_up [expr {$band_bottom + $band_height}] $row_height]

set rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
                     -site [$site getName]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

puts [format "Outline: die %.3f x %.3f um, slices %.3f x %.3f um, top band from %.3f um" \
        $die_width $die_height $slice_width $slice_height $band_bottom]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# u_slice0 to u_slice3 west to east, all R0. The x grid keeps each slice's
# M5 pins on the top's tracks and its rows on the top's sites.
set index 0
foreach slice $slices {
  set x [expr {[snap_up $edge_margin $slice_grid] + $index * $slice_pitch}]
  place_fixed_macro $slice $x $slice_y R0
  incr index
}

# ----------------------------------------------------------------------------
# Halo buffer SRAMs
# ----------------------------------------------------------------------------
# Upright at the centre of the band against its north edge, pins facing
# each other across the channel that holds the halo buffer and station S1
set halo_srams [instances_of $halo_master]
if {[llength $halo_srams] != 2} {
  flow_error "expected 2 $halo_master, found [llength $halo_srams]"
}
lassign [master_size $halo_master] halo_width halo_height
set centre [expr {$die_width / 2}]
set halo_y [snap [expr {$core_y1 - $halo_height}] $row_height]
place_fixed_macro [lindex $halo_srams 0] \
  [snap [expr {$centre - $halo_channel / 2 - $halo_width}] $site_width] $halo_y MY
place_fixed_macro [lindex $halo_srams 1] \
  [snap_up [expr {$centre + $halo_channel / 2}] $site_width] $halo_y R0

# ----------------------------------------------------------------------------
# Rate cache SRAMs
# ----------------------------------------------------------------------------
# Stacked in the east of the band, pins facing west to the rate reader,
# with the register port between them and the east pins
set rate_srams [instances_of $rate_master]
if {[llength $rate_srams] != 2} {
  flow_error "expected 2 $rate_master, found [llength $rate_srams]"
}
lassign [master_size $rate_master] rate_width rate_height
set rate_x [snap [expr {$core_x1 - $rate_east_clear - $rate_width}] $site_width]
set rate_y [snap [expr {$core_y1 - $rate_height}] $row_height]
foreach inst $rate_srams {
  place_fixed_macro $inst $rate_x $rate_y R0
  set rate_y [snap [expr {$rate_y - $rate_stack_gap - $rate_height}] $row_height]
}

check_macros

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
# Rows stop half a row short of the keep-out's edge, so that the last
# rail lies where the core straps still reach it. The keep-outs are set
# after the rows are cut, because tapcell takes a macro's own halo first.
tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x $slice_keepout \
        -halo_width_y [expr {$slice_keepout + $row_height / 2}]
tap_short_rows

foreach inst $slices {
  set_keepout $inst $slice_keepout
}
foreach inst [concat $halo_srams $rate_srams] {
  set_keepout $inst $macro_keepout
}

set other_share [expr {$hold_strip_density / 100.0}]
foreach inst [concat $halo_srams $rate_srams] {
  set width [hold_room_width $inst $hold_buffers $other_share]
  set width [snap_up [expr {max($width, 1.0)}] $site_width]
  puts [format "Hold room beside %s: %.2f um for %d inputs" [$inst getName] $width [driven_inputs $inst]]
  reserve_pin_strip $inst $width $hold_strip_density
}

# ----------------------------------------------------------------------------
# Clock pin
# ----------------------------------------------------------------------------
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
          -location [list $clock_pin_x 0] -force_to_die_boundary

connect_supplies
write_stage 1_floorplan
utilization_report $::env(STAGE_DIR)/reports/1_floorplan_utilization.rpt
