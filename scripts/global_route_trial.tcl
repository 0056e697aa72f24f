# Global route of a clock-tree database with congestion allowed, for the overflow map and timing
# Run as: ODB=4_cts.odb OUT=folder FLOW_HOME=... FLOW_DIR=flow openroad -exit -no_init scripts/global_route_trial.tcl

source scripts/read_libraries.tcl

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the flow's routing settings
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(FLOW_DIR)/global_route_pre.tcl

# Five rounds of congestion repair, then whatever overflow is left is reported. GRT_ARGS adds
# options, such as -use_cugr for the other router.
set extra [expr {[info exists ::env(GRT_ARGS)] ? $::env(GRT_ARGS) : ""}]
global_route -allow_congestion -congestion_iterations 5 -verbose {*}$extra \
  -congestion_report_file $::env(OUT)/congestion.rpt
write_db $::env(OUT)/5_1_grt_trial.odb

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
