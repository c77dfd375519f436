# ----------------------------------------------------------------------------
# chains.tcl   top scan chains by clock, and block chains to ports
# ----------------------------------------------------------------------------

proc scan_bits {prefix} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
      set count [expr {max($count, $bit + 1)}]
    }
  }
  return $count
}

# Port bit that a net reaches through buffers, or -1
proc port_bit_behind {net prefix} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        return $bit
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    if {[is_scan_stage $driver]} {
      set net [[$driver findITerm D] getNet]
    } elseif {[is_clock_buffer [[$driver getMaster] getName]]} {
      set net [[$driver getFirstInput] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# Port bit that a net reaches through buffers and port stages, or -1
proc port_bit_ahead {net prefix} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        return $bit
      }
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set insts [lsort -unique [lmap iterm $loads {[$iterm getInst] getName}]]
    if {[llength $insts] != 1} {
      return -1
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_scan_stage $inst]} {
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $loads] == 1 && [is_clock_buffer [[$inst getMaster] getName]]} {
      set net [[$inst getFirstOutput] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# ----------------------------------------------------------------------------
# Port stages
# ----------------------------------------------------------------------------
# Each scan port meets a flop of its own near its pin, which takes the port
# at both D and SI. An input's stage lies ahead of its port, an output's
# behind it, through buffers and inverters.
set ::scan_stage_pattern {u_scan_ports.*}

proc is_scan_stage {inst} {
  return [string match $::scan_stage_pattern [$inst getName]]
}

proc stage_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_error "no net at port $name"
  }
  set queue [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  for {set depth 0} {$depth < 32 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $output} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_stage $inst] && ($output || [[$iterm getMTerm] getName] eq "D")} {
          return $inst
        }
        if {[is_clock_buffer [[$inst getMaster] getName]]} {
          lappend next [[expr {$output ? [$inst getFirstInput] : [$inst getFirstOutput]}] getNet]
        }
      }
    }
    set queue $next
  }
  flow_error "no port stage at $name"
}

# The RTL links the level's own chains from the input stage straight to the
# output stage. The output stage keeps that link at D, so that in functional
# mode it takes what the synthesized netlist gives it, and its SI takes its
# own QN until the chains are stitched.
proc open_own_chain_links {first_bit} {
  set bits [scan_bits scan_in]
  for {set bit $first_bit} {$bit < $bits} {incr bit} {
    set stage [stage_of_port scan_out\[$bit\]]
    set qn_net [[$stage findITerm QN] getNet]
    [$stage findITerm SI] disconnect
    [$stage findITerm SI] connect $qn_net
  }
  puts "Own chain links opened at the output stages' SI: [expr {$bits - $first_bit}]"
}

# Stages in a few rows at the bottom of the core, each under its pin, held
# firm through global placement and legalized with the rest after it
proc place_scan_stages {rows} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set placed 0
  foreach prefix {scan_in scan_out} {
    set bits [scan_bits $prefix]
    set stages {}
    for {set bit 0} {$bit < $bits} {incr bit} {
      set box [[$block findBTerm $prefix\[$bit\]] getBBox]
      lappend stages [list [stage_of_port $prefix\[$bit\]] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set index 0
    foreach entry [lsort -integer -index 1 $stages] {
      lassign $entry stage x
      set x [expr {$x - [[$stage getMaster] getWidth] / 2 - [$core xMin]}]
      set x [expr {[$core xMin] + ($x / $site_width) * $site_width}]
      $stage setLocation $x [expr {[$core yMin] + ($index % $rows) * $row_height}]
      $stage setPlacementStatus FIRM
      incr index
      incr placed
    }
  }
  puts "Scan port stages placed at their pins: $placed"
}

proc release_scan_stages {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_stage $inst]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ----------------------------------------------------------------------------
# Block chains
# ----------------------------------------------------------------------------
# Scan bits that the blocks of a master take, which come first
proc block_scan_bits {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_error "no LEF master $master_name"
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$mterm getName]]} {
      incr pins
    }
  }
  return [expr {$pins * [llength [instances_of $master_name]]}]
}

# Each block's scan_in[j] must come from the top's scan_in[base + j], and
# its scan_out[j] must reach scan_out[base + j], each through its port
# stage. Returns {instance base chains} for each block, west to east.
proc connect_block_chains {master_name} {
  set blocks {}
  foreach inst [instances_of $master_name] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        dict set inputs $bit [port_bit_behind [$iterm getNet] scan_in]
      }
    }
    set chains [dict size $inputs]
    if {$chains == 0} {
      flow_error "[$inst getName] has no scan_in pins"
    }
    set base [expr {[dict get $inputs 0]}]
    if {$base < 0} {
      flow_error "[$inst getName]/scan_in\[0\] comes from no scan_in port"
    }
    dict for {bit port_bit} $inputs {
      if {$port_bit != $base + $bit} {
        flow_error "[$inst getName]/scan_in\[$bit\] comes from scan_in\[$port_bit\], not scan_in\[[expr {$base + $bit}]\]"
      }
    }
    for {set bit 0} {$bit < $chains} {incr bit} {
      set pin [$inst findITerm scan_out\[$bit\]]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        flow_error "[$inst getName]/scan_out\[$bit\] has no net"
      }
      set port_bit [port_bit_ahead [$pin getNet] scan_out]
      if {$port_bit != $base + $bit} {
        flow_error "[$inst getName]/scan_out\[$bit\] reaches scan_out\[$port_bit\], not scan_out\[[expr {$base + $bit}]\]"
      }
    }
    lappend blocks [list $inst $base $chains]
    puts "Block chains of [$inst getName]: scan bits $base to [expr {$base + $chains - 1}]"
  }
  return $blocks
}

# ----------------------------------------------------------------------------
# Own chains
# ----------------------------------------------------------------------------
# Scan flops of the level itself, by the clock port that reaches them
proc scan_flops_of {port} {
  set flops {}
  foreach iterm [clock_sinks $port] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && ![is_scan_stage $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops cut into strips of equal count from west to east, each strip run
# north along its western half and back south along its eastern half, so
# that every chain starts and ends near the south edge. Returns the
# chains as lists of flops.
proc order_in_strips {flops strips} {
  set placed [lmap inst $flops {concat [list $inst] [instance_centre $inst]}]
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set chains {}
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set end [expr {($strip + 1) * $count / $strips}]
    set members [lrange $placed $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend chains [lmap member [concat $north $south] {lindex $member 0}]
  }
  return $chains
}

# Driver of a flop's clock net, which is its leaf buffer once the tree
# stands
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    flow_error "[$inst getName] has no clock net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Flops of one leaf follow each other, and the leaves keep the order in
# which the chain first reaches them. A hop between two leaves takes the
# skew of two branches of the tree: in run 18 every shift hop that still
# needed a hold buffer on the extracted route joined two leaves.
proc group_by_leaf {chain} {
  set leaves {}
  foreach flop $chain {
    dict lappend leaves [clock_leaf $flop] $flop
  }
  return [concat {*}[dict values $leaves]]
}

proc leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach flop $chain {
    set leaf [clock_leaf $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# A chain runs from the input stage's link, the net at its output stage's
# D, to that output stage's SI
proc link_chain {bit flops} {
  set stage [stage_of_port scan_out\[$bit\]]
  set previous [[$stage findITerm D] getNet]
  if {$previous eq "NULL"} {
    flow_error "the output stage [$stage getName] has no link at D"
  }
  foreach flop $flops {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$stage findITerm SI] disconnect
  [$stage findITerm SI] connect $previous
}

# The level's own chains take the scan bits after the blocks' ones. Each
# clock gets whole chains, so that no chain mixes clocks: the last bit is
# the fabric clock's single chain, the others share the core clock's flops.
# Only scan flops are chained, and the synchronizers' flops, which have an
# asynchronous clear, are never swapped to scan flops.
proc stitch_own_chains {first_bit core_clock fabric_clock longest} {
  set bits [scan_bits scan_in]
  set own [expr {$bits - $first_bit}]
  if {$own < 2} {
    flow_error "scan bits $first_bit to [expr {$bits - 1}] leave no chain for each clock"
  }
  set core [scan_flops_of $core_clock]
  set fabric [scan_flops_of $fabric_clock]
  set all 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![is_scan_stage $inst]} {
      incr all
    }
  }
  # A chain's two port stages count toward its length
  set longest [expr {$longest - 2}]
  if {[llength $core] + [llength $fabric] != $all} {
    flow_error "$all scan flops, of which [llength $core] on $core_clock and [llength $fabric] on $fabric_clock"
  }
  if {[llength $fabric] > $longest} {
    flow_error "[llength $fabric] scan flops on $fabric_clock need more than one chain of $longest"
  }
  set core_chains [expr {$own - 1}]
  set needed [expr {([llength $core] + $longest - 1) / $longest}]
  if {$needed > $core_chains} {
    flow_error "[llength $core] scan flops on $core_clock need $needed chains of at most $longest, and the design has $core_chains"
  }

  # Core chains take their bits in the order of their scan_in pins, west to east
  set ports {}
  for {set bit $first_bit} {$bit < $bits - 1} {incr bit} {
    lappend ports [list $bit [port_x scan_in\[$bit\]]]
  }
  set ports [lsort -integer -index 1 $ports]
  set lengths {}
  set hops 0
  foreach chain [order_in_strips $core $core_chains] port $ports {
    set chain [group_by_leaf $chain]
    link_chain [lindex $port 0] $chain
    lappend lengths [llength $chain]
    incr hops [leaf_changes $chain]
  }
  set fabric_bit [expr {$bits - 1}]
  set chain [group_by_leaf [lindex [order_in_strips $fabric 1] 0]]
  link_chain $fabric_bit $chain
  incr hops [leaf_changes $chain]
  remove_unloaded_ties
  puts "Scan hops between clock leaves: $hops"

  puts "Scan chains of the level: $core_chains on $core_clock with [llength $core] flops,\
        [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain;\
        scan bit $fabric_bit on $fabric_clock with [llength $fabric] flops"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Every chain traced back from its scan_out port to its scan_in port,
# through buffers, scan flops and blocks. A block's chain counts with the
# flops of its own chains report, named under the instance.
proc report_level_scan_chains {file block_master block_report} {
  set rows {}
  set stream [open $block_report]
  foreach line [lrange [split [read $stream] "\n"] 1 end] {
    if {[regexp {^(\d+)\s+(\d+)\s+\d+\s+(\S+)\s+(\S+)$} $line -> chain flops first last]} {
      dict set rows $chain [list $flops $first $last]
    }
  }
  close $stream
  if {[dict size $rows] == 0} {
    flow_error "no chains in $block_report"
  }

  set block [ord::get_db_block]
  set lines [list [format "%-8s %8s %8s  %-44s %s" Chain Flops Buffers "First flop" "Last flop"]]
  set total 0
  set bits [scan_bits scan_out]
  for {set index 0} {$index < $bits} {incr index} {
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    set flops {}
    set count 0
    set buffers 0
    while {1} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {"scan_in\[$index\]" in $ports} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || $count + $buffers > 100000} {
        flow_error "scan chain $index does not reach scan_in\[$index\]"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $block_master} {
        if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
          flow_error "scan chain $index passes [$inst getName]/[[$driver getMTerm] getName]"
        }
        lassign [dict get $rows $inner] inner_flops inner_first inner_last
        set name [string map {\\ {}} [$inst getName]]
        lappend flops "$name/$inner_last" "$name/$inner_first"
        incr count $inner_flops
        set net [[$inst findITerm scan_in\[$inner\]] getNet]
      } elseif {[string match SDF* $master]} {
        lappend flops [$inst getName]
        incr count
        set net [[$inst findITerm SI] getNet]
      } elseif {[is_clock_buffer $master]} {
        incr buffers
        set net [[$inst getFirstInput] getNet]
      } else {
        flow_error "scan chain $index passes through [$inst getName] ($master)"
      }
      if {$net eq "NULL"} {
        flow_error "scan chain $index is open at [$inst getName]"
      }
    }
    incr total $count
    lappend lines [format "%-8d %8d %8d  %-44s %s" $index $count $buffers \
                     [lindex $flops end] [lindex $flops 0]]
  }
  lappend lines "" [format "%-8s %8d" Total $total]
  write_report $file $lines
  return $total
}
