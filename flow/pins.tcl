# Pin placement by interface and side

# Ports named base or base[bit], ordered by base and then by bit.
proc ordered_ports {bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 901 "No port matches $base."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# One group along an edge, from start in steps of pitch (um), each pin on a track of its layer.
proc place_group {bases edge layer start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set track_origin [expr {[lindex $tracks 0] / 1000.0}]
  set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 1000.0}]

  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  if {$edge in {west east}} {
    set size [list 0.3 $width]
  } else {
    set size [list $width 0.3]
  }

  set position $start
  foreach name [ordered_ports $bases] {
    set along [expr {$track_origin + round(($position - $track_origin) / $track_pitch) * $track_pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {[$die xMax] / 1000.0}] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr {[$die yMax] / 1000.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# southwest corner: clocks, resets and the register port
# core_clk starts at 3.6 um: at 3.0 um (release run r15) its M4 pin lay under the first M6 strap pair
# (2.673 to 3.345 um), so its stack ran past the pin-access bound to the first free M6 track.
place_group {core_clk core_rst_n reg_clk reg_rst_n} west M4 3.6 1.92
place_group {csr_req csr_ack csr_write csr_addr csr_wdata csr_rdata} west M4 12.0 0.48

# south, beside the southwest corner: scan
place_group {scan_en scan_in scan_out} south M5 3.0 0.96

# west: traversal
place_group {trav_valid trav_ready trav_data trav_handle_valid trav_handle} west M4 104.0 0.144

# north: shader, invoke and launch, west to east
place_group {shader_req_valid shader_req_ready shader_req_data shader_rsp_valid shader_rsp_data} north M5 24.0 0.192
place_group {invoke_valid invoke_ready invoke_data0 invoke_data1} north M5 100.0 0.192
place_group {launch_valid launch_ready launch_data0 launch_data1} north M5 150.0 0.192

# east: memory
place_group {mem_req_valid mem_req_ready mem_req_addr mem_req_tag mem_rsp_valid mem_rsp_tag mem_rsp_data} east M4 104.0 0.24

# every port placed
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Port [$bterm getName] has no place."
  }
}
