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
# guides were not cut (one from before that file was in the flow).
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

detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
write_db $::env(OUT_DIR)/trunk_probe.odb
