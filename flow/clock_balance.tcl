# Macro clock buffers on ungated taps of the built tree, and the clock gates' tree delayed to the
# register leaves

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
# One buffer for each macro, or each stack of same-type macros in one column, beside its clock
# pins and fed from the net above the nearest ungated leaf buffer, so that it is balanced with
# the register leaves.
set groups [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin name mterm
  set inst [$block findInst $name]
  dict lappend groups "[[$inst getMaster] getName]_[lindex [$inst getLocation] 0]" [list $inst $mterm]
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

  set buffer [odb::dbInst_create $block $macro_master clock_macro_$index]
  set orientation [[lindex $pins 0 0] getOrient]
  set offset [expr {$orientation eq "MY" ? 2000 : -2000}]
  $buffer setLocation [expr {$x + $offset}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 1]
  set net [odb::dbNet_create $block clock_macro_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [[lindex $pin 0] findITerm [lindex $pin 1]] connect $net
  }
  utl::info FLW 975 "clock_macro_$index drives [llength $pins] pins of $key from [[lindex $best 1] getName]."
  incr index
}
global_connect
detailed_placement

# Clock gates' tree
# The tree builder clocks the gates from a shallower tree of their own and does not balance it
# against the registers' deeper one, so the registers behind a gate are clocked early and the
# gates' enables late. Buffers between the branch net and that tree's root delay it until the
# registers behind the gates are clocked with the others.
proc mean_latency {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set total [expr {$total + [$path arrival] * 1e12}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 979 "No clock arrival at the registers to balance."
  }
  return [expr {$total / $count}]
}

set gated_pins {}
set ungated_pins {}
foreach leaf $leaves {
  foreach iterm [[[[lindex $leaf 0] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *DFF* [[[$iterm getInst] getMaster] getName]] ||
        [$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend ungated_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gated_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

set branch [$block findNet clock_branch_net]
set gate_root ""
foreach iterm [$branch getITerms] {
  if {[$iterm isInputSignal] && ![string match *_regs* [[[[$iterm getInst] findITerm Y] getNet] getName]]} {
    set gate_root [$iterm getInst]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set lateness [expr {[mean_latency $ungated_pins] - [mean_latency $gated_pins]}]
utl::info FLW 977 "Gated registers [format %.1f $lateness] ps ahead of the others."
for {set stage 0} {$stage < 12 && $lateness > 10.0} {incr stage} {
  set input [$gate_root findITerm A]
  set upstream [$input getNet]
  set buffer [odb::dbInst_create $block $delay_master clock_gate_delay_$stage]
  $buffer setLocation {*}[$gate_root getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_gate_delay_${stage}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set lateness [expr {[mean_latency $ungated_pins] - [mean_latency $gated_pins]}]
  utl::info FLW 978 "clock_gate_delay_$stage: gated registers [format %.1f $lateness] ps ahead."
}
global_connect
detailed_placement
