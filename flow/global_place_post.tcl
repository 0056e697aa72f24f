# After global placement: scan chains, then the stops

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies floorplan
check_constrained
estimate_parasitics -placement
