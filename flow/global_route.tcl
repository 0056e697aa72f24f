# Global route stage: route the clock-tree database, repair on global-route parasitics, route the
# changes, and write 5_1_grt.odb and 5_1_grt.sdc for the flow's detailed route.
# Run from the project folder as:
#   RESULTS=folder REPORTS=folder FLOW_HOME=... FLOW_DIR=flow openroad -exit -no_init -threads N flow/global_route.tcl
#
# The flow's own global route stage cannot carry a route that has overflow left: its incremental
# route after power recovery stops with GRT-0116. This stage saves a database after the route and
# after setup repair and after hold repair, so that a later run can start again from there
# (START=setup, START=hold or START=final).

source scripts/read_libraries.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set start [expr {[info exists ::env(START)] ? $::env(START) : "route"}]
# The margin covers the global-route estimate's error on links within one clock leaf, as the plan's
# Timing section derives it.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 6}]
# Longest wire, in um, that design repair leaves on a net from its driver (see the first repair)
set max_wire_length [expr {[info exists ::env(MAX_WIRE_LENGTH)] ? $::env(MAX_WIRE_LENGTH) : 80}]

proc report_stage {title} {
  puts "== $title"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
}

# the flow's routing settings and the hooks before global routing
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
proc load_stage {odb} {
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  source $::env(FLOW_DIR)/global_route_pre.tcl
}

# Repairs run between these two, so that the router sees every net they add or change. Run r8's
# hold buffers went in before -start_incremental, and legalizing them then crashed the router's
# callback (addDirtyNet) on a net it had not seen.
proc start_changes {} {
  global_route -start_incremental
}

proc route_changes {report} {
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -allow_congestion -congestion_report_file $report
}

if {$start eq "route"} {
  load_stage $results/4_cts.odb

  # The tree builder's own rules (CTS_NDR_*, double spacing on its tap nets) off. On run r21 the
  # first route stopped with GRT-0229, an edge's usage wrapped below zero (65447 of 3400) beside
  # such nets; without them it routes. The trunk's own rule stays.
  set freed 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
      $net setNonDefaultRule NULL
      incr freed
    }
  }
  utl::info FLW 939 "The tree builder's rule taken off $freed clock nets."

  # Input ports that reach anything but a buffer get one. The scan stitching connects scan_in[4]
  # and scan_in[7] to their first flops directly, after the flow has buffered the ports.
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {$direct} {
      # Brackets in a new name stay unescaped in the database, and the SPEF that an extraction
      # writes from it cannot be read back on those nets (run r11), so the names have none.
      set base port_buffer_[string map {[ _ ] {}} [$bterm getName]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name $base -net_name ${base}_net
      utl::info FLW 987 "Port [$bterm getName] buffered."
    }
  }

  # scan_en, which the functional constraints hold at 0 until here, reaches 14,000 pins. It is
  # buffered before the route, since the router's rounds slowed to minutes each with it unbuffered.
  # No net keeps a wire longer than max_wire_length um from its driver. On release candidate r22's
  # extracted detailed route, every net of 120 um of routed wire or more that broke the slew limit
  # did so where the global-route estimate had it within the limit (up to 3 times the estimated
  # slew, on nets routed mostly on M2 and M3 along the top of the bank row), while the worst of
  # 5,791 nets of 40 to 100 um was 276 ps at SS against the 320 ps limit. A length limit of 80 um
  # (about 1,450 nets of r22 spanned more) keeps each routed piece below 100 um or so, whichever
  # layers the detailed router gives it; the plan's Bank row section gives the figures.
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire_length -verbose
  detailed_placement -max_displacement {2000 400}

  # Every cell with a pin on a trunk net moves where an M5 and an M6 track over that pin are clear
  # of the straps, so that its via stack can stay within the pin-access bound.
  source $::env(FLOW_DIR)/trunk_place.tcl

  # In run r7 one overflow was left after five rounds, and later rounds took over seven minutes
  # each, so the repairs work on what five rounds leave and the final route below clears it.
  global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $reports/5_1_grt_congestion.rpt
  write_db $results/5_1_grt_routed.odb
  estimate_parasitics -global_routing
  report_stage "after global route"
  set start setup
} elseif {$start eq "final"} {
  load_stage $results/5_1_grt_hold.odb
} else {
  # A saved database holds the guides but not the router's state, so the route is made again.
  load_stage $results/5_1_grt_[expr {$start eq "setup" ? "routed" : "setup"}].odb
  global_route -allow_congestion -congestion_iterations 5 -verbose
  estimate_parasitics -global_routing
}

if {$start eq "setup"} {
  # Extracted slew runs above this stage's global-route estimate: run r7's extracted slews at SS were
  # up to 115 ps over the 320 ps limit on 1,752 pins where the estimate had none, and on release run
  # r15 a net that this repair had left at 240 ps or less (a 25% margin) read 349 ps extracted, a
  # ratio of 1.45. A margin of 35% keeps 1.45 times the estimate within the limit with 5% to spare
  # (the plan's Bank row gives the derivation), so that the ECO has no slew left to repair.
  start_changes
  repair_design -slew_margin 35 -cap_margin 10 -max_wire_length $max_wire_length -verbose
  route_changes $reports/5_1_grt_congestion_repair_design.rpt
  estimate_parasitics -global_routing
  start_changes
  repair_timing -setup -setup_margin 0 -repair_tns 10 -verbose
  route_changes $reports/5_1_grt_congestion_setup.rpt
  write_db $results/5_1_grt_setup.odb
  estimate_parasitics -global_routing
  report_stage "after setup repair"
}

# Hold
# Most misses are scan-in pins, short links between neighbours that the clock reaches in the
# wrong order. repair_timing handled about 40 endpoints a minute on 5,000 of them, so each round
# here puts one buffer in bulk on every register pin within the margin, and skips a pin whose
# setup slack could not pay for it. Macro pins are left to repair_timing.
proc hold_misses {margin} {
  set report [file join $::env(REPORTS) 5_1_grt_hold.rpt]
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end \
    -slack_max $margin > $report
  set misses {}
  set endpoints 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) \((\S+)\)\s+\S+\s+\S+\s+-?[0-9.]+} $line -> pin cell]} {
      incr endpoints
      if {[string match *_ASAP7_* $cell]} {
        lappend misses $pin
      }
    }
  }
  close $file
  if {!$endpoints && [sta::worst_slack_cmd min] < $margin * 1e-12} {
    error "hold: worst slack [sta::worst_slack_cmd min] s, but no endpoint read from $report"
  }
  return $misses
}

proc repair_hold {margin} {
  set reports $::env(REPORTS)
  # The buffers go into their load's module, so earlier ones are counted by the end of their name.
  set buffer_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *hold_* [$inst getName]]} { incr buffer_count }
  }
  set setup_bound {}
  for {set round 1} {$round <= 10} {incr round} {
    set misses [hold_misses $margin]
    utl::info FLW 995 "Hold round $round: [llength $misses] register pins within $margin ps."

    # Setup slack is read for every pin before the first buffer goes in: read after each one, it
    # timed the whole design again for every pin, and round 1 had not ended after 20 minutes.
    set chosen {}
    foreach name $misses {
      if {[catch {get_pins $name} pin] || [llength $pin] != 1} {
        utl::warn FLW 997 "Hold: no single pin $name."
        continue
      }
      if {[get_property $pin slack_max] < 35} {
        dict set setup_bound $name 1
        continue
      }
      lappend chosen $pin
    }
    # With global-route parasitics in force, insert_buffer legalizes each new buffer at once, and
    # that stopped with a floating-point exception inside the placer (pointOffMacro). The buffers
    # are placed on placement estimates instead and legalized together below.
    start_changes
    estimate_parasitics -placement
    set inserted 0
    foreach pin $chosen {
      incr buffer_count
      incr inserted
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name hold_$buffer_count -net_name hold_${buffer_count}_net
    }
    route_changes $reports/5_1_grt_congestion_hold.rpt
    estimate_parasitics -global_routing
    if {$inserted == 0} {
      break
    }
  }
  utl::info FLW 996 "$buffer_count hold buffers in all; [dict size $setup_bound] pins left for want of setup slack."
  start_changes
  repair_timing -hold -hold_margin $margin -max_buffer_percent 1 -verbose
  route_changes $reports/5_1_grt_congestion_hold.rpt
  estimate_parasitics -global_routing
}

if {$start ne "final"} {
  repair_hold $hold_margin
  report_stage "after hold repair"
  write_db $results/5_1_grt_hold.odb

  # The final route runs in a session of its own on the saved database, as it ran in run r8.
  set ::env(START) final
  exec openroad -exit -no_init -threads [ord::thread_count] [file normalize [info script]] >@ stdout 2>@ stderr
  exit
}

# Final route
# The incremental routes after each repair leave the five rounds' overflow in place (79 in run
# r8), while the repaired database routed afresh had none after five more rounds, in six minutes.
# The fresh route moves setup and hold by some tens of ps (run r11: setup from +0.07 to -60.5 ps,
# in a bank's write data), so both are repaired once more on it.
global_route -allow_congestion -congestion_iterations 40 -verbose \
  -congestion_report_file $reports/5_1_grt_congestion_final.rpt
estimate_parasitics -global_routing
report_stage "after the final route"
start_changes
repair_timing -setup -setup_margin 0 -repair_tns 10 -verbose
route_changes $reports/5_1_grt_congestion_final_setup.rpt
estimate_parasitics -global_routing
report_stage "after setup repair"
repair_hold $hold_margin
report_stage "after hold repair"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
check_placement -verbose

# The trunk nets' guides below M6 cut to their pins, for the detailed route (trunk_guides.tcl says why)
source $::env(FLOW_DIR)/trunk_guides.tcl
cut_trunk_guides

write_db $results/5_1_grt.odb
write_sdc -no_timestamp $results/5_1_grt.sdc
