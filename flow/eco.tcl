# ECO stage: repair the setup and hold misses that extraction shows on the routed database, route
# the changes, and write 5_route.odb and 5_route.sdc again for the flow's final stage.
# Run from the project folder, once for each of its three sessions in turn, as:
#   ECO_ROUND=1|2 ECO_PHASE=repair|route|report RESULTS=folder REPORTS=folder FLOW_HOME=... FLOW_DIR=flow \
#     PROJECT_DIR=. openroad -exit -no_init -threads N flow/eco.tcl
#
# repair: extraction, repairs, legalization and incremental global route; writes 5_eco_unrouted.odb.
# route:  detailed route, antenna check and fill, without the timer; writes 5_route_eco.odb.
# report: extraction of the ECO's routes and the report; 5_route.odb becomes the ECO's database.
# On run r11 one session that held the timer with two corners' parasitics and the router together
# peaked at 38.4 GB, above the full route's 36.3 GB. Figures, steps and notes pass from one session
# to the next in 5_eco_state.tcl. Where extraction finds no miss, the repair session keeps the
# routed database and the other two have nothing to do.
#
# The detailed router's own database is kept as 5_route_pre_eco.odb and .sdc.

set script [file normalize [info script]]

proc memory {} {
  set file [open /proc/self/status]
  set status [read $file]
  close $file
  regexp {VmRSS:\s+(\d+)} $status -> rss
  regexp {VmHWM:\s+(\d+)} $status -> peak
  return [list [expr {$rss / 1024}] [expr {$peak / 1024}]]
}

# Extraction session
# OpenRCX runs in a session of its own that reads only the database, so that its RC network never
# enters the database that this stage writes.
if {[info exists ::env(ECO_EXTRACT)]} {
  lassign $::env(ECO_EXTRACT) odb spef
  read_db $odb
  source $::env(FLOW_DIR)/plain_names.tcl
  plain_names
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  utl::info FLW 903 "Extraction peak memory [lindex [memory] 1] MB."
  exit
}

set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "repair"}]
if {$phase ni {repair route report}} {
  error "ECO_PHASE is $phase, not repair, route or report"
}
set results $::env(RESULTS)
set reports $::env(REPORTS)

# A second round repairs what the first round's own route broke
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round 2
if {$eco_round ni {1 2}} {
  error "ECO_ROUND is $eco_round, not 1 or 2"
}
set report_file [expr {$eco_round == 1 ? "5_eco.rpt" : "5_eco_round$eco_round.rpt"}]
# The global route stage's margin, as the plan's Timing section derives it
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 6}]

# Steps with their time and memory, for the log and the report
set steps {}
set step_start [clock seconds]
proc step {name {session_peak ""}} {
  global steps step_start
  set seconds [expr {[clock seconds] - $step_start}]
  lassign [memory] rss peak
  if {$session_peak ne ""} {
    set rss -
    set peak $session_peak
  }
  lappend steps [list $name $seconds $rss $peak]
  utl::info FLW 904 "Step $name: $seconds s, $rss MB resident, peak $peak MB."
  set step_start [clock seconds]
}

# Slack by corner, in ps
set figures {}
proc record_figures {label} {
  global figures
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set row {}
    foreach check {max min} {
      lappend row [expr {[sta::worst_slack_scene $scene $check] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]
    }
    dict set figures $label $corner $row
    utl::info FLW 905 [format "%s, %s: setup WNS %.1f ps, TNS %.2f ns; hold worst %.1f ps, TNS %.2f ns." \
      $label $corner {*}$row]
  }
  dict set figures $label misses [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  utl::info FLW 906 "$label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints miss."
  # Neither the Liberty nor the SDC sets a fanout limit, and the fanout count crashed in
  # CheckFanouts::check (signal 11) on run r7's routed database, so only slew and capacitance count.
  set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  dict set figures $label electrical $electrical
  utl::info FLW 916 "$label: [lindex $electrical 0] slew and [lindex $electrical 1] capacitance violations."
  lassign [lindex [clock_slews] 0] slew pin
  dict set figures $label clock_slew [list $slew [get_full_name $pin]]
  utl::info FLW 957 [format "%s: clock-pin slew at SS up to %.1f ps, at %s." $label $slew [get_full_name $pin]]
}

# Slew at the registers' clock pins, in ps at SS, worst first, as {slew pin} pairs; macros' clock
# pins are left out, as sign-off leaves them out of its clock-pin slew.
# Sign-off holds the clock pins to 60 ps of slew at TT, and this stage times SS and FF only. At
# release run r23's and run r24's sign-off, the clock pins with over 40 ps at TT had 1.15 to 1.44
# times that at SS (median 1.29), so 68 ps at SS is at most 59.1 ps at TT. On r24, 2 of 13,126 pins
# had 60.3 ps at TT, and 74.6 ps at SS.
proc clock_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    lappend slews [list [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}] $pin]
  }
  if {![llength $slews]} {
    error "no register clock pin found"
  }
  return [lsort -real -decreasing -index 0 $slews]
}

# Setup counts as missed below the gap between this extraction and sign-off's. On release run r23
# the ECO read +2.9 ps at SS after its second round where sign-off read -4.1 ps, a gap of 7 ps; that
# gap came from the constraints read before the parasitics and from reduced parasitics, both mended
# since, and on run r24's first round at the mended flow the ECO read +4.3 ps and sign-off +4.4 ps.
# A gap of 1 ps is kept.
set setup_gap 1
# A clock-pin slew at SS above the bar counts as a miss too (clock_slews says why).
set clock_slew_bar 68
proc violated {label} {
  global figures setup_gap clock_slew_bar
  if {[tcl::mathop::+ {*}[dict get $figures $label electrical]] > 0} {
    return 1
  }
  if {[lindex [dict get $figures $label clock_slew] 0] > $clock_slew_bar} {
    return 1
  }
  foreach corner {slow fast} {
    lassign [dict get $figures $label $corner] setup - hold -
    if {$setup < ($corner eq "slow" ? $setup_gap : 0) || $hold < 0} {
      return 1
    }
  }
  return 0
}

# Parasitics of the routed wires, read for each corner, since a single read left a block's hold at
# the fast corner 6 ps off sign-off's. Reducing them as they are read changed no figure of run r7
# and saved a gigabyte.
#
# With a script to run between, the parasitics are read twice: the script reads the constraints
# after the first read and the second read takes in the output loads that they set.
#
# The repair session reads them whole (reduce 0). A reduced net keeps only its driver's model,
# which the timer drops when a cell on the net changes, and the net is then timed on its pin loads
# alone: on run r24 the repair saw +12.1 ps at SS after sizing where its own database, read again
# from the same parasitics, had -19.4 ps, and its route read -18.2 ps. A whole net is reduced again
# for its new cells.
proc extract {odb {between ""} {reduce 1}} {
  global script
  set spef [file rootname $odb].spef
  set ::env(ECO_EXTRACT) [list $odb $spef]
  set output [exec openroad -exit -no_init -threads [ord::thread_count] $script 2>@ stderr]
  unset ::env(ECO_EXTRACT)
  puts $output
  if {![regexp {FLW-0903\] Extraction peak memory (\d+) MB} $output -> peak]} {
    error "extraction of $odb ended without its closing line"
  }
  step "extraction in its own session" $peak
  set how [expr {$reduce ? "-reduce" : ""}]
  foreach corner {slow fast} {
    read_spef {*}$how -corner $corner $spef
  }
  if {$between ne ""} {
    uplevel #0 $between
    foreach corner {slow fast} {
      read_spef {*}$how -corner $corner $spef
    }
  }
  file delete $spef
  step "read_spef for slow and fast"
}

# Worst setup slack at SS, in ps
proc worst_setup {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}

# Port budgets as sign-off counts them. The constraints take them from at_mean_arrival, the register
# whose clock arrives nearest the mean at every loaded corner at once, and sign-off times one corner a
# session, so its choice differs by corner. On release run r25's route this stage, with the slow and
# fast corners loaded, took alloc/free_map[267] (303.5 ps at SS), where sign-off took
# tracker/queue_invoke[888] at SS (306.6 ps) and tracker/lane_register[0].key_copy[2].key[2] at FF,
# and every input path read 3.1 ps better at SS than at sign-off. OpenSTA keeps one reference pin for
# a port's maximum and minimum delays, so the maximum delays count from the register chosen at SS
# and the minimum ones from the same register, shifted by how much later the register chosen at FF
# is clocked there. On r25's final database, with sign-off's parasitics, setup at SS read -1.44 ps
# here as at sign-off, and hold at FF +4.4 ps where sign-off read +3.8; the hold margin covers the
# 0.6 ps between them.

# The register whose rising clock arrival at one corner is nearest the mean of all registers there,
# as {label pin {corner seconds}}; the same choice as at_mean_arrival makes with that corner alone.
proc nearest_mean {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return {}
  }
  if {![dict exists $means $corner]} {
    error "nearest_mean: no corner $corner among [dict keys $means]"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin \
      [dict get $rising $name]]
  }
  if {![llength $ranked]} {
    error "nearest_mean: $name reaches no register upright at $corner"
  }
  return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 end]
}

# The words '-clock CLOCK -reference_pin PIN' for the register nearest the mean at the setup corner,
# with the hold corner's shift in ps kept in ::hold_shift(NAME): how much later the register nearest
# the mean at the hold corner is clocked there than this one.
proc corner_reference {clock setup_corner hold_corner name} {
  set setup [nearest_mean $clock $setup_corner]
  if {![llength $setup]} {
    set ::hold_shift($name) 0
    return [list -clock $clock]
  }
  lassign $setup label pin times
  lassign [nearest_mean $clock $hold_corner] hold_label - hold_times
  set shift [expr {([dict get $hold_times $hold_corner] - [dict get $times $hold_corner]) * 1e12}]
  set ::hold_shift($name) $shift
  utl::info FLW 929 [format "Port budgets of %s count from %s, nearest the mean at %s (%.1f ps there);\
    at %s, %s is nearest, %.1f ps later, and the minimum port delays shift by that." $clock $label \
    $setup_corner [expr {[dict get $times $setup_corner] * 1e12}] $hold_corner $hold_label $shift]
  return [list -clock $clock -reference_pin $pin]
}

# The project's SDC with the port budgets counted as sign-off counts them in its session of each
# corner: maximum delays from the register nearest the mean at the setup corner, minimum delays
# from the one nearest the mean at the hold corner, as a shift of the same reference.
proc corner_sdc {sdc setup_corner hold_corner out} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set calls [regexp -all {at_mean_arrival} $text]
  set references [regsub -all -line {^set (\w+) \[at_mean_arrival (\S+)\]$} $text \
    "set \\1 \[corner_reference \\2 $setup_corner $hold_corner \\1\]" text]
  set inputs [regsub -all -line {^(set_input_delay \{\*\}\$(\w+) -min) (\S+) } $text \
    {\1 [expr {\3 + $::hold_shift(\2)}] } text]
  set outputs [regsub -all -line {^(set_output_delay \{\*\}\$(\w+) -min) (\S+) } $text \
    {\1 [expr {\3 - $::hold_shift(\2)}] } text]
  if {!$references || $calls != $references || !$inputs || !$outputs} {
    error "corner_sdc: $sdc has $references references taken as 'set NAME \[at_mean_arrival CLOCK\]' of\
      $calls at_mean_arrival calls, $inputs minimum input delays and $outputs minimum output delays"
  }
  set file [open $out w]
  puts $file "# Written by flow/eco.tcl from $sdc: port budgets from the register nearest the mean clock"
  puts $file "# arrival at $setup_corner for the maximum delays and at $hold_corner for the minimum ones."
  puts -nonewline $file $text
  close $file
  utl::info FLW 955 "$out: $references references, $inputs minimum input and $outputs minimum output delays shifted."
}

# A checksum of the pins of every signal net with their cells' masters, places and orientations.
# Listed in full, these pins took 350 MB more on run r7.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [zlib crc32 [lsort $terms]]
  }
  return $pins
}

# Useful skew. Sizing gains nothing on a path whose cells are all SLVT already: on release run r25
# the input mem_req_ready reached tracker/mem_req_addr through 13 SLVT cells and stayed at -1.4 ps at
# SS, while those registers' own paths (to the output mem_req_addr) had over 200 ps to spare and
# their clock arrived 37 ps before the port budgets' reference register's. Each register that the
# setup repair leaves below the skew target, and whose own paths can pay for it with room to spare,
# gets a later clock: one buffer ahead of the clock pins of such registers on one clock net, and
# again on the next pass for any still short. On r25's final database with sign-off's parasitics,
# two passes put 5 BUFx2 ahead of 8 of these registers and took setup at SS from -1.4 to +6.2 ps.
# Hold repair follows, and times the moved clocks.

# Setup endpoints at SS below the target, as {pin cell slack}
proc setup_short {target} {
  set report [file join $::env(REPORTS) 5_eco_skew.rpt]
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format end \
    -slack_max $target > $report
  set found {}
  set endpoints 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) \((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin cell slack]} {
      incr endpoints
      lappend found [list $pin $cell $slack]
    }
  }
  close $file
  if {!$endpoints && [worst_setup] < $target} {
    error "useful skew: worst setup slack [worst_setup] ps, but no endpoint read from $report"
  }
  return $found
}

# A register is skewed only if the worst path from its outputs keeps room_margin ps after the
# shortfall. The buffer is BUFx2 ahead of up to 4 clock pins, BUFx4f up to 10 and BUFx6f beyond, in
# the Vt of the clock net's driver; a BUFx2 ahead of one to three pins gave 14 to 19 ps at SS.
proc useful_skew {target room_margin {passes 3}} {
  global skew_buffers skew_registers
  set left {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set groups {}
    set left {}
    foreach row [setup_short $target] {
      lassign $row name cell slack
      if {![string match *_ASAP7_* $cell] || ![regexp {^(.*)/D$} $name -> inst_name]} {
        lappend left $name
        continue
      }
      set inst [get_cells $inst_name]
      set launch 1e9
      foreach out [get_pins -of_objects $inst -filter "direction==output"] {
        set launch [expr {min($launch, [get_property $out slack_max])}]
      }
      set need [expr {$target - $slack}]
      set clock_pin [get_pins $inst_name/CLK]
      set net [get_nets -of_objects $clock_pin]
      if {$launch - $need < $room_margin || [llength $net] != 1} {
        utl::info FLW 952 [format "Useful skew: %s is %.1f ps short, but its own paths have %.1f ps." \
          $name $need $launch]
        lappend left $name
        continue
      }
      dict lappend groups [get_full_name $net] [list $clock_pin $need $launch $inst_name]
    }
    if {![dict size $groups]} {
      break
    }
    dict for {net members} $groups {
      set pins [lmap m $members {lindex $m 0}]
      set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] 0]
      set suffix SL
      if {$driver ne ""} {
        regexp {_ASAP7_75t_([A-Z]+)$} [get_property [$driver instance] ref_name] -> suffix
      }
      set count [llength $pins]
      set base [expr {$count <= 4 ? "BUFx2" : ($count <= 10 ? "BUFx4f" : "BUFx6f")}]
      incr skew_buffers
      insert_buffer -buffer_cell ${base}_ASAP7_75t_$suffix -load_pins $pins \
        -buffer_name eco_skew_$skew_buffers -net_name eco_skew_${skew_buffers}_net
      foreach m $members {
        dict set skew_registers [lindex $m 3] 1
      }
      utl::info FLW 953 [format "Useful skew pass %d: %s_ASAP7_75t_%s on %s ahead of %d clock pins, up to %.1f ps short\
        (%s)." $pass $base $suffix $net $count [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]] \
        [join [lmap m $members {lindex $m 3}] {, }]]
    }
    utl::info FLW 954 [format "Useful skew pass %d: setup at SS now %.1f ps." $pass [worst_setup]]
  }
  set left [lmap row [setup_short $target] {lindex $row 0}]
  if {[llength $left]} {
    utl::warn FLW 956 "Useful skew leaves [llength $left] endpoints below $target ps at SS:\
      [join [lrange $left 0 9] {, }]."
  }
  return $left
}

# Register pins within the hold margin, as the global route stage finds them; macro pins are left
# to repair_timing.
proc hold_misses {margin} {
  set report [file join $::env(REPORTS) 5_eco_hold.rpt]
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

proc write_report {notes} {
  global figures steps eco_round report_file
  set file [open [file join $::env(REPORTS) $report_file] w]
  puts $file "ECO round $eco_round on the routed database\n"
  puts $file [format "%-30s %-6s %15s %15s %17s %15s" database corner "setup WNS (ps)" "setup TNS (ns)" \
    "hold worst (ps)" "hold TNS (ns)"]
  dict for {label corners} $figures {
    foreach corner {slow fast} {
      puts $file [format "%-30s %-6s %15.1f %15.2f %17.1f %15.2f" $label $corner {*}[dict get $corners $corner]]
    }
  }
  puts $file ""
  dict for {label corners} $figures {
    lassign [dict get $corners misses] setup hold
    lassign [dict get $corners electrical] slew cap
    puts $file "$label: $setup setup and $hold hold endpoints miss; $slew slew and $cap capacitance violations"
    if {[dict exists $corners clock_slew]} {
      lassign [dict get $corners clock_slew] slew pin
      puts $file [format "%s: clock-pin slew at SS up to %.1f ps, at %s" $label $slew $pin]
    }
  }
  puts $file ""
  foreach note $notes {
    puts $file $note
  }
  puts $file ""
  puts $file [format "%-44s %8s %12s %9s" step seconds "resident MB" "peak MB"]
  foreach row $steps {
    puts $file [format "%-44s %8s %12s %9s" {*}$row]
  }
  close $file
}

# What one session hands to the next
set state_file [file join $reports 5_eco_state.tcl]
proc save_state {args} {
  global state_file figures steps
  set file [open $state_file w]
  puts $file "# ECO stage state, written by one session of the stage and read by the next"
  puts $file [list set figures $figures]
  puts $file [list set steps $steps]
  foreach name $args {
    upvar #0 $name value
    puts $file [list set ::$name $value]
  }
  close $file
}
proc load_state {} {
  global state_file
  if {![file exists $state_file]} {
    error "no $state_file: the ECO stage's repair session has not run"
  }
  uplevel #0 [list source $state_file]
}

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7

# Detailed route session
# On a routed block the route can stop with DRT-1231 on the pin of a net that the ECO never
# touched. Such nets lose their wires too, the database without them is written again as
# 5_eco_unrouted.odb, and the session ends with exit code 3, so that the route runs again in a
# new session: on release run r14 a second detailed_route in the same session, after the first had
# stopped on DRT-1231, left 179 violations (81 of them shorts between new and old wires) that none
# of its 64 passes worked on, and ended as if it had routed.
proc drc_count {} {
  set file [open $::env(REPORTS)/5_eco_route_drc.rpt]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
proc route_in_detail {} {
  set block [ord::get_db_block]
  set log [file join $::env(REPORTS) 5_eco_route.log]
  file delete $::env(REPORTS)/5_eco_route_drc.rpt
  utl::teeFileBegin $log
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS)/5_eco_route_drc.rpt -output_maze $::env(RESULTS)/maze.log \
      -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  } message]
  utl::teeFileEnd
  if {!$failed} {
    # A route that ends with violations is no route: the stage stops here.
    if {![file exists $::env(REPORTS)/5_eco_route_drc.rpt]} {
      error "detailed route wrote no violation report"
    }
    set count [drc_count]
    if {$count} {
      error "detailed route ended with $count violations (5_eco_route_drc.rpt)"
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
    # The router prints the database's own name, escapes included; a name without them is
    # tried second.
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
  write_db $::env(RESULTS)/5_eco_unrouted.odb
  utl::warn FLW 914 "DRT-1231: [dict size $nets] more nets ([join [dict keys $nets] {, }]) lose their\
    wires; 5_eco_unrouted.odb is written again for a new session."
  exit 3
}

if {$phase eq "route"} {
  load_state
  if {![file exists $results/5_eco_unrouted.odb]} {
    utl::info FLW 919 "No ECO database to route: the repair session kept the routed database."
    exit
  }
  read_db $results/5_eco_unrouted.odb
  if {![grt::have_routes]} {
    error "5_eco_unrouted.odb holds no global route guides"
  }
  # The router reads each segment of a wire at its layer's default width, not at its non-default
  # rule's, so on release run r14 it put 18 ECO and other wires 0.032 um from the 0.16 um clock trunk
  # on M6, where the spacing table asks for 0.072 um. A patch as wide as the rule over each such
  # segment makes the router see the trunk's real width. It must come before the session's first
  # router command, and it changes neither the layout's shapes nor the extracted parasitics.
  set patches 0
  foreach net [[ord::get_db_block] getNets] {
    set ndr [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$ndr eq "NULL" || $wire eq "NULL"} continue
    # skipped if patched and not rewritten since
    set mark [odb::dbIntProperty_find $net wide_patch_length]
    if {$mark ne "NULL" && [$mark getValue] == [$wire length]} continue
    set boxes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set seg [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $seg]} {
        set shape [$seg cget -shape]
        set layer [$seg cget -layer]
        set rule [$ndr getLayerRule $layer]
        if {[$shape isVia] || $rule eq "NULL" || [$rule getWidth] <= [$layer getWidth]} continue
        set p [$seg cget -point]
        lappend boxes $layer $rule [$p x] [$p y] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    if {![llength $boxes]} continue
    # appended: existing paths and vias keep their order and ids
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach {layer rule x y x0 y0 x1 y1} $boxes {
      $encoder newPath $layer [$net getWireType] $rule
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
      incr patches
    }
    $encoder end
    if {$mark eq "NULL"} {
      set mark [odb::dbIntProperty_create $net wide_patch_length 0]
    }
    $mark setValue [$wire length]
  }
  utl::info FLW 926 "$patches wide-wire patches on non-default-rule nets."
  step "detailed route session: load"
  source $::env(FLOW_DIR)/padding.tcl
  route_in_detail
  step "detailed route"
  for {set round 1} {$round <= 5 && [repair_antennas]} {incr round} {
    route_in_detail
    step "antenna repair and detailed route, round $round"
  }
  check_antennas -report_file $reports/5_eco_antennas.log
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
  # the platform's FILL_CELLS for the Vt flavours of ASAP7_USE_VT
  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  check_placement
  global_connect
  write_db $results/5_route_eco.odb
  step "fill and database written"
  save_state changes
  exit
}

source scripts/read_libraries.tcl

# Report session
if {$phase eq "report"} {
  load_state
  if {![file exists $results/5_route_eco.odb]} {
    if {[file exists $results/5_eco_unrouted.odb]} {
      error "5_eco_unrouted.odb has not been routed: the route session did not end"
    }
    utl::info FLW 959 "No ECO database to report: the repair session kept the routed database."
    exit
  }
  read_db $results/5_route_eco.odb
  set ::clock_tree_built 1
  read_sdc $results/5_route_eco.sdc
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  step "report session: load"
  extract $results/5_route_eco.odb
  record_figures "ECO routed"
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
  step "final report"
  # The database that this round started from is kept, and the ECO's takes its name.
  set kept [expr {$eco_round == 1 ? "5_route_pre_eco" : "5_route_eco_round[expr {$eco_round - 1}]"}]
  file rename -force $results/5_route.sdc $results/$kept.sdc
  file rename $results/5_route_eco.sdc $results/5_route.sdc
  file rename -force $results/5_route.odb $results/$kept.odb
  file rename $results/5_route_eco.odb $results/5_route.odb
  file delete $results/5_eco_unrouted.odb
  if {$eco_round < $last_round && [violated "ECO routed"]} {
    close [open $reports/5_eco_again w]
    lappend changes "The routed ECO still misses, so round [expr {$eco_round + 1}] follows."
  }
  write_report $changes
  exit
}

# Repair session
foreach old {5_eco_unrouted.odb 5_route_eco.odb 5_route_eco.sdc} {
  file delete $results/$old
}
file delete $state_file $reports/5_eco_again

read_db $results/5_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
source $::env(FLOW_DIR)/plain_names.tcl
set renamed [plain_names]
step load

# The constraints are read on the extracted parasitics, as sign-off reads them: the port budgets
# count from the register whose clock arrives nearest the mean, and read before the parasitics they
# took one chosen on pin loads alone. On run r24's detailed route that register was
# tracker/entry_state[0].key[20] (late arrival 305.0 ps at SS) where sign-off's order chose
# alloc/pending_handle[21] (303.4 ps), so every path from an input read 1.6 ps apart at SS; the
# error can be as large as the spread of the register clock arrivals. Read in this order, hold at
# FF on that database was -5.2 ps on 11 endpoints instead of -9.3 ps on 97, and the repair added
# 116 cells instead of 552 and ended at +12.1 ps setup at SS instead of +7.3. The register is the
# one chosen at SS, with the minimum delays shifted to the one chosen at FF (corner_sdc says why).
# global_route_pre.tcl takes the SDC's case analysis off scan_en, so it follows the SDC.
extract $results/5_route.odb {
  set ::clock_tree_built 1
  corner_sdc $::env(PROJECT_DIR)/constraints/func.sdc slow fast $::env(REPORTS)/5_eco_func.sdc
  read_sdc $::env(REPORTS)/5_eco_func.sdc
  set_propagated_clock [all_clocks]
  source $::env(FLOW_DIR)/global_route_pre.tcl
} 0
record_figures "detailed route"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
step report


if {![violated "detailed route"]} {
  utl::info FLW 907 "No setup or hold miss after extraction, so the routed database is kept as it is."
  if {$eco_round > 1} {
    write_report {"No miss: 5_route.odb is the previous round's database unchanged."}
    save_state
    exit
  }
  file copy -force $results/5_route.sdc $results/5_route_pre_eco.sdc
  file copy -force $results/5_route.odb $results/5_route_pre_eco.odb
  if {$renamed} {
    write_db $results/5_route.odb
    write_report [list "No miss: 5_route.odb is the detailed router's database with $renamed instances\
      and nets renamed without brackets."]
  } else {
    write_report {"No miss: 5_route.odb is the detailed router's database unchanged."}
  }
  save_state
  exit
}

# Repair
set block [ord::get_db_block]
remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
step "fillers removed, nets listed"

global_route -start_incremental
step "incremental global route started"

# Clock-pin slew: the clock gate or buffer that drives a clock pin over the bar at SS is sized up
# one step, and the slews are read again, five times at most. The clock tree stage gives each leaf
# of a gated clock an ICGx5 with up to 12 registers; the DC gates are stronger, at 0.70 um2 against
# 0.32. Sizing comes before the repairs, which then time the registers on their new clock arrivals.
set ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
set clock_resized {}
set clock_left {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set drivers {}
  foreach pair [clock_slews] {
    lassign $pair slew pin
    if {$slew <= $clock_slew_bar} {
      break
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} {
      error "clock pin [get_full_name $pin] has no driver"
    }
    dict set drivers [get_full_name [$driver instance]] [list [$driver instance] [get_full_name $pin]]
  }
  if {![dict size $drivers]} {
    break
  }
  set sized 0
  dict for {name driver} $drivers {
    lassign $driver sta_inst pin
    set inst [sta::sta_to_db_inst $sta_inst]
    regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base suffix
    set next ""
    foreach ladder $ladders {
      set at [lsearch -exact $ladder $base]
      if {$at >= 0 && $at + 1 < [llength $ladder]} {
        set next [lindex $ladder [expr {$at + 1}]]_$suffix
      }
    }
    if {$next eq ""} {
      dict set clock_left $name $pin
      continue
    }
    utl::info FLW 958 "Clock pin $pin: its driver $name goes from [[$inst getMaster] getName] to $next."
    replace_cell $sta_inst $next
    dict set clock_resized $name $next
    incr sized
  }
  if {!$sized} {
    break
  }
}
foreach {name pin} $clock_left {
  utl::warn FLW 927 "Clock pin $pin stays over $clock_slew_bar ps at SS: its driver $name has no larger size here."
}
lassign [lindex [clock_slews] 0] slew pin
utl::info FLW 928 [format "%d clock drivers sized up; clock-pin slew at SS now up to %.1f ps, at %s." \
  [dict size $clock_resized] $slew [get_full_name $pin]]
step "clock-pin slew"

# Slew and capacitance on the extracted wires. Run r7's extracted slews at SS were up to 115 ps over
# the limit where the global-route estimate had none; the margin covers the difference between this
# extraction and sign-off's.
# The resizer has no wire estimate for the nets that it makes here, only pin loads, so it drove the
# long wires of release run r14 with BUFx2, and 47 pins on them broke the slew limit at SS once
# routed (up to 862 ps). Its buffers are kept to BUFx6f and up. Setting a parasitics source for the
# new nets is no way out: with one, the resizer rebuilt every net from its estimate, and all 92,501
# nets of r14's database would have lost their wires.
set weak_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_* BUFx5_ASAP7_75t_*}
set_dont_use $weak_buffers
repair_design -slew_margin 5 -cap_margin 5 -verbose
unset_dont_use $weak_buffers
step "design repair"

# The router takes its routes of unchanged nets from the guides, and on run r7 these missed pins
# that straddle a routing cell's edge (tracker/_07342_ and tracker/net15981), so rebuffering stopped
# with RSZ-0074. Setup is repaired by sizing and threshold voltage, which keep every net.
# The margin covers the difference between the global router's estimate of a changed net and its
# detailed route (about 2 ps on r23), and the gap to sign-off's timing.
# Pin swaps are left out, since a swapped pin takes another net's place in the parasitics. One
# call stopped at -7.0 ps on run r24's route and a second reached +4.2 ps, so the repair runs again
# while it gains.
# The target is kept at 12 ps, as before the gap fell from 7 to 1 ps: on r24 the repair stopped at
# +4.2 ps short of it, and a lower target would only have it stop sooner.
set setup_target 12
set setup_before [worst_setup]
for {set pass 1} {$pass <= 4} {incr pass} {
  repair_timing -setup -setup_margin $setup_target -repair_tns 10 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -verbose
  set setup_after [worst_setup]
  utl::info FLW 924 [format "Setup repair pass %d: %.1f ps to %.1f ps at SS." $pass $setup_before $setup_after]
  if {$setup_after >= $setup_target || $setup_after < $setup_before + 0.5} {
    break
  }
  set setup_before $setup_after
}
step "setup repair"

# Useful skew for what sizing leaves below the target (useful_skew says why). The target leaves
# room for the route: on release run r25 the ECO's first round read +4.2 ps before its route and
# +1.8 ps after it.
set skew_target 8
set skew_buffers 0
set skew_registers {}
set skew_left [useful_skew $skew_target 20]
step "useful skew"

# Hold, in bulk rounds first, as in the global route stage: each round puts one buffer on every
# register pin within the margin, and skips a pin whose setup slack could not pay for it. On run
# r7's routed database repair_timing alone fixed about 20 endpoints a minute, and it stopped at its
# buffer limit (RSZ-0060) with the worst endpoint unchanged, so it only takes what the rounds leave.
set hold_buffers 0
set setup_bound {}
set unmatched {}
# A pin short by more than 15 ps gets the platform's hold buffer HB4xp67 (34 ps at FF and 67 ps at
# SS into a light load in the Liberty tables, against 13 ps at FF for BUFx2), if its setup slack can
# pay twice the SS delay: on run r7's database five rounds of BUFx2 alone took the worst scan link only from -91.4 to
# -73.8 ps with 14,315 buffers. The platform keeps the xp cells out of synthesis and repair; here
# they are named one at a time.
set delay_cell HB4xp67_ASAP7_75t_R
set delay_cells 0
for {set round 1} {$round <= 5} {incr round} {
  set chosen {}
  set misses [hold_misses $hold_margin]
  foreach name $misses {
    if {[catch {get_pins $name} pin] || [llength $pin] != 1} {
      utl::warn FLW 915 "Hold: no single pin $name."
      dict set unmatched $name 1
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 35} {
      dict set setup_bound $name 1
      continue
    }
    set cell BUFx2_ASAP7_75t_R
    if {[get_property $pin slack_min] < $hold_margin - 15 && $setup > 150} {
      set cell $delay_cell
    }
    lappend chosen [list $pin $cell]
  }
  utl::info FLW 908 "Hold round $round: [llength $misses] register pins within $hold_margin ps,\
    [llength $chosen] get a buffer."
  if {![llength $chosen]} {
    break
  }
  foreach choice $chosen {
    lassign $choice pin cell
    incr hold_buffers
    if {$cell eq $delay_cell} {
      incr delay_cells
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_${hold_buffers}_net
  }
}
utl::info FLW 918 "$hold_buffers hold buffers in the bulk rounds, $delay_cells of them $delay_cell."
step "hold buffers on $hold_buffers pins"

# The buffer limit ends repair_timing with RSZ-0060, which leaves what it has inserted in place.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
  if {$message ne "RSZ-0060"} {
    error $message
  }
  utl::warn FLW 917 "Hold repair stopped at its buffer limit (RSZ-0060)."
}
step "hold repair"

# Only new and resized cells may move, so unchanged cells are locked around the legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step "detailed placement"

set added 0
set resized 0
set added_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]

# Every net whose pins changed or moved loses its wires, so that the detailed router routes it again.
set rerouted 0
dict for {name terms} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set changes [list \
  "$added cells added ($hold_buffers of them in the bulk hold rounds), $resized resized, $removed removed." \
  "Added by master: [join [lsort -stride 2 -index 1 -integer -decreasing $added_masters] {, }]." \
  "[dict size $setup_bound] hold endpoints left for want of setup slack,\
    [dict size $unmatched] for want of a single pin." \
  "$rerouted nets lose their wires." \
  "Useful skew: $skew_buffers clock buffers ahead of [dict size $skew_registers] registers\
    ([join [dict keys $skew_registers] {, }]); [llength $skew_left] endpoints left below $skew_target ps at SS." \
  "[dict size $clock_resized] clock drivers sized up for clock-pin slew\
    ([join [lmap {name master} $clock_resized {string cat "$name to $master"}] {, }]);\
    [dict size $clock_left] left over the bar."]
foreach line $changes {
  utl::info FLW 909 $line
}
step "wires of changed nets destroyed"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_eco_congestion.rpt
step "incremental global route ended"
record_figures "ECO repair, not yet routed"
step "report after repair"

# The trunk nets' guides below M6 cut to their pins, as in the global route stage, for the ECO's
# detailed route of any trunk net whose wires it rerouted (on release run r15 the ECO's routes
# added about 47 um of trunk wire off M6 and M7); trunk_guides.tcl says why.
source $::env(FLOW_DIR)/trunk_guides.tcl
cut_trunk_guides

write_db $results/5_eco_unrouted.odb
write_sdc -no_timestamp $results/5_route_eco.sdc
step "database written"

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"} {
  set note "Stopped before detailed route (ECO_STOP_BEFORE_ROUTE=1): 5_route.odb is unchanged, and\
    the repaired database without its new routes is 5_eco_unrouted.odb."
  utl::warn FLW 913 $note
  write_report [concat $changes [list $note]]
  save_state changes
  exit
}
save_state changes
