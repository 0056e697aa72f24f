# Trunk cells moved clear of the M5 and M6 straps, fixed, and the rest legalized around them

source $::env(FLOW_DIR)/trunk_nets.tcl

# Supply wires of one layer as {low high other_low other_high}, across and then along the
# layer's direction, sorted by their low edge so that a query can bisect.
proc supply_index {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        if {[$layer getDirection] eq "VERTICAL"} {
          lappend boxes [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
        } else {
          lappend boxes [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set lows {}
  set widest 0
  foreach box $boxes {
    lappend lows [lindex $box 0]
    set widest [expr {max($widest, [lindex $box 1] - [lindex $box 0])}]
  }
  return [dict create boxes $boxes lows $lows widest $widest]
}

# Whether a box, given across and along the layer, keeps a clearance from every supply wire
proc supply_clear {index low high other_low other_high clearance} {
  set boxes [dict get $index boxes]
  set limit [expr {$low - $clearance - [dict get $index widest]}]
  for {set position [lsearch -sorted -integer -bisect [dict get $index lows] [expr {$high + $clearance - 1}]]} \
      {$position >= 0} {incr position -1} {
    lassign [lindex $boxes $position] box_low box_high box_other_low box_other_high
    if {$box_low < $limit} break
    if {$box_high > $low - $clearance && $box_other_high > $other_low - $clearance &&
        $box_other_low < $other_high + $clearance} {
      return 0
    }
  }
  return 1
}

proc tracks_between {grid low high} {
  set first [lsearch -sorted -integer -bisect $grid [expr {$low - 1}]]
  set found {}
  foreach track [lrange $grid [expr {$first + 1}] end] {
    if {$track > $high} break
    lappend found $track
  }
  return $found
}

# Whether every trunk pin of a cell placed at x, y in an orientation has an M5 track and an M6
# track over one of its shapes, both clear of the straps.
proc pins_clear {context pins x y orient width height} {
  dict with context {}
  foreach pin $pins {
    lassign $pin shapes half spacing
    set clear 0
    foreach shape $shapes {
      lassign $shape left lower right upper
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $upper}] [expr {$height - $lower}]] lower upper
      }
      incr left $x
      incr right $x
      incr lower $y
      incr upper $y
      foreach track_x [tracks_between $m5_tracks [expr {$left - $m5_pitch / 2}] [expr {$right + $m5_pitch / 2}]] {
        if {![supply_clear $m5_supply [expr {$track_x - $m5_half}] [expr {$track_x + $m5_half}] \
                [expr {$lower - $via_m5_half}] [expr {$upper + $via_m5_half}] $clearance]} continue
        foreach track_y [tracks_between $m6_tracks [expr {$lower - $m6_pitch / 2}] [expr {$upper + $m6_pitch / 2}]] {
          if {[supply_clear $m6_supply [expr {$track_y - $half}] [expr {$track_y + $half}] \
                 [expr {$track_x - $via_m6_half}] [expr {$track_x + $via_m6_half}] $spacing]} {
            set clear 1
            break
          }
        }
        if {$clear} break
      }
      if {$clear} break
    }
    if {!$clear} {
      return 0
    }
  }
  return 1
}

proc site_free {occupied bottom x width} {
  if {![dict exists $occupied $bottom]} {
    return 1
  }
  foreach span [dict get $occupied $bottom] {
    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
      return 0
    }
  }
  return 1
}

proc place_trunk_cells {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]

  # Stack geometry
  # A stack that lands on the nearest M5 track and the nearest M6 track over its pin stays within
  # the compliance report's pin access bound. The straps are wide metal, which must keep 72 nm
  # from anything on M5 and M6 (the layers' spacing tables), not the default 24 and 32 nm. The
  # stack ends on M6, so the reserved M7 tracks do not bear on it.
  set clearance 72
  foreach via [$tech getVias] {
    if {![$via isDefault] || [$via getBottomLayer] ne $m5 || [$via getTopLayer] ne $m6} continue
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        set via_m5_half [expr {[$box getDY] / 2}]
      } elseif {[$box getTechLayer] eq $m6} {
        set via_m6_half [expr {[$box getDX] / 2}]
      }
    }
  }
  set context [dict create clearance $clearance via_m5_half $via_m5_half via_m6_half $via_m6_half \
    m5_half [expr {[$m5 getWidth] / 2}] m5_pitch [$m5 getPitch] m6_pitch [$m6 getPitch] \
    m5_tracks [[$block findTrackGrid $m5] getGridX] m6_tracks [[$block findTrackGrid $m6] getGridY] \
    m5_supply [supply_index $m5] m6_supply [supply_index $m6]]

  # Rows by their bottom edge, and the fixed cells in them
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Trunk cells, each with its pins on trunk nets and the M6 wire that will reach them
  set cells [dict create]
  foreach net [trunk_nets] {
    set half [expr {[$m6 getWidth] / 2}]
    set spacing $clearance
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $m6]] ne "NULL"} {
      set half [expr {max($half, [$layer_rule getWidth] / 2)}]
      set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
    }
    foreach iterm [$net getITerms] {
      dict lappend cells [[$iterm getInst] getName] [list [[$iterm getMTerm] getName] $half $spacing]
    }
  }

  set reach [expr {20 * $micron}]
  set distances {}
  set stuck {}
  foreach name [lsort [dict keys $cells]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set flipped [expr {[$inst getOrient] in {MY R180}}]

    # pin shapes on the lowest layer of each pin
    set pins {}
    foreach entry [dict get $cells $name] {
      lassign $entry terminal half spacing
      set level 0
      set shapes {}
      foreach mpin [[$master findMTerm $terminal] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          if {!$level || [$layer getRoutingLevel] < $level} {
            set level [$layer getRoutingLevel]
            set shapes {}
          }
          if {[$layer getRoutingLevel] == $level} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lappend pins [list $shapes $half $spacing]
    }

    # Nearest site first
    # Rows are taken by distance and each row's sites outward from the cell, until no closer site
    # is left. A site is taken when no fixed cell sits there and every trunk pin is clear.
    set best ""
    set best_distance $reach
    set ordered {}
    foreach bottom [dict keys $rows] {
      lappend ordered [list [expr {abs($bottom - $y)}] $bottom]
    }
    foreach entry [lsort -integer -index 0 $ordered] {
      lassign $entry row_distance bottom
      if {$row_distance >= $best_distance} break
      foreach segment [dict get $rows $bottom] {
        lassign $segment row_left row_right row_orient site
        if {$row_orient eq "MX"} {
          set orient [expr {$flipped ? "R180" : "MX"}]
        } else {
          set orient [expr {$flipped ? "MY" : "R0"}]
        }
        set sites [expr {($row_right - $row_left - $width) / $site}]
        if {$sites < 0} continue
        set first [expr {$row_left + max(0, min($sites, round(double($x - $row_left) / $site))) * $site}]
        for {set step 0} {$row_distance + abs($first - $x) + ($step - 1) * $site < $best_distance} {incr step} {
          set candidates [list [expr {$first + $step * $site}]]
          if {$step} {
            lappend candidates [expr {$first - $step * $site}]
          }
          set inside 0
          foreach candidate $candidates {
            if {$candidate < $row_left || $candidate + $width > $row_right} continue
            incr inside
            set distance [expr {$row_distance + abs($candidate - $x)}]
            if {$distance >= $best_distance || ![site_free $occupied $bottom $candidate $width]} continue
            if {[pins_clear $context $pins $candidate $bottom $orient $width $height]} {
              set best [list $candidate $bottom $orient]
              set best_distance $distance
            }
          }
          if {!$inside} break
        }
      }
    }

    if {$best eq ""} {
      lappend stuck $name
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      continue
    }
    # FIRM is the database's name for a DEF FIXED cell.
    lassign $best new_x new_y orient
    if {$new_x != $x || $new_y != $y} {
      $inst setOrient $orient
      $inst setLocation $new_x $new_y
      lappend distances [expr {abs($new_x - $x) + abs($new_y - $y)}]
    }
    $inst setPlacementStatus FIRM
    dict lappend occupied $new_y [list $new_x [expr {$new_x + $width}]]
  }

  set moved [llength $distances]
  if {$moved} {
    set average [expr {double([tcl::mathop::+ {*}$distances]) / $moved / $micron}]
    set farthest [expr {double([tcl::mathfunc::max {*}$distances]) / $micron}]
  } else {
    set average 0
    set farthest 0
  }
  utl::info FLW 965 [format "%d trunk cells fixed, %d of them moved clear of the M5 and M6 straps, by %.3f um on average and %.3f um at most." \
    [dict size $cells] $moved $average $farthest]
  if {[llength $stuck]} {
    utl::warn FLW 966 "[llength $stuck] trunk cells have no clear site within [expr {$reach / $micron}] um and stay where they are: [join [lrange $stuck 0 9] {, }]"
  }

  # The other cells around them, with the padding
  source $::env(FLOW_DIR)/padding.tcl
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
}

place_trunk_cells
