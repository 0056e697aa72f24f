# Trunk ECO stage: trunk nets that the global route ran below M6 between pins are routed again on
# M6 and M7, and 5_route.odb is written again for the flow's final stage. The ECO stage's database
# is kept as 5_route_pre_trunk.odb and .sdc, which marks this stage as done.
# Run from the project folder as:
#   RESULTS=folder REPORTS=folder FLOW_HOME=... FLOW_DIR=flow PROJECT_DIR=. \
#     openroad -exit -no_init -threads N flow/trunk_eco.tcl
#
# The global route stage cuts a trunk net's guides below M6 to the pins inside them, but keeps a
# guide whole where its cut would split the net, and leaves a guide below M6 that holds no pin as
# it is (flow/trunk_guides.tcl). Where the global router ran a stretch of a trunk net on M4 or M5,
# the detailed router then lays that stretch below M6 too: on run r24's route,
# clknet_1_1_0_clock_gate_branch_net ran on M5 for 7.4 and 8.6 um and on M4 for 2.3 um, and had
# 19.0 um of the compliance report's trunk wire off M6 and M7. Here each such guide gives way to an
# M6 and an M7 guide over the same box, and keeps only its cut to the pins inside it, so that the
# net stays joined and its stretch runs on the trunk layers. The nets whose guides change lose their
# wires and are routed again in detail, with every other wire in place.
#
# The route can stop with DRT-1231 on a pin that the stage never touched (the ECO stage's notes
# say why a second route in the same session is not tried). Those nets then lose their wires too,
# the database is written as 5_trunk_unrouted.odb, and the session ends with exit code 3, so that
# the route runs again in a new session, which starts from that database.

source $::env(FLOW_DIR)/trunk_nets.tcl
source $::env(FLOW_DIR)/trunk_guides.tcl

set results $::env(RESULTS)
set reports $::env(REPORTS)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set unrouted $results/5_trunk_unrouted.odb

# Guides of the trunk nets below M6 that hold no pin, or reach beyond the cut to their pins, as
# {net guide cut} with the cut box ({} for none)
proc guides_to_lift {} {
  set reach {M1 {0 37} M2 {46 37} M3 {46 92} M4 {129 92} M5 {129 175}}
  set top [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
  set lifts {}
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
      set hits {}
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          lappend hits $pin
        }
      }
      if {![llength $hits]} {
        lappend lifts [list $net $guide {}]
        continue
      }
      # the cut of flow/trunk_guides.tcl
      lassign [dict get $reach [$layer getName]] reach_x reach_y
      set x0 [expr {max([$box xMin], [tcl::mathfunc::min {*}[lmap pin $hits {lindex $pin 0}]] - $reach_x - 60)}]
      set y0 [expr {max([$box yMin], [tcl::mathfunc::min {*}[lmap pin $hits {lindex $pin 1}]] - $reach_y - 60)}]
      set x1 [expr {min([$box xMax], [tcl::mathfunc::max {*}[lmap pin $hits {lindex $pin 2}]] + $reach_x + 60)}]
      set y1 [expr {min([$box yMax], [tcl::mathfunc::max {*}[lmap pin $hits {lindex $pin 3}]] + $reach_y + 60)}]
      if {$x0 > [$box xMin] || $y0 > [$box yMin] || $x1 < [$box xMax] || $y1 < [$box yMax]} {
        lappend lifts [list $net $guide [list $x0 $y0 $x1 $y1]]
      }
    }
  }
  return $lifts
}

# Each guide to lift gives way to an M6 and an M7 guide over its box and, where it holds a pin, to
# its cut; returns the nets changed. No net's guides may fall apart into more groups than before.
proc lift_trunk_guides {} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set lifts [guides_to_lift]
  set before {}
  foreach net [trunk_nets] {
    dict set before [$net getName] [guide_groups [net_guides $net]]
  }
  set nets {}
  set cut 0
  foreach lift $lifts {
    lassign $lift net guide box
    set layer [$guide getLayer]
    set rect [$guide getBox]
    set congested [$guide isCongested]
    set to_term [$guide isConnectedToTerm]
    utl::info FLW 967 "[$net getName]: [$layer getName] guide ([expr {[$rect xMin] / 1000.0}]\
      [expr {[$rect yMin] / 1000.0}]) to ([expr {[$rect xMax] / 1000.0}] [expr {[$rect yMax] / 1000.0}])\
      [expr {[llength $box] ? {cut to its pins} : {without a pin}}], lifted to M6 and M7."
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    odb::dbGuide_destroy $guide
    foreach upper [list $m6 $m7] {
      odb::dbGuide_create $net $upper $upper [odb::Rect x $x0 $y0 $x1 $y1] $congested
    }
    if {[llength $box]} {
      set new [odb::dbGuide_create $net $layer $layer [odb::Rect x {*}$box] $congested]
      $new setIsConnectedToTerm $to_term
      incr cut
    }
    dict set nets [$net getName] $net
  }
  utl::info FLW 968 "[llength $lifts] trunk guides below M6 lifted to M6 and M7 ($cut of them cut to their\
    pins) on [dict size $nets] nets: [join [dict keys $nets] {, }]."
  set split [split_trunk_nets $before]
  if {[llength $split]} {
    utl::error FLW 969 "Trunk net guides split by the lift: [join $split {, }]"
  }
  return [dict values $nets]
}

proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Detailed route; on DRT-1231 the named pins' nets lose their wires and the session ends with code 3.
proc route_in_detail {} {
  global reports unrouted
  set block [ord::get_db_block]
  set log $reports/5_trunk_route.log
  set drc $reports/5_trunk_route_drc.rpt
  file delete $drc
  utl::teeFileBegin $log
  set failed [catch {
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  } message]
  utl::teeFileEnd
  if {!$failed} {
    if {![file exists $drc]} {
      error "detailed route wrote no violation report"
    }
    set count [drc_count $drc]
    if {$count} {
      error "detailed route ended with $count violations ($drc)"
    }
    return
  }
  if {$message ne "DRT-1231"} {
    error $message
  }
  set file [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  set nets {}
  foreach {- name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 on $name, which is no connected cell pin"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  if {![dict size $nets]} {
    error "DRT-1231, but no pin was read from $log"
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $unrouted
  utl::warn FLW 973 "DRT-1231: [dict size $nets] more nets ([join [dict keys $nets] {, }]) lose their\
    wires; [file tail $unrouted] is written for a new session."
  exit 3
}

if {[file exists $unrouted]} {
  read_db $unrouted
  utl::info FLW 977 "Route session started again from [file tail $unrouted]."
} else {
  read_db $results/5_route.odb
  if {![grt::have_routes]} {
    error "5_route.odb holds no global route guides"
  }
  set nets [lift_trunk_guides]
  if {![llength $nets]} {
    # Nothing to route: the ECO stage's database stays as it is.
    file copy -force $results/5_route.sdc $results/5_route_pre_trunk.sdc
    file copy -force $results/5_route.odb $results/5_route_pre_trunk.odb
    utl::info FLW 934 "No trunk guide below M6 to lift: 5_route.odb is the ECO stage's database unchanged."
    exit
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  remove_fillers
}

source $::env(FLOW_DIR)/padding.tcl
route_in_detail
for {set round 1} {$round <= 5 && [repair_antennas]} {incr round} {
  route_in_detail
}
check_antennas -report_file $reports/5_trunk_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
# the platform's FILL_CELLS for the Vt flavours of ASAP7_USE_VT, as the ECO stage fills
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect
write_db $results/5_route_trunk.odb

# The ECO stage's database is kept, and this stage's takes its name.
file copy -force $results/5_route.sdc $results/5_route_pre_trunk.sdc
file rename -force $results/5_route.odb $results/5_route_pre_trunk.odb
file rename $results/5_route_trunk.odb $results/5_route.odb
file delete $unrouted
utl::info FLW 943 "5_route.odb is the trunk ECO's database; the ECO stage's is 5_route_pre_trunk.odb."
