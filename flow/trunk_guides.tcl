# Trunk nets' guides below M6 cut to their pins
#
# The global route gives a trunk net every layer from M1 to M5 over the whole routing cell of each
# pin (0.57 um square), and the detailed router runs the last stretch of the net into that cell on
# M2 or M4 as readily as on M6: most of the trunk wire off M6 and M7 in the compliance report is
# such a stretch (run r17). Each guide of a trunk net below M6 is cut here to the outline of the
# net's pins inside it, grown by the compliance report's reach for that layer and 60 nm more for
# the via metal. Guides without a pin are left as they are. With the trunk nets routed alone
# (scripts/trunk_route_probe.tcl) this took the trunk wire off M6 and M7 from 282.650 to
# 254.247 um on run r17's global route.

source $::env(FLOW_DIR)/trunk_nets.tcl

proc cut_trunk_guides {} {
  # The reach of each layer in nm along x and y, from the pin access bounds of the plan (Trunk pin
  # access) for the platform's layers; the compliance report derives the same from the database.
  set reach {M1 {0 37} M2 {46 37} M3 {46 92} M4 {129 92} M5 {129 175}}
  set top [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  set cut 0
  set nets 0
  foreach net [trunk_nets] {
    incr nets
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach guide [$net getGuides] {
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
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      set to_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set new [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
      $new setIsConnectedToTerm $to_term
      incr cut
    }
  }
  utl::info FLW 938 "$cut guides below M6 on $nets trunk nets cut to their pins."
}
