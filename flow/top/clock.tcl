# ----------------------------------------------------------------------------
# clock.tcl   top scan chains, clock trunk and tree, repair
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source $::env(FLOW_DIR)/common/tree.tcl
source $::env(FLOW_DIR)/common/chains.tcl
source $::env(FLOW_DIR)/common/blocks.tcl

# Setup is repaired at the slow corner and hold at the fast one
open_views $::env(STAGE_DIR)/3_place.odb {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports

# ----------------------------------------------------------------------------
# Slice pins
# ----------------------------------------------------------------------------
# The floorplan's pin column shift, meant for the SRAMs' M4 pins, moves the
# slices' M5 pins off the M5 tracks, where the router finds no access to
# them. Each slice goes back by the few nm that put its pins on the tracks,
# well inside its keep-out, and the grid's vias that this leaves partly off
# its M6 supply pins are removed.
align_block_pins $slice_master $pin_layer_vertical M6

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_chain_limit 250
set fabric_clock     hclk

# The slices' chains are joined to their ports here, and the top's own
# chains are stitched once the tree stands, by its leaves
set slices [connect_block_chains $slice_master]
set slice_bits 0
foreach slice $slices {
  set slice_bits [expr {max($slice_bits, [lindex $slice 1] + [lindex $slice 2])}]
}
connect_supplies

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
read_constraints $::env(SDC)
estimate_parasitics -placement

# buffer_ports skips inputs under case analysis. scan_en gets one buffer
# at its port. The design is repaired with scan_en free: held at 0, its net
# counts as constant, and its slew at the scan flops' enables was left over
# the limit.
set port_buffer BUFx4f_ASAP7_75t_R

buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port -net_name scan_en_port_net
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Registers north of the slices' middle go on the band's tree, the rest on
# the south band's. Slices and SRAMs come off the port's net: the slices
# are fed by branches of their own, and the SRAMs are hung on the register
# tree once it stands.
set core_sinks [clock_sinks $clock_port]
set slice_pins {}
set sram_pins {}
set band_pins {}
set south_pins {}

set slice_box [[lindex $slices 0 0] getBBox]
set band_split [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
foreach iterm $core_sinks {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $slice_master} {
    lappend slice_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[lindex [iterm_centre $iterm] 1] > $band_split} {
    lappend band_pins $iterm
  } else {
    lappend south_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts [format "Clock sinks of %s: %d slices, %d SRAMs, %d registers in the band, %d in the south band" \
        $clock_port [llength $slice_pins] [llength $sram_pins] [llength $band_pins] [llength $south_pins]]

# ----------------------------------------------------------------------------
# Trunk, spine and branches
# ----------------------------------------------------------------------------
# The trunk runs from the clock pin along the middle of the south band to
# the centre channel between the two middle slices. There the spine climbs
# the channel to the band, and a hub feeds the south band's tree and one
# branch to each slice's clock pin. The hub keeps the branches' load off
# the way to the band, which has the longest tree.
set trunk_buffer  BUFx12f_ASAP7_75t_R
set trunk_step    160.0
set pin_clear     3.0

set trunk_y [expr {$slice_y / 2}]
set port_box [[$block findBTerm $clock_port] getBBox]
set port_x [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set slice_edges [lsort -real -index 0 [lmap slice $slices {
  list [to_um [[[lindex $slice 0] getBBox] xMin]] [to_um [[[lindex $slice 0] getBBox] xMax]]
}]]
set middle [expr {[llength $slice_edges] / 2}]
set centre_x [expr {([lindex $slice_edges [expr {$middle - 1}] 1] + [lindex $slice_edges $middle 0]) / 2}]
set band_y [expr {[to_um [$slice_box yMax]] + $pin_clear}]

set port_net [[$block findBTerm $clock_port] getNet]
set trunk_start [expr {$port_x + $pin_clear}]
set trunk_points [concat [list $trunk_start $trunk_y] \
                         [points_between $trunk_start $trunk_y $centre_x $trunk_y $trunk_step]]
set centre_net [add_buffer_chain clk_trunk $trunk_buffer $port_net $trunk_points]

set band_net [add_buffer_chain clk_spine $trunk_buffer $centre_net \
                [points_between $centre_x $trunk_y $centre_x $band_y $trunk_step]]
set hub_net [add_clock_buffer clk_hub $trunk_buffer $centre_net [expr {$centre_x + $pin_clear}] $trunk_y]
set south_net [add_clock_buffer clk_south $trunk_buffer $hub_net [expr {$centre_x + 2 * $pin_clear}] $trunk_y]
move_to_net $band_pins $band_net
move_to_net $south_pins $south_net

# Each branch runs from the hub straight to a buffer below the slice's pin,
# with no buffer at its corner. The outer slices' branches are twice as
# long as the inner ones, and with a corner buffer they came late, which
# delayed both register trees and so the insertion delay.
set branch_nets {}
set index 0
foreach iterm [lsort -command {apply {{a b} {expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}}}} $slice_pins] {
  lassign [pin_centre $iterm] x y
  set x [to_um $x]
  set end_y [expr {[to_um $y] - $pin_clear}]
  set points [points_between $centre_x $trunk_y $x $end_y $trunk_step]
  set net [add_buffer_chain clk_branch$index $trunk_buffer $hub_net $points]
  move_to_net [list $iterm] $net
  dict set branch_nets $iterm $net
  incr index
}
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The kit prices clock wires at 51 ohm/um, and the trees are routed on M5
# at 19. The trees are built only below the band's and the south band's
# nets and on the fabric clock, so that the trunk and branches stay.
set clock_buffer      BUFx12f_ASAP7_75t_R
set clock_skew_limit  40
set clock_slew_aim    75

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
                     -clk_nets [list [$band_net getName] [$south_net getName] $fabric_clock] \
                     -max_skew $clock_skew_limit -max_slew $clock_slew_aim -apply_ndr half
attach_macro_clocks $clock_port $sram_pins $clock_buffer
connect_supplies
detailed_placement

set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance across both levels
# ----------------------------------------------------------------------------
# The earlier of the two register trees is delayed to the later one. Each
# slice's pin is then fed earlier than the registers' middle arrival by the
# middle of the slice's own pin-to-flop latency from its Liberty view, so
# that skew is balanced from flop to flop across both levels. A branch that
# comes too late delays both register trees instead. Steps are one buffer,
# about 30 ps at the slow corner, so the tolerance is half of that. The
# derates are taken off while the tree is balanced, because the views give
# the slice's latency without them.
set delay_buffer      BUFx4f_ASAP7_75t_R
set balance_tolerance 15.0
set slice_tables [read_tree_latency $slice_dir/${slice_master}_$corner.lib $clock_port]
unset_timing_derate

# New buffers are legalized before each reading, because a buffer left at
# its pin can move by several um
proc settle_tree {} {
  detailed_placement
  estimate_parasitics -placement
}

proc tree_middles {} {
  set band [lindex [arrival_range [clock_sinks_below $::band_net]] 2]
  set south [lindex [arrival_range [clock_sinks_below $::south_net]] 2]
  return [list $band $south]
}

# The earlier tree is delayed until the two middles are within the
# tolerance
proc balance_trees {} {
  set steps 0
  while {$steps < 12} {
    lassign [tree_middles] band south
    if {abs($band - $south) <= $::balance_tolerance} {
      return $steps
    }
    set earlier_net [expr {$band < $south ? $::band_net : $::south_net}]
    insert_buffer -net [$earlier_net getName] -buffer_cell $::delay_buffer \
                  -buffer_name clk_tree_delay -net_name clk_tree_delay_net
    settle_tree
    incr steps
  }
  return $steps
}

proc slice_errors {} {
  set register_range [arrival_range [concat [clock_sinks_below $::band_net] [clock_sinks_below $::south_net]]]
  set middle [lindex $register_range 2]
  set errors {}
  dict for {pin net} $::branch_nets {
    set arrival [pin_arrival_ps $pin]
    lassign [block_latency $::slice_tables [pin_slew_ps $pin]] low high inner
    dict set errors $pin [expr {$middle - $inner - $arrival}]
  }
  return $errors
}

# A late branch delays both register trees, an early one gets a buffer
# before its slice's pin, until every slice is within the tolerance
proc balance_slices {} {
  set steps 0
  while {$steps < 40} {
    set errors [slice_errors]
    puts "Slice balance step $steps: [lmap error [dict values $errors] {format %.1f $error}] ps early"
    set worst [tcl::mathfunc::min {*}[dict values $errors]]
    if {$worst < -$::balance_tolerance} {
      foreach net [list $::band_net $::south_net] {
        insert_buffer -net [$net getName] -buffer_cell $::delay_buffer \
                      -buffer_name clk_late_delay -net_name clk_late_delay_net
      }
    } else {
      set added 0
      dict for {pin error} $errors {
        if {$error > $::balance_tolerance} {
          insert_buffer -buffer_cell $::delay_buffer -load_pins [list [sta::db_to_sta_pin $pin]] \
                        -buffer_name clk_slice_delay -net_name clk_slice_delay_net
          incr added
        }
      }
      if {$added == 0} {
        return $steps
      }
    }
    settle_tree
    incr steps
  }
  flow_error "slice clock pins not balanced after $steps steps"
}

# A buffer that delays both trees for a late slice adds a different delay
# to each, because they carry different loads. The trees are therefore
# balanced again after the slices, until both hold. Left apart, the south
# band's tree ended 31 ps ahead of the band's, and with it the write-back
# stations' port registers, which the output budgets' hold then paid for
# in buffers.
set rounds 0
while {1} {
  balance_trees
  balance_slices
  lassign [tree_middles] band south
  puts [format "Balance round %d: band %.1f ps, south band %.1f ps" $rounds $band $south]
  if {abs($band - $south) <= $balance_tolerance} {
    break
  }
  incr rounds
  if {$rounds == 4} {
    flow_error "register trees not balanced after $rounds rounds"
  }
}
connect_supplies
settle_tree
report_tree_balance $reports/4_cts_balance.rpt [list $band_net $south_net] $branch_nets $slice_tables

# ret_ready's register is clocked one delay buffer late, about 38 ps at SS.
# The ready decision is made from registers alone, but it still counts the
# backlog from the port slots through an adder chain, about 960 ps of logic
# at SS. In the routed top of run 20 its setup slack was +16.9 ps with the
# buffer, so about -21 ps without it, while the path from the register to
# the ret_ready pin kept +58.6 ps.
insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins {u_return.ret_ready*/CLK}] \
              -buffer_name clk_skew_delay -net_name clk_skew_delay_net

connect_supplies
settle_tree
read_constraints $::env(SDC)

# The trunk, spine, branches and their delays are kept as balanced
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|spine|hub|south|branch|late_delay|slice_delay|tree_delay|skew_delay)} [$inst getName]]} {
    set_dont_touch [sta::db_inst_to_sta $inst]
    set_dont_touch [sta::db_net_to_sta [[$inst getFirstOutput] getNet]]
    incr kept
  }
}
puts "Clock trunk cells kept: $kept"

# ----------------------------------------------------------------------------
# Own scan chains
# ----------------------------------------------------------------------------
# The links between the bands and to the ports are long, so the design is
# repaired again once the chains stand
stitch_own_chains $slice_bits $clock_port $fabric_clock $scan_chain_limit
connect_supplies
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup alone is repaired here. Before the routes, the estimate puts the
# registers' early clock at FF 35 to 72 ps later than extraction does (1st
# to 99th percentile, run 19), and widens the gap between an input
# budget's reference and its capture registers, 82 ps against 58 ps
# extracted at the rate reader's beat register. The hold repair here
# stacked buffers on such input paths, which then missed setup. Hold is
# repaired on the global route, whose estimate of the clock is close.
report_corner_timing $reports/4_cts_tree_timing.rpt SS FF
repair_setup_with_slvt
detailed_placement
check_placement -verbose

connect_supplies
check_supplies
check_macros
write_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utilization_report $reports/4_cts_utilization.rpt
report_corner_timing $reports/4_cts_timing.rpt SS FF
report_slack_by_unit $reports/4_cts_slack.rpt $slack_target_ps
report_level_scan_chains $reports/4_cts_scan_chains.rpt $slice_master $slice_dir/reports/4_cts_scan_chains.rpt
report_cts -out_file $reports/4_cts_tree.rpt
