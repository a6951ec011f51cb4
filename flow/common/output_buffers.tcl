# Output ports without a buffer
# The end of a scan chain can reach its port straight from the last flop,
# and every port that switches must have a buffer of its own. The buffer
# stands next to the pin and takes the port's net from the driver. Its
# name and its net's name leave out the bit's brackets, which a name in the
# middle of a netlist or a parasitics file may not hold.
set block [ord::get_db_block]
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
  set stem [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] output_$stem]
  set port_net [odb::dbNet_create $block ${stem}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  utl::info FLW 944 "$port driven by [$driver getName] gets buffer [$buffer getName]"
}
