# ----------------------------------------------------------------------------
# blocks.tcl   hardened blocks on the top's routing tracks
# ----------------------------------------------------------------------------

# Moves each instance of a block in x by the least amount that puts the
# centres of its pins on the given vertical layer onto that layer's tracks,
# and fails if the pins do not share one offset. Returns each move in nm
# with the count of supply vias on supply_layer that it left off the pins.
proc align_block_pins {master_name layer_name supply_layer} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    flow_error "no tracks on $layer_name"
  }
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set moves {}
  foreach inst [instances_of $master_name] {
    set offsets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set box [$iterm getBBox]
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          dict set offsets [expr {($centre - $origin) % $pitch}] 1
        }
      }
    }
    if {[dict size $offsets] > 1} {
      flow_error "pins of [$inst getName] on $layer_name lie at [dict size $offsets] offsets from the tracks"
    }
    set offset [lindex [dict keys $offsets] 0]
    set move [expr {$offset > $pitch / 2 ? $pitch - $offset : -$offset}]
    set dropped 0
    if {$offset ne "" && $move != 0} {
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $move}] $y
      $inst setPlacementStatus $status
      set dropped [drop_stray_supply_vias $inst $supply_layer]
    }
    lappend moves [list [$inst getName] [expr {$offset eq "" ? 0 : $move}] $dropped]
  }
  puts "Blocks moved onto the $layer_name tracks (nm, stray vias removed): $moves"
  return $moves
}

# The grid's vias onto a block's supply pins were placed before the block
# moved, so a via that was cut to a pin's end now stands partly off the pin,
# in the block's obstruction. Such vias are removed; the other vias along
# each pin still join it to the straps. Returns the count removed.
proc drop_stray_supply_vias {inst layer_name} {
  if {[$inst getOrient] ne "R0"} {
    flow_error "[$inst getName] is not R0, which the via check assumes"
  }
  lassign [$inst getLocation] x0 y0
  set block_box [$inst getBBox]
  set dropped 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ni {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set pins {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend pins [list [expr {[$shape xMin] + $x0}] [expr {[$shape yMin] + $y0}] \
                             [expr {[$shape xMax] + $x0}] [expr {[$shape yMax] + $y0}]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
          continue
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [[$sbox getBlockVia] getBoxes] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
            continue
          }
          set x1 [expr {[$box xMin] + $vx}]
          set y1 [expr {[$box yMin] + $vy}]
          set x2 [expr {[$box xMax] + $vx}]
          set y2 [expr {[$box yMax] + $vy}]
          if {$x2 <= [$block_box xMin] || $x1 >= [$block_box xMax] ||
              $y2 <= [$block_box yMin] || $y1 >= [$block_box yMax]} {
            continue
          }
          set inside 0
          foreach pin $pins {
            lassign $pin px1 py1 px2 py2
            if {$x1 >= $px1 && $x2 <= $px2 && $y1 >= $py1 && $y2 <= $py2} {
              set inside 1
            }
          }
          if {!$inside} {
            odb::dbSBox_destroy $sbox
            incr dropped
          }
          break
        }
      }
    }
  }
  return $dropped
}
