# Trunk nets, found as the compliance report finds them

# The nets of the ungated clock trees whose loads are all buffers or inverters, found as the
# compliance report finds them: the walk goes on through every repeater, and below a clock gate
# every net is a leaf net.
proc trunk_nets {} {
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend pending [list $net 0]
    }
  }
  set trunk {}
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gated
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set below $gated
      } else {
        incr others
        if {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set below 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] $below]
        }
      }
    }
    set outputs 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    if {$loads && !$others && !$outputs && !$gated} {
      lappend trunk $net
    }
  }
  return $trunk
}
