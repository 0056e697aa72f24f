# Macro placement from the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Instances of a master, as {name instance} pairs sorted by name.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# The one instance among pairs whose name matches every pattern.
proc pick {pairs args} {
  set chosen {}
  foreach pair $pairs {
    set name [lindex $pair 0]
    set matches 1
    foreach pattern $args {
      if {![regexp -nocase $pattern $name]} {
        set matches 0
      }
    }
    if {$matches} {
      lappend chosen $pair
    }
  }
  if {[llength $chosen] != 1} {
    utl::error FLW 911 "Expected one macro matching $args, found [llength $chosen]: [lmap pair $pairs {lindex $pair 0}]"
  }
  return [lindex $chosen 0 0]
}

# Width and height of a master in um.
proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Lower edges go down to the 48 nm grid from the die origin, which puts every macro pin on an M4 track,
# and left edges on the 54 nm site grid.
proc place {name x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

set banks [macros_of fakeram7_256x256]
set index [macros_of fakeregfile_128x64]
set fields [macros_of fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $index] != 5 || [llength $fields] != 2} {
  utl::error FLW 910 "Expected 4 fakeram7_256x256, 5 fakeregfile_128x64 and 2 fakeregfile_64x64 macros."
}

# south band: ray0 (pins east), pin channel, hit0 (pins west), then ray1 (pins east), pin channel,
# hit1 (pins west). hit0's east face and ray1's west face have no pins and abut: a channel between
# them could only take cells whose nets leave it across an SRAM or by its north mouth (release run
# r15's worst slew nets ran from there). The 14 um that it took widens the two pin channels, each of
# which serves both facing SRAMs' pins and the bank logic behind them (the plan's Bank row says
# how they are sized).
lassign [size_of fakeram7_256x256] sram_width
set pin_channel 21.0
set west_strip 22.0
set x [expr {$core_left + $west_strip}]
foreach bank {0 1} {
  place [pick $banks "bank\\D*$bank" ray] $x $core_bottom MY
  set x [expr {$x + $sram_width + $pin_channel}]
  place [pick $banks "bank\\D*$bank" hit] $x $core_bottom R0
  set x [expr {$x + $sram_width}]
}

# Each pin channel is open to the bank logic at its faces but would take cells of every unit at
# the block's density, and their nets could leave only by the north mouth or over an SRAM. A
# partial blockage holds global placement there to 30% (the plan's Bank row); detailed placement
# ignores it, so repair and hold buffers still land beside the pins.
set channel_density 30
foreach bank {0 1} {
  set ray [[ord::get_db_block] findInst [pick $banks "bank\\D*$bank" ray]]
  set hit [[ord::get_db_block] findInst [pick $banks "bank\\D*$bank" hit]]
  set blockage [odb::dbBlockage_create $block [[$ray getBBox] xMax] [[$ray getBBox] yMin] \
    [[$hit getBBox] xMin] [[$hit getBBox] yMax]]
  $blockage setMaxDensity $channel_density
}

# south-east: two stacks of two index macros around one channel
set index_channel 14.0
lassign [size_of fakeregfile_128x64] regfile_width index_height
set stacks [lmap pair $index {if {[regexp -nocase park [lindex $pair 0]]} continue; lindex $pair 0}]
if {[llength $stacks] != 4} {
  utl::error FLW 912 "Expected four index macros besides the park macro: $stacks"
}
set west_stack [expr {$x}]
set east_stack [expr {$x + $regfile_width + $index_channel}]
place [lindex $stacks 0] $west_stack $core_bottom MY
place [lindex $stacks 1] $west_stack [expr {$core_bottom + $index_height}] MY
place [lindex $stacks 2] $east_stack $core_bottom R0
place [lindex $stacks 3] $east_stack [expr {$core_bottom + $index_height}] R0

# north band, east: launch fields and park in a column against the north edge, pins west,
# leaving a strip for the memory interface along the east edge
set memory_strip 16.0
lassign [size_of fakeregfile_64x64] field_width field_height
set column [expr {$core_right - $memory_strip - $field_width}]
set top [expr {floor(($core_top - $field_height) / 0.048) * 0.048}]
place [lindex $fields 0 0] $column $top R0
place [lindex $fields 1 0] $column [expr {$top - $field_height}] R0
place [pick $index park] $column [expr {$top - $field_height - $index_height}] R0
