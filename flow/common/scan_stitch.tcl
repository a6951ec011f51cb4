# Scan chain stitch by location, after global placement
# SCAN_CHAINS lists {clock scan_in scan_out} for each chain. A chain takes
# every SDFH whose clock pin traces back (through buffers and clock gates)
# to that clock port, so no chain crosses clock domains. The chain runs out
# and back in a U: a line through its two ports splits the flops in two,
# the first half is swept away from the ports in bands of SCAN_BAND_UM and
# the second half back towards them, so both ends sit next to their ports
# and each SI wire stays short. SDFH has QN alone, so the chain inverts at
# every flop.
set block [ord::get_db_block]
set band $::env(SCAN_BAND_UM)
set dbu [$block getDbUnitsPerMicron]

proc clock_root {iterm} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Net that a port reaches behind its input buffers
proc port_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Drive an output port (or its output buffer) from a net, and remove the
# tie cell that drove it before
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set target ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set target [$inst findITerm A]
      }
    }
  }
  if {$target eq ""} {
    $bterm disconnect
    $bterm connect $net
    set dangling $old
  } else {
    set dangling [$target getNet]
    $target disconnect
    $target connect $net
  }
  if {[llength [$dangling getBTerms]] == 0} {
    set loads 0
    foreach iterm [$dangling getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$dangling getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $dangling
    }
  }
}

proc port_location {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order of a chain's flops: entries of {x y inst}
proc u_order {entries scan_in scan_out band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [port_location $scan_in] in_x in_y
  lassign [port_location $scan_out] out_x out_y
  set port_x [expr {($in_x + $out_x) / 2.0}]
  set port_y [expr {($in_y + $out_y) / 2.0}]

  # Ports on the south or north edge split by x and sweep along y, ports on
  # the west or east edge split by y and sweep along x.
  set across_y [expr {min($port_y - [$die yMin] / double($dbu), [$die yMax] / double($dbu) - $port_y)}]
  set across_x [expr {min($port_x - [$die xMin] / double($dbu), [$die xMax] / double($dbu) - $port_x)}]
  set sweep_y [expr {$across_y < $across_x}]
  set far [expr {$sweep_y ? ($port_y > [$die yMax] / 2.0 / $dbu) : ($port_x > [$die xMax] / 2.0 / $dbu)}]

  # Depth and side of each flop; the band is stretched so that there is an
  # even number of bands, and the turn from the way out to the way back
  # lies in one band.
  set placed {}
  set deepest 0.0
  foreach entry $entries {
    lassign $entry x y inst
    if {$sweep_y} {
      set split [expr {$x - $port_x}]
      set depth [expr {abs($far ? $port_y - $y : $y - $port_y)}]
      set first_side [expr {($in_x < $out_x) == ($split < 0)}]
    } else {
      set split [expr {$y - $port_y}]
      set depth [expr {abs($far ? $port_x - $x : $x - $port_x)}]
      set first_side [expr {($in_y < $out_y) == ($split < 0)}]
    }
    set deepest [expr {max($deepest, $depth)}]
    lappend placed [list $depth [expr {abs($split)}] $first_side $inst]
  }
  set bands [expr {max(2, int(ceil($deepest / $band)))}]
  if {$bands % 2} {
    incr bands
  }
  set band [expr {($deepest + 0.001) / $bands}]

  set first {}
  set second {}
  foreach entry $placed {
    lassign $entry depth offset first_side inst
    set row [expr {int(floor($depth / $band))}]
    if {$first_side} {
      lappend first [list $row [expr {$row % 2 ? -$offset : $offset}] $inst]
    } else {
      lappend second [list $row [expr {$row % 2 ? $offset : -$offset}] $inst]
    }
  }
  set order [lsort -integer -index 0 [lsort -real -index 1 $first]]
  set back [lsort -integer -decreasing -index 0 [lsort -real -index 1 $second]]
  return [lmap entry [concat $order $back] {lindex $entry 2}]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_root [$inst findITerm CLK]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops $clock [list $x $y $inst]
  }
}

foreach chain $::env(SCAN_CHAINS) {
  lassign $chain clock scan_in scan_out
  if {![dict exists $flops $clock]} {
    utl::error FLW 930 "no scan flop is clocked by $clock"
  }
  set order [u_order [dict get $flops $clock] $scan_in $scan_out $band]
  set net [port_net $scan_in]
  set count 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
    incr count
  }
  drive_port $scan_out $net
  dict unset flops $clock
  utl::info FLW 931 "scan chain $scan_in to $scan_out: $count flops on $clock"
}

dict for {clock entries} $flops {
  utl::error FLW 932 "[llength $entries] scan flops on [expr {$clock eq "" ? "no clock" : $clock}] belong to no chain"
}
