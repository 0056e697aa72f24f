# Macro clock buffers on ungated taps of the built tree, and the gate tree balanced against the
# register tree

set block [ord::get_db_block]

# The ungated clock net one level above a leaf buffer, or "" behind a clock gate.
proc ungated_tap {leaf} {
  set net [[$leaf findITerm A] getNet]
  set tap $net
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$net getName] eq "clock_branch_net"} {
      return $tap
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The tap of the ungated leaf buffer nearest to a point.
proc nearest_tap {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [lindex $best 1]
}

# Leaf buffers of the ungated tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set tap [ungated_tap $inst]
  if {$tap ne ""} {
    lappend leaves [list $inst $tap]
  }
}
utl::info FLW 974 "[llength $leaves] ungated leaf buffers."

# Macro clock buffers
# One buffer for each macro, beside its clock pins and fed from the net above the nearest
# ungated leaf buffer, so that it is balanced with the register leaves. One buffer for a stack of
# two-port macros clocked the stack last, 504 ps at SS against 381 to 439 ps (run r4).
set groups [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin name mterm
  set inst [$block findInst $name]
  dict lappend groups $name [list $inst $mterm]
}
set macro_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set index 0
dict for {key pins} $groups {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[lindex $pin 0] findITerm [lindex $pin 1]] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set tap [nearest_tap $leaves $x $y]

  set buffer [odb::dbInst_create $block $macro_master clock_macro_$index]
  set orientation [[lindex $pins 0 0] getOrient]
  set offset [expr {$orientation eq "MY" ? 2000 : -2000}]
  $buffer setLocation [expr {$x + $offset}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set net [odb::dbNet_create $block clock_macro_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [[lindex $pin 0] findITerm [lindex $pin 1]] connect $net
  }
  utl::info FLW 975 "clock_macro_$index drives [llength $pins] pins of $key from [$tap getName]."
  incr index
}
global_connect
detailed_placement

# The cloned gates' enables now have a fanout of up to 40.
estimate_parasitics -placement
repair_design
detailed_placement

# Gate tree against register tree
# The registers behind clock gates and the others are clocked from two trees that the tree builder
# balances each on its own. The earlier tree gets a delay buffer ahead of its branch buffer, one at
# a time, while that brings the mean latencies of the two groups closer, at the slow corner on
# placement estimates. Run after the SDC is read, with propagated clocks.
proc clock_group_means {} {
  set block [ord::get_db_block]
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { dict set gated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1 }
    }
  }
  set sums {gated 0.0 ungated 0.0}
  set counts {gated 0 ungated 0}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [$pin instance] ref_name]]} continue
    set group [expr {[dict exists $gated [get_full_name $pin]] ? "gated" : "ungated"}]
    dict set sums $group [expr {[dict get $sums $group] + [get_property $pin arrival_max_rise]}]
    dict incr counts $group
  }
  if {[dict get $counts gated] == 0 || [dict get $counts ungated] == 0} {
    error "clock balance: [dict get $counts gated] gated and [dict get $counts ungated] ungated registers"
  }
  return [list [expr {[dict get $sums gated] / [dict get $counts gated]}] \
    [expr {[dict get $sums ungated] / [dict get $counts ungated]}]]
}

proc balance_clock_trees {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set added 0
  estimate_parasitics -placement
  lassign [clock_group_means] gated ungated
  set gap [expr {$gated - $ungated}]
  utl::info FLW 983 [format "Clock means: gated %.1f ps, ungated %.1f ps." $gated $ungated]
  while {$added < 8 && abs($gap) > 5} {
    set branch [$block findInst [expr {$gap > 0 ? "clock_branch" : "clock_gate_branch"}]]
    set input [$branch findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $master clock_delay_$added]
    lassign [$branch getLocation] x y
    $delay setLocation $x [expr {$y + round(1.08 * ($added + 1) * [$block getDbUnitsPerMicron])}]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_delay_${added}_net]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    estimate_parasitics -placement
    lassign [clock_group_means] gated ungated
    set new_gap [expr {$gated - $ungated}]
    utl::info FLW 984 [format "clock_delay_%d ahead of %s: gated %.1f ps, ungated %.1f ps." \
      $added [$branch getName] $gated $ungated]
    if {abs($new_gap) >= abs($gap)} {
      # no better: take it out again
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      utl::info FLW 985 "clock_delay_$added taken out again."
      break
    }
    set gap $new_gap
    incr added
  }
  global_connect
  utl::info FLW 986 [format "%d clock delay buffers; gated minus ungated mean latency %.1f ps." $added $gap]
}
