# ----------------------------------------------------------------------------
# scan.tcl   scan flop swap by database edit
# ----------------------------------------------------------------------------

# Plain flops and their scan twins. The kit's scan flop has only QN, so a
# flop with Q gets an inverter behind it. Flops with an asynchronous reset
# have no twin and stay plain. Synchronizers without a reset are named in
# plain, so that no synchronizer joins a chain.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return [list SDFH${drive}_$suffix 0]
  }
  if {[regexp {^DFFHQ(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return [list SDFH${drive}_$suffix 1]
  }
  if {[regexp {^DFFLQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return [list SDFL${drive}_$suffix 0]
  }
  if {[regexp {^DFFLQ(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return [list SDFL${drive}_$suffix 1]
  }
  return {}
}

# Until the chains are stitched, each scan input takes the flop's own QN,
# so that no input floats and the placer sees a short local net. A port
# stage, named by the pattern staged, takes its D net at the scan input
# too, so that it passes the same bit in shift and in functional mode.
proc swap_scan_flops {scan_enable {staged ""} {plain {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    flow_error "no net $scan_enable for the scan enables"
  }
  set swapped 0
  set inverted 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    foreach pattern $plain {
      if {[string match $pattern [$inst getName]]} {
        set twin {}
      }
    }
    if {$twin eq ""} {
      if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend kept [$inst getName]
      }
      continue
    }
    lassign $twin twin_name needs_inverter
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      flow_error "no scan master $twin_name"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin_master $name]

    foreach pin {CLK D} {
      if {[dict exists $nets $pin]} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $enable_net

    if {$needs_inverter} {
      set qn_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q_inv]
      [$inverter findITerm A] connect $qn_net
      if {[dict exists $nets Q]} {
        [$inverter findITerm Y] connect [dict get $nets Q]
      }
      incr inverted
    } else {
      if {[dict exists $nets QN]} {
        set qn_net [dict get $nets QN]
      } else {
        set qn_net [odb::dbNet_create $block ${name}_qn]
      }
      [$flop findITerm QN] connect $qn_net
    }
    if {$staged ne "" && [string match $staged $name] && [dict exists $nets D]} {
      [$flop findITerm SI] connect [dict get $nets D]
    } else {
      [$flop findITerm SI] connect $qn_net
    }
    incr swapped
  }
  puts "Scan flops: $swapped swapped, $inverted with an output inverter, [llength $kept] left plain"
  foreach name [lrange $kept 0 19] {
    puts "  plain flop $name"
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_error "no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The flops are cut into strips of equal count from west to east, and each
# strip runs north along its western half and back south along its eastern
# half, so that every chain starts and ends at the south edge, where its
# ports are. The strips take the port pairs in the order of their scan_in
# pins. Each chain ends on the buffer that drives its scan_out port.
proc stitch_scan_chains {chains longest} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [concat [list $inst] [instance_centre $inst]]
    }
  }
  set count [llength $flops]
  set needed [expr {($count + $longest - 1) / $longest}]
  if {$needed > $chains} {
    flow_error "$count scan flops need $needed chains of at most $longest, and the design has $chains"
  }

  set ports {}
  for {set index 0} {$index < $chains} {incr index} {
    lappend ports [list $index [port_x scan_in\[$index\]]]
  }
  set ports [lsort -integer -index 1 $ports]

  set flops [lsort -integer -index 1 $flops]
  set start 0
  set lengths {}
  for {set strip 0} {$strip < $chains} {incr strip} {
    set end [expr {($strip + 1) * $count / $chains}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [concat $north $south]

    set index [lindex $ports $strip 0]
    set input_net [[$block findBTerm scan_in\[$index\]] getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block scan_in\[$index\]]
      [$block findBTerm scan_in\[$index\]] connect $input_net
    }
    set previous $input_net
    foreach member $order {
      set flop [lindex $member 0]
      set scan_pin [$flop findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    connect_scan_out $index $previous
    lappend lengths [llength $order]
  }
  remove_unloaded_ties
  puts "Scan chains: $chains, $count flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
  return $lengths
}

# Moves the scan_out port's buffer from its tie cell to the chain's last flop
proc connect_scan_out {index net} {
  set port_net [[[ord::get_db_block] findBTerm scan_out\[$index\]] getNet]
  if {$port_net eq "NULL"} {
    flow_error "scan_out\[$index\] has no net"
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        flow_error "scan_out\[$index\] is driven by [$driver getName], not a buffer"
      }
      set input [$driver findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  flow_error "scan_out\[$index\] has no driver"
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 &&
          [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        break
      }
    }
  }
  puts "Tie cells without loads removed: $removed"
}

# Scan chains as written, traced back from each scan_out port through
# buffers and flops to its scan_in port, since a net has one driver
proc report_scan_chains {file chains} {
  set block [ord::get_db_block]
  set lines [list [format "%-8s %8s %8s  %-44s %s" Chain Flops Buffers "First flop" "Last flop"]]
  set total 0
  for {set index 0} {$index < $chains} {incr index} {
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    set flops {}
    set buffers 0
    while {1} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {"scan_in\[$index\]" in $ports} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [llength $flops] + $buffers > 100000} {
        flow_error "scan chain $index does not reach scan_in\[$index\]"
      }
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops [$driver getName]
        set net [[$driver findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
        set net [[$driver findITerm A] getNet]
      } else {
        flow_error "scan chain $index passes through [$driver getName] ($master)"
      }
      if {$net eq "NULL"} {
        flow_error "scan chain $index is open at [$driver getName]"
      }
    }
    incr total [llength $flops]
    lappend lines [format "%-8d %8d %8d  %-44s %s" $index [llength $flops] $buffers \
                     [lindex $flops end] [lindex $flops 0]]
  }
  lappend lines "" [format "%-8s %8d" Total $total]
  write_report $file $lines
  return $total
}
