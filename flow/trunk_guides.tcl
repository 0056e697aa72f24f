# Trunk nets' guides below M6 cut to their pins
#
# The global route gives a trunk net every layer from M1 to M5 over the whole routing cell of each
# pin (0.57 um square), and the detailed router runs the last stretch of the net into that cell on
# M2 or M4 as readily as on M6: most of the trunk wire off M6 and M7 in the compliance report is
# such a stretch (run r17). Each guide of a trunk net below M6 is cut here to the outline of the
# net's pins inside it, grown by the compliance report's reach for that layer and 60 nm more for
# the via metal. Guides without a pin are left as they are, and so is a guide whose cut would split
# the net's guides into more groups: on run r24 a clock gate branch net ran on M4 from its
# pin's cell to the next, and the detailed router stopped on its cut guide with DRT-0218. With the trunk nets routed alone
# (scripts/trunk_route_probe.tcl) this took the trunk wire off M6 and M7 from 282.650 to
# 254.247 um on run r17's global route.

source $::env(FLOW_DIR)/trunk_nets.tcl

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Groups of a net's guides joined by contact on one layer or overlap with the next, with each
# guide given as {level x0 y0 x1 y1}
proc guide_groups {guides} {
  set count [llength $guides]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $guides $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $guides $j]
      if {abs([lindex $a 0] - [lindex $b 0]) > 1 || ![boxes_touch [lrange $a 1 end] [lrange $b 1 end]]} continue
      set from [lindex $group $j]
      set to [lindex $group $i]
      if {$from == $to} continue
      set group [lmap g $group {expr {$g == $from ? $to : $g}}]
    }
  }
  llength [lsort -unique $group]
}

proc net_guides {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Trunk nets whose guides fall apart into more groups than given in the dict before (one each if
# not given)
proc split_trunk_nets {{before {}}} {
  set split {}
  foreach net [trunk_nets] {
    set name [$net getName]
    set groups [guide_groups [net_guides $net]]
    set allowed [expr {[dict exists $before $name] ? [dict get $before $name] : 1}]
    if {$groups > $allowed} {
      lappend split "$name ($groups groups)"
    }
  }
  return $split
}

proc cut_trunk_guides {} {
  # The reach of each layer in nm along x and y, from the pin access bounds of the plan (Trunk pin
  # access) for the platform's layers; the compliance report derives the same from the database.
  set reach {M1 {0 37} M2 {46 37} M3 {46 92} M4 {129 92} M5 {129 175}}
  set top [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  set cut 0
  set nets 0
  set kept 0
  set before {}
  foreach net [trunk_nets] {
    incr nets
    set handles [$net getGuides]
    set shapes [net_guides $net]
    set groups [guide_groups $shapes]
    dict set before [$net getName] $groups
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach guide $handles {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      if {$level == 0 || $level >= $top} continue
      set box [$guide getBox]
      lassign [dict get $reach [$layer getName]] reach_x reach_y
      set hits {}
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          lappend hits $pin
        }
      }
      if {![llength $hits]} continue
      set x0 [expr {max([$box xMin], [tcl::mathfunc::min {*}[lmap pin $hits {lindex $pin 0}]] - $reach_x - 60)}]
      set y0 [expr {max([$box yMin], [tcl::mathfunc::min {*}[lmap pin $hits {lindex $pin 1}]] - $reach_y - 60)}]
      set x1 [expr {min([$box xMax], [tcl::mathfunc::max {*}[lmap pin $hits {lindex $pin 2}]] + $reach_x + 60)}]
      set y1 [expr {min([$box yMax], [tcl::mathfunc::max {*}[lmap pin $hits {lindex $pin 3}]] + $reach_y + 60)}]
      set index [lsearch -exact $handles $guide]
      set trial [lreplace $shapes $index $index [list $level $x0 $y0 $x1 $y1]]
      if {[guide_groups $trial] > $groups} {
        incr kept
        continue
      }
      set shapes $trial
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      set to_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set new [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
      $new setIsConnectedToTerm $to_term
      incr cut
    }
  }
  utl::info FLW 938 "$cut guides below M6 on $nets trunk nets cut to their pins, $kept kept whole\
    since their cut would split their net's guides."
  set split [split_trunk_nets $before]
  if {[llength $split]} {
    utl::error FLW 923 "Trunk net guides split by the cut: [join $split {, }]"
  }
}
