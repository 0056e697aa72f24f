# Macro keep-outs, once the macro placer has passed over the fixed macros

# An instance halo holds its widths (left, bottom, right, top), not a box.
set halo [expr {round(1.08 * 1000)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

source $::env(FLOW_DIR)/checks.tcl
check_macros
