# Trunk route probe: the detailed router on the clock trunk nets alone
#
# A diagnosis tool, not a flow stage and not a check. It reads a database with global route
# guides (normally 5_1_grt.odb), removes every signal net that is not a trunk net, as the
# compliance report and flow/trunk_place.tcl find them, and routes what is left in detail with
# the flow's router, so that the compliance report can be read on the trunk nets' own routes,
# without the other nets around them. With PROBE_PAD=1 every cell on a trunk net first gets one
# empty site on each side, and the other cells are legalized around them, to see whether the
# neighbouring cells' pins shape the trunk nets' pin access. With PROBE_GUIDES=1 every guide of a
# trunk net below M6 is cut to the outline of the net's pins inside it, grown by the compliance
# report's reach for that layer and 60 nm more, to see how far the guides shape that access.
#
#   IN_ODB=.../5_1_grt.odb OUT_DIR=... [PROBE_PAD=1] [PROBE_GUIDES=1] FLOW_DIR=flow \
#     openroad -exit -no_init -threads 8 scripts/trunk_route_probe.tcl
#   openroad -python -exit scripts/compliance_report.py --odb $OUT_DIR/trunk_probe.odb --out ...
#
# It writes $OUT_DIR/trunk_probe.odb and $OUT_DIR/drc.rpt. The database is for reading only.

foreach name {IN_ODB OUT_DIR FLOW_DIR} {
  if {![info exists ::env($name)]} {
    utl::error FLW 933 "trunk route probe: $name is not set"
  }
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# trunk_nets is taken from the flow's own file, so that the probe finds the nets that the flow does.
set source [open $::env(FLOW_DIR)/trunk_place.tcl]
set text [read $source]
close $source
if {![regexp {(?w)^proc trunk_nets \{\} \{$.*?^\}$} $text body]} {
  utl::error FLW 934 "trunk route probe: no trunk_nets procedure in trunk_place.tcl"
}
eval $body

set keep [dict create]
foreach net [trunk_nets] {
  dict set keep [$net getName] 1
}
if {![dict size $keep]} {
  utl::error FLW 935 "trunk route probe: no trunk net found"
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} continue
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 936 "Trunk route probe: [dict size $keep] trunk nets kept, $removed other nets removed."

# Trunk cells with another cell (not a tap or filler) within one site on either side
proc close_trunk_cells {block cells} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [[$inst getMaster] getType]]
  }
  set close 0
  foreach name [dict keys $cells] {
    set box [[$block findInst $name] getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right other type
      if {$other eq $name || $type in {CORE_WELLTAP CORE_SPACER}} continue
      if {$left < [$box xMax] + $site_width && $right > [$box xMin] - $site_width} {
        incr close
        break
      }
    }
  }
  return $close
}

if {[info exists ::env(PROBE_PAD)] && $::env(PROBE_PAD)} {
  set cells [dict create]
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  set before [close_trunk_cells $block $cells]
  source $::env(FLOW_DIR)/padding.tcl
  set_placement_padding -instances [get_cells [dict keys $cells]] -left 1 -right 1
  detailed_placement -max_displacement {2000 400}
  # Trunk cells that the flow fixed side by side fail the padding check; the probe reads on.
  catch {check_placement -verbose}
  utl::info FLW 937 "Trunk route probe: [dict size $cells] trunk cells, [close_trunk_cells $block $cells] with a cell within one site after the padding, $before before it."
}

if {[info exists ::env(PROBE_GUIDES)] && $::env(PROBE_GUIDES)} {
  # reach per layer in nm along x and y, as the compliance report derives it for ASAP7
  set reach {M1 {0 37} M2 {46 37} M3 {46 92} M4 {129 92} M5 {129 175}}
  set top [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  set cut 0
  foreach net [trunk_nets] {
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
  utl::info FLW 938 "Trunk route probe: $cut guides below M6 cut to their pins."
}

detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
write_db $::env(OUT_DIR)/trunk_probe.odb
