# Reserved M7 tracks and the supply check

# One M7 track in four is kept free for the shader core's own wiring, across the whole block.
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
set track 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$track % 4 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr track
}
utl::info FLW 960 "Reserved $reserved M7 tracks."

source $::env(FLOW_DIR)/checks.tcl
check_supplies floorplan
