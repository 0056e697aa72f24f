# Slew at SS on the global route's estimate against the extracted routed database, pin by pin
# Run from the project folder, once for each side, then compare the two lists:
#   SIDE=estimate ODB=.../5_1_grt.odb OUT=estimate.txt FLOW_HOME=... FLOW_DIR=flow openroad -exit -no_init -threads 4 scripts/slew_ratio.tcl
#   SIDE=extracted ODB=.../5_route_pre_eco.odb OUT=extracted.txt ... scripts/slew_ratio.tcl
#   python3 scripts/slew_ratio.py estimate.txt extracted.txt
# Each list holds every load pin whose slew at SS is 100 ps or more, with its slew in ps.

source scripts/read_libraries.tcl
set side $::env(SIDE)
if {$side ni {estimate extracted}} {
  error "SIDE is $side, not estimate or extracted"
}

read_db $::env(ODB)
source $::env(FLOW_DIR)/plain_names.tcl
plain_names
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if {$side eq "estimate"} {
  # A saved database holds the guides but not the router's state, so the route is made again.
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MAX_ROUTING_LAYER) M7
  source $::env(FLOW_DIR)/global_route_pre.tcl
  global_route -allow_congestion -congestion_iterations 5
  estimate_parasitics -global_routing
} else {
  set spef [file rootname $::env(OUT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
}

# slews of 100 ps and more, as violations of a temporary limit
set_max_transition 100 [current_design]
set report [file rootname $::env(OUT)].rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set out [open $::env(OUT) w]
set count 0
foreach line $lines {
  if {[regexp {^(\S+)\s+100\.00\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
    puts $out "$pin $slew"
    incr count
  } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^(Pin\s+Limit|-+$)} $line]} {
    error "unparsed line in $report: $line"
  }
}
close $out
if {$count != [sta::max_slew_violation_count]} {
  error "$count pins read from $report, where the timer counts [sta::max_slew_violation_count]"
}
utl::info FLW 949 "$side: $count load pins at 100 ps or more at SS written to $::env(OUT)."
