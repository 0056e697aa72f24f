# After the tree: macro clock buffers, port budgets against the built tree, then timing repair

source $::env(FLOW_DIR)/clock_balance.tcl

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk

repair_timing_helper
detailed_placement
check_placement -verbose
