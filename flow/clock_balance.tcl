# Macro clock buffers and clock gates on ungated taps of the built tree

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
set macro_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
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
# Clock gates
# Each gate's clock pin joins the net that feeds the nearest ungated leaf buffer, so that the gate
# stands in for a leaf buffer and its registers are clocked with the others.
foreach name $::gate_clock_pins {
  set gate [$block findInst $name]
  lassign [$gate getLocation] x y
  [$gate findITerm CLK] connect [nearest_tap $leaves $x $y]
}
utl::info FLW 977 "[llength $::gate_clock_pins] clock gates on ungated taps."
global_connect
detailed_placement

# The cloned gates' enables now have a fanout of up to 40.
estimate_parasitics -placement
repair_design
detailed_placement
