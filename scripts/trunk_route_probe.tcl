# Trunk route probe: the detailed router on the clock trunk nets alone
#
# A diagnosis tool, not a flow stage and not a check. It reads a database with global route
# guides (normally 5_1_grt.odb), removes every signal net that is not a trunk net, as the
# compliance report and flow/trunk_nets.tcl find them, and routes what is left in detail with
# the flow's router, so that the compliance report can be read on the trunk nets' own routes,
# without the other nets around them. With PROBE_PAD=1 every cell on a trunk net first gets one
# empty site on each side, and the other cells are legalized around them, to see whether the
# neighbouring cells' pins shape the trunk nets' pin access. With PROBE_GUIDES=1 the trunk nets'
# guides below M6 are cut to their pins as flow/trunk_guides.tcl does, for a database whose
# guides were not cut (one from before that file was in the flow). With PROBE_STACKS=1 each
# trunk pin first gets a via stack from its M1 shape up to M6 as part of its net's wire (pre-routed
# access), over an M5 and an M6 track clear of the straps, with the shortest jogs that the track
# grids allow, to see whether the router joins such stacks on M6 and M7. With PROBE_POINTS=1 no
# stack is laid, but each trunk pin's guides below M6 shrink to the place where such a stack
# would stand, one guide per pin.
#
#   IN_ODB=.../5_1_grt.odb OUT_DIR=... [PROBE_PAD=1] [PROBE_GUIDES=1] [PROBE_STACKS=1] [PROBE_POINTS=1] FLOW_DIR=flow \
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

# The flow's own files, so that the probe finds the nets that the flow does and cuts their guides
# as the flow does.
source $::env(FLOW_DIR)/trunk_nets.tcl
source $::env(FLOW_DIR)/trunk_guides.tcl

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
  cut_trunk_guides
}

# Pre-routed access: supply shapes of one layer as boxes
proc stack_supply_index {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}
proc stack_clear {boxes x0 y0 x1 y1 c} {
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 < $x1 + $c && $bx1 > $x0 - $c && $by0 < $y1 + $c && $by1 > $y0 - $c} { return 0 }
  }
  return 1
}
proc nearest {grid v} {
  set best ""
  foreach g $grid { if {$best eq "" || abs($g-$v) < abs($best-$v)} {set best $g} }
  return $best
}
proc in_range {grid lo hi} {
  set r {}
  foreach g $grid { if {$g >= $lo && $g <= $hi} {lappend r $g} }
  return $r
}
# With lay 0 the stacks are only chosen, into ::stack_paths (net name -> pin, x1 y1 x3 y4 x5 y6).
proc lay_stacks {nets {lay 1}} {
  set ::stack_paths [dict create]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach l {M2 M3 M4 M5 M6} {
    set layer($l) [$tech findLayer $l]
    set tg [$block findTrackGrid $layer($l)]
    set grid($l) [expr {[$layer($l) getDirection] eq "VERTICAL" ? [$tg getGridX] : [$tg getGridY]}]
  }
  set m5s [stack_supply_index $layer(M5)]
  set m6s [stack_supply_index $layer(M6)]
  set m1 [$tech findLayer M1]
  foreach v {VIA12 VIA23 VIA34 VIA45 VIA56} { set via($v) [$tech findVia $v] }
  set laid 0; set failed 0
  foreach net $nets {
    set paths {}
    foreach it [$net getITerms] {
      set best ""
      foreach g [$it getGeometries] {
        lassign $g l r
        if {$l ne $m1} continue
        set xc [expr {([$r xMin]+[$r xMax])/2}]
        set yc [expr {([$r yMin]+[$r yMax])/2}]
        foreach x5 [in_range $grid(M5) [expr {[$r xMin]-24}] [expr {[$r xMax]+24}]] {
          if {![stack_clear $m5s [expr {$x5-12}] [expr {[$r yMin]-60}] [expr {$x5+12}] [expr {[$r yMax]+60}] 24]} continue
          foreach y6 [in_range $grid(M6) [expr {[$r yMin]+11}] [expr {[$r yMax]-11}]] {
            if {![stack_clear $m6s [expr {$x5-23}] [expr {$y6-16}] [expr {$x5+23}] [expr {$y6+16}] 32]} continue
            set score [expr {abs($x5-$xc) + abs($y6-$yc)/4}]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $xc $r $x5 $y6] }
          }
        }
      }
      if {$best eq ""} { incr failed; continue }
      lassign $best - x1 r x5 y6
      set y1 [nearest [in_range $grid(M2) [expr {[$r yMin]+11}] [expr {[$r yMax]-11}]] $y6]
      if {$y1 eq ""} { incr failed; continue }
      set x3 [nearest $grid(M3) $x1]
      set y4 [nearest $grid(M4) $y6]
      lappend paths [list $x1 $y1 $x3 $y4 $x5 $y6]
      dict lappend ::stack_paths [$net getName] [list $it $x1 $y1 $x3 $y4 $x5 $y6]
    }
    if {![llength $paths] || !$lay} continue
    set enc [odb::dbWireEncoder]
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] ; $enc begin $wire } else { $enc append $wire }
    foreach p $paths {
      lassign $p x1 y1 x3 y4 x5 y6
      $enc newPath $m1 ROUTED
      $enc addPoint $x1 $y1
      $enc addTechVia $via(VIA12)
      if {$x3 != $x1} { $enc addPoint $x3 $y1 }
      $enc addTechVia $via(VIA23)
      if {$y4 != $y1} { $enc addPoint $x3 $y4 }
      $enc addTechVia $via(VIA34)
      if {$x5 != $x3} { $enc addPoint $x5 $y4 }
      $enc addTechVia $via(VIA45)
      if {$y6 != $y4} { $enc addPoint $x5 $y6 }
      $enc addTechVia $via(VIA56)
      incr laid
    }
    $enc end
  }
  utl::info FLW 944 "Stacks [expr {$lay ? {laid} : {chosen}}] on [expr {$lay ? $laid : [llength [concat {*}[dict values $::stack_paths]]]}] trunk pins,\
    $failed pins without a clear M5/M6 track pair."
}

# Guided access: each trunk net's guides below M6 that hold a pin are replaced by one guide per
# pin, over the stack that lay_stacks would choose for it and the reach of the layer, so that the
# router has room below M6 only where a straight stack can stand and no guide below M6 spans two
# pins. Pins without a chosen stack keep their guide cut as the flow cuts it.
proc point_guides {nets} {
  lay_stacks $nets 0
  set reach {M1 {0 37} M2 {46 37} M3 {46 92} M4 {129 92} M5 {129 175}}
  set top [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  set made 0
  foreach net $nets {
    if {![dict exists $::stack_paths [$net getName]]} continue
    set points [dict get $::stack_paths [$net getName]]
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      if {$level == 0 || $level >= $top} continue
      set box [$guide getBox]
      set hits {}
      foreach point $points {
        lassign $point it x1 y1 x3 y4 x5 y6
        set pin [$it getBBox]
        if {[$pin xMin] < [$box xMax] && [$pin xMax] > [$box xMin] && [$pin yMin] < [$box yMax] && [$pin yMax] > [$box yMin]} {
          lappend hits $point
        }
      }
      if {![llength $hits]} continue
      # a guide that also holds a pin without a chosen stack stays as it is
      set unchosen 0
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {[$pin xMin] < [$box xMax] && [$pin xMax] > [$box xMin] && [$pin yMin] < [$box yMax] &&
            [$pin yMax] > [$box yMin] && [lsearch -exact -index 0 $hits $iterm] < 0} {
          incr unchosen
        }
      }
      foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        if {[$pin xMin] < [$box xMax] && [$pin xMax] > [$box xMin] && [$pin yMin] < [$box yMax] &&
            [$pin yMax] > [$box yMin]} {
          incr unchosen
        }
      }
      if {$unchosen} continue
      lassign [dict get $reach [$layer getName]] reach_x reach_y
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      foreach point $hits {
        lassign $point it x1 y1 x3 y4 x5 y6
        set x0 [expr {min($x1, $x5) - $reach_x - 60}]
        set x1b [expr {max($x1, $x5) + $reach_x + 60}]
        set y0 [expr {min($y1, $y6) - $reach_y - 60}]
        set y1b [expr {max($y1, $y6) + $reach_y + 60}]
        set new [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1b $y1b] $congested]
        $new setIsConnectedToTerm 1
        incr made
      }
    }
  }
  utl::info FLW 945 "$made guides below M6 laid over the chosen stacks of [llength $nets] trunk nets."
}

if {[info exists ::env(PROBE_STACKS)] && $::env(PROBE_STACKS)} {
  lay_stacks [trunk_nets]
}
if {[info exists ::env(PROBE_POINTS)] && $::env(PROBE_POINTS)} {
  point_guides [trunk_nets]
}

detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
write_db $::env(OUT_DIR)/trunk_probe.odb
