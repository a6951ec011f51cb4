# Ahead of the clock tree
set block [ord::get_db_block]

# SRAM clock pins off the clock net
# Left on, the tree builder puts the SRAMs on a macro tree of their own,
# which clocks them well before the registers and costs hold buffers. The
# pins are hung on the register tree once it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isClocked]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# Clock wires on M5
# The platform's estimate of clock wires (51 ohm/um) is that of the lower
# layers, and the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Output ports without a buffer
# The end of a scan chain can reach its port straight from the last flop,
# and every port that switches must have a buffer of its own. The buffer
# stands next to the pin and takes the port's net from the driver.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set port [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] output_$port]
  set port_net [odb::dbNet_create $block ${port}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  utl::info FLW 944 "$port driven by [$driver getName] gets buffer [$buffer getName]"
}
global_connect
detailed_placement
