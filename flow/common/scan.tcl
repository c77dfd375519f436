# ----------------------------------------------------------------------------
# scan.tcl   scan flop swap by database edit
# ----------------------------------------------------------------------------

# Plain flops and their scan twins. The kit's scan flop has only QN, so a
# flop with Q gets an inverter behind it. Flops with an asynchronous reset
# have no twin and stay plain, which keeps the synchronizers out of the
# chains.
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
# so that no input floats and the placer sees a short local net.
proc swap_scan_flops {scan_enable} {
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
    [$flop findITerm SI] connect $qn_net
    incr swapped
  }
  puts "Scan flops: $swapped swapped, $inverted with an output inverter, [llength $kept] left plain"
  foreach name [lrange $kept 0 19] {
    puts "  plain flop $name"
  }
  return $swapped
}
