# Constraint check of one mode: every object query matches, and check_setup is clean.
# Run as CHECK_ODB=... CHECK_SDC=... openroad -exit -no_init flow/check_constraints.tcl

# Object queries with a pattern that matches nothing stop the reading.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::loose_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        set patterns $word
      }
    }
    if {"-quiet" ni $flags} {
      foreach pattern $patterns {
        if {![llength [::loose_COMMAND {*}$flags -quiet $pattern]]} {
          puts "CONSTRAINTS FAIL: COMMAND $pattern matches nothing"
          exit 1
        }
      }
    }
    return [uplevel 1 [list ::loose_COMMAND {*}$args]]
  }]
}

read_db $::env(CHECK_ODB)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

read_sdc $::env(CHECK_SDC)

sta::redirect_string_begin
set clean [check_setup -verbose]
set report [sta::redirect_string_end]
if {!$clean} {
  puts $report
  puts "CONSTRAINTS FAIL [file tail $::env(CHECK_SDC)]: check_setup"
  exit 1
}
puts "CONSTRAINTS PASS [file tail $::env(CHECK_SDC)]"
