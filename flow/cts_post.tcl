# After the tree: port budgets against the built tree, then timing repair

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
