# Placement regions: port registers in the edge strips, the core reset in the band
# The butterfly ports leave 350 ps inside the block and the fill/drain
# ports 450 ps, so their registers must sit in the strip right at their
# pins, not in the band that feeds them. Each lane (64 bits of a bus) and
# each group of handshakes gets a region in its strip, spanning its pins,
# that holds the lane's port buffers, its registers and a gate between
# register and pin (the reset gate of a valid, the inverter behind QN).
# The regions only steer global placement; the placement stage removes
# them before repair, so that later buffers may use the strips too.
source $::env(TOP_FLOW)/bank_grid.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Port buffers now, so that they can join the regions
# Global placement removes every buffer that is not dont_touch, and the
# flow's own port buffering is off (DONT_BUFFER_PORTS), so these are held
# until the placement stage frees them.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set port_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend port_buffers $inst
  }
}
utl::info FLW 941 "[llength $port_buffers] port buffers held until placement"

proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst getFirstOutput]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The port buffer, registers and a single gate between them and the pin
proc port_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    set first [loads $net]
    if {[llength $first] == 1 && [string match input* [[[lindex $first 0] getInst] getName]]} {
      set buffer [[lindex $first 0] getInst]
      lappend cells $buffer
      set net [output_net $buffer]
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend cells $inst
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL" || [llength [loads $next]] != 1} {
        continue
      }
      set load [[lindex [loads $next] 0] getInst]
      if {[is_register $load]} {
        lappend cells $inst $load
      }
    }
    return $cells
  }
  set source [driver $net]
  if {$source ne "" && [string match output* [[$source getInst] getName]]} {
    set buffer [$source getInst]
    lappend cells $buffer
    set source [driver [[$buffer findITerm A] getNet]]
  }
  if {$source eq ""} {
    return $cells
  }
  set inst [$source getInst]
  if {[is_register $inst]} {
    return [concat $cells [list $inst]]
  }
  lappend cells $inst
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set feed [driver [$input getNet]]
    if {$feed ne "" && [is_register [$feed getInst]] && [llength [loads [$input getNet]]] == 1} {
      lappend cells [$feed getInst]
    }
  }
  return $cells
}

# Strips between the die edges and the bank rows
lassign [bank_place 4] x south_y orient width height
lassign [bank_place 0] x north_y
set strips [dict create \
  bf [list [$core yMin] [expr {round($south_y * $dbu) - $halo}]] \
  fd [list [expr {round(($north_y + $height) * $dbu) + $halo}] [$core yMax]]]

# Lanes: 64 bits of a bus, or the scalar handshakes of an edge
set lanes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(bf|fd)_} $name -> edge]} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set lane "${bus}_lane[expr {$bit / 64}]"
  } else {
    set lane "${edge}_handshake"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  dict lappend lanes $lane [list $edge [$box xMin] [$box xMax] $bterm]
}

set margin [expr {round(0.5 * $dbu)}]
set members 0
dict for {lane pins} $lanes {
  set low [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] - $margin}]
  set high [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $margin}]
  lassign [dict get $strips [lindex $pins 0 0]] bottom top
  set region [odb::dbRegion_create $block $lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low $bottom $high $top
  set cells [dict create]
  foreach pin $pins {
    foreach inst [port_cells [lindex $pin 3]] {
      dict set cells [$inst getName] $inst
    }
  }
  dict for {name inst} $cells {
    $region addInst $inst
  }
  incr members [dict size $cells]
}
utl::info FLW 940 "[dict size $lanes] port regions hold $members cells"

# Core reset synchronizer in the middle of the band
# Its output gates the valid and ready outputs on three edges and resets
# every core register and bank, so it goes where all of them are in reach.
lassign [bank_place 1] west_x band_top orient column_width
lassign [bank_place 2] east_x
lassign [bank_place 5] x band_bottom
set band_middle [expr {($band_bottom + $height + $band_top) / 2.0}]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($west_x + $column_width - 8.0) * $dbu)}] \
  [expr {round(($band_middle - 4.0) * $dbu)}] [expr {round(($east_x + 8.0) * $dbu)}] \
  [expr {round(($band_middle + 4.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]]} {
    $region addInst $inst
  }
}

# Column copies of the pass modulus and of the bank reset
# Each column's copies drive only that column's two banks, so they sit in
# the middle of the band right between the banks' pass_modulus and rst_n
# pins. Left free, the placer pulls the east column's copies towards the
# command unit.
set pins_west 34.0
set pins_east 46.0
for {set column 0} {$column < 4} {incr column} {
  lassign [bank_place $column] x
  set region [odb::dbRegion_create $block column_copies_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($x + $pins_west) * $dbu)}] [expr {round(($band_middle - 8.0) * $dbu)}] \
    [expr {round(($x + $pins_east) * $dbu)}] [expr {round(($band_middle + 8.0) * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_seq\.rd_modulus\\?\[([0-9]+)\\?\]} $name -> bit] && $bit / 32 == $column} {
      $region addInst $inst
      incr count
    } elseif {[regexp {^column_rst_n\\?\[([0-9]+)\\?\]} $name -> index] && $index == $column} {
      $region addInst $inst
      incr count
    }
  }
  if {$count != 33} {
    utl::error FLW 945 "column $column: $count modulus and reset copies found, not 33"
  }
}
