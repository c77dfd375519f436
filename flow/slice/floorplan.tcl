# ----------------------------------------------------------------------------
# floorplan.tcl   slice outline, macros, keep-outs and taps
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
# Cell area counts each plain flop at its scan twin's size, and grows by
# the tree, repair and hold buffers still to come.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster [lindex $twin 0]]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The top is four slice widths and its margins wide, and one slice height
# and its bands tall, so its aspect ratio gives a quadratic in the core
# height. Taps are counted from the first pass.
set tap_size [master_size $tap_master]
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area * $route_growth + $tap_area + $macro_area) / $target_utilization}]
  set fixed_width [expr {2 * $edge_margin + 8 * $core_margin + 3 * $slice_channel}]
  set fixed_height [expr {$die_aspect * ($slice_y + 2 * $core_margin + $band_height)}]
  set linear [expr {$fixed_height - $fixed_width}]
  set core_height [expr {(-$linear + sqrt($linear * $linear + 16 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
  set taps_per_row [expr {ceil($core_width / $tap_distance) + 1}]
  set tap_area [expr {$rows * $taps_per_row * [lindex $tap_size 0] * [lindex $tap_size 1]}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "Outline: cells %.0f um2 (x %.2f routed), macros %.0f um2, die %.3f x %.3f um" \
        $cell_area $route_growth $macro_area $die_width $die_height]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
                     -site [$site getName]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Previous-row SRAMs
# ----------------------------------------------------------------------------
# North-west and north-east corners, pins (west edge at R0) facing the logic
set row_srams [instances_of $row_master]
if {[llength $row_srams] != 2} {
  flow_error "expected 2 $row_master, found [llength $row_srams]"
}
lassign [master_size $row_master] sram_width sram_height
set sram_y [snap [expr {$core_y1 - $sram_height}] $row_height]
place_fixed_macro [lindex $row_srams 0] $core_x0 $sram_y MY
place_fixed_macro [lindex $row_srams 1] [snap [expr {$core_x1 - $sram_width}] $site_width] $sram_y R0

# ----------------------------------------------------------------------------
# Output banks
# ----------------------------------------------------------------------------
# Two pairs at the south centre, each pair's pin edges facing across one
# channel: MY (pins east), channel, R0 (pins west)
set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
  flow_error "expected 4 $bank_master, found [llength $banks]"
}
lassign [master_size $bank_master] bank_width bank_height
set bank_row_width [expr {4 * $bank_width + 2 * $bank_channel + $bank_pair_gap}]
set x [snap [expr {($core_x0 + $core_x1 - $bank_row_width) / 2}] $site_width]
set channels {}
foreach {west east} $banks {
  place_fixed_macro $west $x $core_y0 MY
  set east_x [snap_up [expr {$x + $bank_width + $bank_channel}] $site_width]
  place_fixed_macro $east $east_x $core_y0 R0
  lappend channels [list [to_um [[$west getBBox] xMax]] [to_um [[$east getBBox] xMin]]]
  set x [snap_up [expr {$east_x + $bank_width + $bank_pair_gap}] $site_width]
}

# ----------------------------------------------------------------------------
# Keep-outs and room for hold buffers
# ----------------------------------------------------------------------------
set other_share [expr {$hold_strip_density / 100.0}]
foreach inst $row_srams {
  set width [hold_room_width $inst $hold_buffers $other_share]
  set width [snap_up [expr {max($width, 1.0)}] $site_width]
  puts [format "Hold room beside %s: %.2f um for %d inputs" [$inst getName] $width [driven_inputs $inst]]
  reserve_pin_strip $inst $width $hold_strip_density
}

set bank_bottom [to_um [[[lindex $banks 0] getBBox] yMin]]
foreach channel $channels {
  lassign $channel left right
  set need [expr {2 * [hold_room_width [lindex $banks 0] $hold_buffers $other_share]}]
  puts [format "Bank channel %.2f to %.2f um: %.2f um, hold buffers need %.2f um" \
          $left $right [expr {$right - $left}] $need]
  create_blockage -region [list [expr {$left + $macro_keepout}] $bank_bottom \
                                [expr {$right - $macro_keepout}] [expr {$bank_bottom + $bank_height}]] \
                  -max_density $hold_strip_density
}

check_macros

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows stop half a row short of the keep-out's edge, so that the last
# rail lies where the core straps still reach it. The keep-outs are set
# after the rows are cut, because tapcell takes a macro's own halo first.
tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x $macro_keepout \
        -halo_width_y [expr {$macro_keepout + $row_height / 2}]
tap_short_rows

foreach inst [concat $row_srams $banks] {
  set_keepout $inst $macro_keepout
}

# ----------------------------------------------------------------------------
# Clock pin
# ----------------------------------------------------------------------------
# Middle of the south edge, where the top's branch for each slice ends
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
          -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

connect_supplies
write_stage 1_floorplan
utilization_report $::env(STAGE_DIR)/reports/1_floorplan_utilization.rpt
