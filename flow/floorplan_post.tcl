# After the floorplan: scan flops, then both modes' constraints on the synthesized netlist

source $::env(FLOW_DIR)/scan_replace.tcl

foreach mode {func shift} {
  set log $::env(LOG_DIR)/2_1_constraints_$mode.log
  set failed [catch {
    exec env CHECK_ODB=$::env(RESULTS_DIR)/1_synth.odb CHECK_SDC=$::env(PROJECT_DIR)/constraints/$mode.sdc \
      LIB_FILES=$::env(SLOW_LIB_FILES) openroad -exit -no_init -threads 1 $::env(FLOW_DIR)/check_constraints.tcl \
      > $log 2>@1
  }]
  catch {puts [exec grep -E "^CONSTRAINTS|^Warning|^  " $log]}
  if {$failed} {
    utl::error FLW 925 "The $mode constraints fail the check, see $log."
  }
}
