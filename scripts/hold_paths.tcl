# ----------------------------------------------------------------------------
# hold_paths.tcl   hold buffers, scan hops and endpoint hold slack
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/setup.tcl

set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
open_views $::env(HOLD_DB) {SS FF}
set block [ord::get_db_block]

# Extracted parasitics from a SPEF, or the global route's or the
# placement's estimate. The global route is redone in this session.
set parasitics $::env(HOLD_PARASITICS)
switch -- $parasitics {
  extracted {
    if {![file exists $::env(HOLD_SPEF)]} {
      flow_error "no parasitics file $::env(HOLD_SPEF)"
    }
    read_spef $::env(HOLD_SPEF)
  }
  global {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route
    estimate_parasitics -global_routing
  }
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    flow_error "unknown parasitics $parasitics"
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each register's tree is found by walking up from its clock pin to the
# trunk cell that roots it: the band's spine, the south band's buffer or a
# slice branch. Nets already walked are cached.
set tree_of_net [dict create]

proc tree_root {net} {
  set walked {}
  set root unknown
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $::tree_of_net $name]} {
      set root [dict get $::tree_of_net $name]
      break
    }
    lappend walked $name
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst_name [$driver getName]
    if {[regexp {^clk_spine} $inst_name]} {
      set root band
      break
    }
    if {[regexp {^clk_south} $inst_name]} {
      set root south
      break
    }
    if {[regexp {^clk_(branch|hub|trunk)} $inst_name]} {
      set root trunk
      break
    }
    set input [$driver getFirstInput]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $walked {
    dict set ::tree_of_net $name $root
  }
  return $root
}

# Tree, leaf buffer and place of an instance's clock pin
proc clock_place {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return {none none}
      }
      set leaf none
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set leaf [[$driver getInst] getName]
        }
      }
      return [list [tree_root $net] $leaf]
    }
  }
  return {none none}
}

proc place_um {inst} {
  set box [$inst getBBox]
  return [list [format %.2f [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]] \
               [format %.2f [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Start or end of a path as instance, pin, master, tree and leaf
proc path_end_fields {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list $name port port port]
  }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    flow_error "no instance for pin $name"
  }
  lassign [clock_place $inst] tree leaf
  return [list $name [[$inst getMaster] getName] $tree $leaf]
}

# Delay of the hold buffers on a path, each with the wire into it
proc hold_delay_on {path} {
  set delay 0.0
  set before 0.0
  set entry 0.0
  set count 0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [user_ps [get_property $point arrival]]
    if {[regexp {^hold\d+/A$} $name]} {
      set entry $before
    } elseif {[regexp {^hold\d+/Y$} $name]} {
      set delay [expr {$delay + $arrival - $entry}]
      incr count
    }
    set before $arrival
  }
  return [list $count $delay]
}

proc launch_arrival {path} {
  set first [lindex [get_property $path points] 0]
  return [format %.2f [user_ps [get_property $first arrival]]]
}

proc worst_hold_path {args} {
  return [lindex [find_timing_paths -path_delay min -scenes FF -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# One line for each buffer, with the worst hold path through it at FF and
# the buffer's power at SS with the timer's default activity
set scene [sta::find_corner SS]
set stream [open $out_dir/buffers.tsv w]
puts $stream [join {buffer master area_um2 dynamic_w leakage_w x y start start_master start_tree start_leaf \
                    end end_master end_tree end_leaf slack_ps buffers_on_path hold_delay_ps \
                    launch_ps capture_ps library_hold_ps crpr_ps} "\t"]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage
  set fields [list $name [$master getName] [format %.4f $area] [expr {$internal + $switching}] $leakage {*}[place_um $inst]]
  set path [worst_hold_path -through [get_pins $name/Y]]
  if {$path eq ""} {
    lappend fields - - - - - - - - - - - - - - -
  } else {
    lassign [hold_delay_on $path] on_path delay
    lappend fields {*}[path_end_fields [get_property $path startpoint]] \
                   {*}[path_end_fields [get_property $path endpoint]] \
                   [format %.2f [user_ps [get_property $path slack]]] $on_path [format %.2f $delay] \
                   [launch_arrival $path] [ps [$path target_clk_arrival]] [ps [$path margin]] [ps [$path crpr]]
  }
  puts $stream [join $fields "\t"]
  incr count
}
close $stream
puts "Hold buffers written: $count"

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------
# Every scan input of a flop of this level, traced back through hold
# buffers and other buffers to the flop or port that drives it
set stream [open $out_dir/hops.tsv w]
puts $stream [join {to to_tree to_leaf to_x to_y from from_tree from_leaf from_x from_y buffers \
                    slack_ps hold_delay_ps launch_ps capture_ps library_hold_ps} "\t"]
set hops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set from port
  set from_inst ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set from [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set from open
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
      set net [[$driver getFirstInput] getNet]
      continue
    }
    set from [$driver getName]
    set from_inst $driver
    break
  }
  set fields [list [$inst getName] {*}[clock_place $inst] {*}[place_um $inst] $from]
  if {$from_inst ne ""} {
    lappend fields {*}[clock_place $from_inst] {*}[place_um $from_inst]
  } else {
    lappend fields port port - -
  }
  set path [worst_hold_path -to [get_pins [$inst getName]/SI]]
  if {$path eq ""} {
    lappend fields $buffers - - - - -
  } else {
    lappend fields $buffers [format %.2f [user_ps [get_property $path slack]]] \
                   [format %.2f [lindex [hold_delay_on $path] 1]] \
                   [launch_arrival $path] [ps [$path target_clk_arrival]] [ps [$path margin]]
  }
  puts $stream [join $fields "\t"]
  incr hops
}
close $stream
puts "Scan hops written: $hops"

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early arrival at FF of every register's clock pin, for comparing the
# tree's estimate with its extraction
set stream [open $out_dir/clocks.tsv w]
puts $stream [join {register tree early_ff_ps} "\t"]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    puts $stream "[$inst getName]\t[lindex [clock_place $inst] 0]\t[format %.2f [user_ps $arrival]]"
  }
}
close $stream

# ----------------------------------------------------------------------------
# Endpoint hold slack
# ----------------------------------------------------------------------------
# Every hold check at FF, for comparing one database's estimate with its
# extraction
set stream [open $out_dir/endpoints.tsv w]
puts $stream [join {endpoint slack_ps} "\t"]
set ends 0
foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 10000000 -endpoint_path_count 1 \
                -slack_max 1e6] {
  puts $stream "[get_full_name [get_property $path endpoint]]\t[format %.2f [user_ps [get_property $path slack]]]"
  incr ends
}
close $stream
puts "Hold endpoints written: $ends"
