# Worst setup and hold paths of the placed database at both corners
# Run as: ODB=placed.odb SDC=constraints/func.sdc openroad -exit -no_init scripts/placed_timing.tcl

source scripts/read_libraries.tcl

read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
