# After global placement: scan chains, then the stops

# The pin channels' partial blockages (macros.tcl) are for global placement only. Detailed
# placement's row check counts each fixed cell under one as outside the rows (DPL-0004 on the
# channels' 1,248 end caps in run r20), so they go before any legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies floorplan
check_constrained
estimate_parasitics -placement
