# Clock tree insertion delay and skew at the SS, TT and FF corners
# Run as: ODB=4_cts.odb SDC=constraints/func.sdc openroad -exit -no_init -threads 2 scripts/clock_report.tcl

# Without CORNER we run the script again once per corner, because latencies from several corners
# in one session mix.
if {![info exists ::env(CORNER)]} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS TT FF}}]
  set summary {}
  set failed 0
  foreach corner $corners {
    set ::env(CORNER) $corner
    set start [clock seconds]
    set status [catch {exec openroad -exit -no_init -threads [ord::thread_count] [file normalize [info script]] 2>@1} output]
    set seconds [expr {[clock seconds] - $start}]
    regsub {\nchild process exited abnormally$} $output {} output
    puts $output
    set line [lsearch -inline -regexp [split $output \n] {^corner \S+ }]
    if {$line eq ""} { set line "corner $corner gave no result" }
    lappend summary "$line, ${seconds} s"
    if {$status} { set failed 1 }
  }
  puts "\nSummary"
  puts [join $summary \n]
  puts [expr {$failed ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
  exit $failed
}

# libraries of the corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { error "unknown corner $corner, use SS, TT or FF" }
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $nldm/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $library] != 1} { error "no single $kind $vt $corner library in $nldm" }
    read_liberty $library
  }
}
# The macro models have one corner only, so their pin capacitance is the same at all three corners.
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $nldm/$macro.lib
}

# design and constraints
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# macro clock pins
set macro_pins {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  switch -glob $master {
    fakeram7_256x256 { set names {clk} }
    fakeregfile_* { set names {rclk wclk} }
    default { continue }
  }
  foreach name $names {
    set iterm [$instance findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$instance getName]/$name is not connected" }
    lappend macro_pins $iterm
  }
}
if {![llength $macro_pins]} { error "no macro clock pin found" }

# Move one macro clock pin onto the output net of a clock gate, in memory only, to show that
# the gate check fails.
if {[info exists ::env(GATE_MACRO)] && $::env(GATE_MACRO)} {
  set gates {}
  foreach instance [$block getInsts] {
    if {[string match ICG* [[$instance getMaster] getName]]} { lappend gates [$instance getName] }
  }
  if {![llength $gates]} { error "no clock gate to rewire a macro behind" }
  set gated_net [[[$block findInst [lindex [lsort $gates] 0]] findITerm GCLK] getNet]
  set iterm [lindex $macro_pins 0]
  $iterm disconnect
  $iterm connect $gated_net
  puts "rewired [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$gated_net getName]"
}

# parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  close [file tempfile spef /tmp/clock_report.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extraction"
} else {
  # Clock nets above the leaves may only be routed on M6 and M7, so they are estimated on M6
  # rather than at the platform's 51 ohm/um clock default.
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "placement estimate, clock nets above the leaves on M6"
}
sta::worst_slack_cmd max

# Late arrival in ps of a rising edge at the pin, from the rising edge of each clock, as a dict by clock.
proc rise_arrivals {pin} {
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} { dict set arrivals $clock $time }
  }
  $paths finish
  return $arrivals
}

# sinks
# Register clock pins come from the timing graph, macro pins from the netlist. A pin counts as a
# sink of every clock that arrives at it. Clock gate inputs are listed too, but they are not sinks:
# the edge goes on through the gate to its registers, which are. They are reported on a row of
# their own and count towards neither insertion nor skew.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fake* [get_property [$pin instance] ref_name]]} {
    dict set sinks $pin register
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  dict set sinks [$cell find_pin CLK] gate
}
foreach iterm $macro_pins {
  dict set sinks [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] macro
}

# arrivals from the clock ports
set port_arrival {}
foreach clock {core_clk reg_clk} {
  set port [sta::find_pin $clock]
  if {$port eq "NULL"} { error "no port $clock" }
  set time [rise_arrivals $port]
  if {![dict exists $time $clock]} { error "no propagated $clock arrival at its port" }
  dict set port_arrival $clock [dict get $time $clock]
}
set latency {core_clk {} reg_clk {}}
set unclocked {}
dict for {pin kind} $sinks {
  set arrivals [rise_arrivals $pin]
  if {![dict size $arrivals]} { lappend unclocked "$kind [get_full_name $pin]" }
  dict for {clock time} $arrivals {
    if {![dict exists $port_arrival $clock]} continue
    dict lappend latency $clock [list [expr {$time - [dict get $port_arrival $clock]}] $kind [get_full_name $pin]]
  }
}

# macro pins behind a clock gate
set gated {}
dict for {pin kind} $sinks {
  if {$kind ne "macro"} continue
  set name [get_full_name $pin]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp { core_clk \^ \(clock prop\)} [$path tag]]} {
    lappend gated "$name has no core_clk path"
    continue
  }
  set start ""
  set cells {}
  foreach step [$path pins] {
    if {[$step is_top_level_port]} {
      set start [get_full_name $step]
    } elseif {[string match ICG* [get_property [$step instance] ref_name]]} {
      lappend cells [get_full_name [$step instance]]
    }
  }
  if {$start ne "core_clk"} { lappend gated "$name is not reached from the core_clk port" }
  foreach cell [lsort -unique $cells] { lappend gated "$name is behind clock gate $cell" }
}

# figures
proc spread {entries} {
  if {![llength $entries]} { return {- - 0} }
  set sorted [lsort -real -index 0 $entries]
  set last [lindex $sorted end 0]
  return [list [format %.1f $last] [format %.1f [expr {$last - [lindex $sorted 0 0]}]] [llength $entries]]
}
set core [dict get $latency core_clk]
lassign [spread [lsearch -all -inline -index 1 -not $core gate]] insertion skew count
lassign [spread [lsearch -all -inline -index 1 $core register]] register_insertion register_skew register_count
lassign [spread [lsearch -all -inline -index 1 $core gate]] gate_insertion gate_skew gate_count
lassign [spread [lsearch -all -inline -index 1 $core macro]] macro_insertion macro_skew macro_count
lassign [spread [dict get $latency reg_clk]] reg_insertion reg_skew reg_count

# verdict
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80}]
set failures {}
if {!$count} { lappend failures "no core_clk sink" }
if {$count && $insertion > $insertion_limit} { lappend failures "insertion $insertion ps over $insertion_limit ps" }
if {$count && $skew > $skew_limit} { lappend failures "skew $skew ps over $skew_limit ps" }
if {$macro_count != [llength $macro_pins]} {
  lappend failures "core_clk reaches $macro_count of [llength $macro_pins] macro clock pins"
}
foreach entry $unclocked { lappend failures "no clock at $entry" }
foreach entry $gated { lappend failures $entry }

puts "\nCorner $corner, parasitics from $parasitics"
puts "Insertion is the latest arrival of the rising core_clk edge at a sink, from the core_clk port, and"
puts "skew is the latest minus the earliest. Both use late arrivals with the constraints' derates."
puts "Clock gate inputs are shown apart and count towards neither."
puts [format "%-14s %6s %12s %8s" group sinks insertion skew]
foreach {group sinks_count group_insertion group_skew} [list \
    "core_clk" $count $insertion $skew \
    "  registers" $register_count $register_insertion $register_skew \
    "  gate inputs" $gate_count $gate_insertion $gate_skew \
    "  macros" $macro_count $macro_insertion $macro_skew \
    "reg_clk" $reg_count $reg_insertion $reg_skew] {
  puts [format "%-14s %6s %12s %8s" $group $sinks_count $group_insertion $group_skew]
}

puts "\nMacro clock pins"
foreach entry [lsort -real -decreasing -index 0 [lsearch -all -inline -index 1 $core macro]] {
  puts [format "%8.1f  %s" [lindex $entry 0] [lindex $entry 2]]
}
set sorted [lsort -real -decreasing -index 0 [lsearch -all -inline -index 1 -not $core gate]]
puts "\nLatest core_clk sinks"
foreach entry [lrange $sorted 0 4] { puts [format "%8.1f  %-8s %s" {*}$entry] }
puts "Earliest core_clk sinks"
foreach entry [lrange [lreverse $sorted] 0 4] { puts [format "%8.1f  %-8s %s" {*}$entry] }

puts ""
foreach failure $failures { puts "FAIL $failure" }
puts [format "corner %s: core_clk insertion %s ps, skew %s ps (registers %s, macros %s), macro gate faults %d, reg_clk insertion %s ps, skew %s ps, %s" \
  $corner $insertion $skew $register_skew $macro_skew [llength $gated] $reg_insertion $reg_skew \
  [expr {[llength $failures] ? "FAIL" : "PASS"}]]
exit [expr {[llength $failures] ? 1 : 0}]
