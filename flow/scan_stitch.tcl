# Scan stitching by placement: chains 0 to 6 on core_clk, chain 7 on reg_clk

set block [ord::get_db_block]

# The port that clocks a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flop whose D the output of this flop reaches through buffers and inverters alone.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      return ""
    }
    set sink [lindex $sinks 0]
    set master [[$sink getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$sink getMTerm] getName] eq "D"} {
      return [$sink getInst]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return ""
    }
    set net "NULL"
    foreach iterm [[$sink getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# scan flops by clock
set flops {core_clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FLW 981 "[$inst getName] is clocked from '$port', not core_clk or reg_clk."
  }
  dict lappend flops $port $inst
}

# A synchronizer's first stage is followed in its chain by its second stage, so that the first
# stage feeds nothing else and no chain ends on it.
set followers {}
foreach inst [concat [dict get $flops core_clk] [dict get $flops reg_clk]] {
  if {[string match *first_stage* [$inst getName]]} {
    set second [next_flop $inst]
    if {$second eq ""} {
      utl::error FLW 982 "No second stage found after [$inst getName]."
    }
    dict set followers $inst $second
  }
}

# Flops in a snake over bands of 10.8 um, west to east in even bands and east to west in odd ones.
proc snake {insts followers} {
  set followed [dict values $followers]
  set keyed {}
  foreach inst $insts {
    if {$inst in $followed} {
      continue
    }
    set box [$inst getBBox]
    set band [expr {int(([$box yMin] + [$box yMax]) / 2 / 10800)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    if {[dict exists $followers $inst]} {
      lappend ordered [dict get $followers $inst]
    }
  }
  return $ordered
}

# The port's own net, or a new one for a port without any.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The QN net of a flop, made if QN was unused.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Chain from scan_in[chain] through the flops to scan_out[chain].
proc stitch {chain insts} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The wire to scan_out can cross the die, so a buffer beside the last flop drives it and the
  # flop's functional output keeps its own short load.
  set last [lindex $insts end]
  set scan_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_driver_$chain"]
  $scan_driver setLocation {*}[$last getLocation]
  $scan_driver setPlacementStatus PLACED
  [$scan_driver findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_out_driver_${chain}_net"]
  [$scan_driver findITerm Y] connect $previous

  # scan_out: its port buffer, or the port itself, moves from the tie cell to the chain
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $out_net
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
  }
  foreach iterm [$tie_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 &&
        [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 983 "Scan chain $chain: [llength $insts] flops, [[lindex $insts 0] getName] to [[lindex $insts end] getName]."
}

# seven core chains of about equal length, one register chain
set core_order [snake [dict get $flops core_clk] $followers]
set length [expr {int(ceil([llength $core_order] / 7.0))}]
set chains {}
set current {}
foreach inst $core_order {
  lappend current $inst
  if {[llength $current] >= $length && ![dict exists $followers $inst] && [llength $chains] < 6} {
    lappend chains $current
    set current {}
  }
}
lappend chains $current
for {set chain 0} {$chain < 7} {incr chain} {
  stitch $chain [lindex $chains $chain]
}
stitch 7 [snake [dict get $flops reg_clk] $followers]
