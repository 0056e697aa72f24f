# After detailed placement: every cell on the grid

source $::env(FLOW_DIR)/checks.tcl
check_supplies
