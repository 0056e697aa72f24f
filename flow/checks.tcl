# Stops of the flow: illegal macros, unconnected supplies, unconstrained endpoints

# Whether every signal pin of a macro lies on a track of its layer across the pin's direction.
proc pins_on_tracks {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set shape [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
    if {($centre - [lindex $tracks 0]) % ([lindex $tracks 1] - [lindex $tracks 0])} {
      return 0
    }
  }
  return 1
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set failures {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
    if {[$inst getHalo] eq "NULL"} {
      lappend failures "$name has no keep-out"
    }
    if {![pins_on_tracks $inst]} {
      lappend failures "$name has pins off the routing tracks"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
  }
  foreach failure $failures {
    utl::warn FLW 931 $failure
  }
  if {[llength $failures]} {
    utl::error FLW 930 "[llength $failures] macro placement faults."
  }
  utl::info FLW 932 "[llength $macros] macros legal."
}

# Before detailed placement only fixed instances are judged on the grid.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  global_connect
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        if {$unconnected < 10} {
          utl::warn FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
        }
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 940 "$unconnected supply pins unconnected."
  }
  foreach net {VDD VSS} {
    if {$stage eq "placed"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  utl::info FLW 942 "Every supply pin is on the grid."
}

proc check_constrained {} {
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set report [sta::redirect_string_end]
  if {!$clean} {
    puts $report
    utl::error FLW 950 "check_setup found unconstrained or unclocked endpoints."
  }
  utl::info FLW 951 "check_setup is clean."
}
