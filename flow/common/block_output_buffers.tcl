# Buffers beside the outputs of hardened blocks
# A block's timing view gives each output an arc whose delay follows one
# lumped load. Where the output drives a long wire, the wire's resistance
# shields the block's last cell from the far end in the flat layout, so
# that cell switches sooner than the lumped load says, and the view's early
# times come out late, optimistic for hold. The top's scan passes are such
# outputs: a bank's scan output pin faces the crossbar band and its chain's
# top pin lies on the outer edge, so in top run 27 bank 6's scan output
# drove 100 um of M7 over the bank to the port's buffer (1.25 kOhm, 20 fF),
# and both the bank's view there and the top's own view at scan_out[8] were
# 1.55 and 1.62 ps optimistic. The banks whose scan output drove a buffer
# beside its pin were within 0.1 ps. Each output named in
# BLOCK_OUTPUT_BUFFERS of every instance of SCAN_BLOCKS now gets a buffer
# of BLOCK_OUTPUT_BUFFER_CELL beside its pin, outside the block, which then
# drives the long wire.
#
# Sourced at the placement stage, after legal placement and ahead of the
# common setup repair. Each buffer is legalised with the rest and then fixed in place;
# repair may still resize it, but its net to the pin is kept from repair,
# so that later buffers go on the far side of it.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(BLOCK_OUTPUT_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 960 "BLOCK_OUTPUT_BUFFER_CELL $::env(BLOCK_OUTPUT_BUFFER_CELL) is not a master"
}

set made {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(SCAN_BLOCKS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin_name $::env(BLOCK_OUTPUT_BUFFERS) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      utl::error FLW 961 "[$inst getName] has no output $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 962 "[$inst getName]/$pin_name is not connected"
    }

    # The buffer takes the block's pin onto a net of its own and drives the old net.
    set stem [$inst getName]_$pin_name
    set buffer [odb::dbInst_create $block $buffer_master block_out_$stem]
    set stub [odb::dbNet_create $block ${stem}_pin]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net

    # Beside the pin, on the far side of the block's edge that the pin lies on
    set pin_box [$iterm getBBox]
    set inst_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$buffer_master getWidth] / 2}]
    set y_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$y_center - [$inst_box yMin] > [$inst_box yMax] - $y_center} {
      set y [$inst_box yMax]
    } else {
      set y [expr {[$inst_box yMin] - [$buffer_master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend made $buffer $stub
  }
}
if {![llength $made]} {
  utl::error FLW 963 "no output of $::env(SCAN_BLOCKS) was found for BLOCK_OUTPUT_BUFFERS"
}
detailed_placement
foreach {buffer stub} $made {
  $buffer setPlacementStatus FIRM
  $stub setDoNotTouch 1
  lassign [$buffer getLocation] x y
  utl::info FLW 964 [format "%s at (%.3f %.3f) beside its pin" [$buffer getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
utl::info FLW 965 "[expr {[llength $made] / 2}] block output buffers fixed beside their pins"
