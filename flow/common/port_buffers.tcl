# Input buffers at their pins
# A timing view gives each input one lumped pin capacitance. Where the
# input's buffer stands far from the pin, the wire between them has
# resistance that the parent's timer sees in the flat layout but not
# through the view: the parent's driver is shielded from the far end of
# that wire, so it switches sooner than the lumped capacitance says, and
# the model's early times come out late, optimistic for hold (up to 3 ps
# at the top's seq_cmd inputs, whose buffers stood up to 80 um from their
# pins). With every input buffer beside its pin and held there, the wire
# inside the level is a few microns, and the view's pin capacitance stands
# for what the parent drives. Output buffers stay where placement puts
# them: fixed at the pins they lengthened the top's scan outputs by 30 ps.
# Inputs without a buffer of their own (the scan inputs, stitched after the
# port buffers are made) are left alone: given one here, the partition's
# test inputs slowed it by 24 ps and the top then missed setup by 19 ps.
# Where placement repair has put a buffer of its own for wire length
# (max_length*) between a pin and the cells behind it, as on four of the
# top's scan inputs, that buffer is the pin's first cell and moves too:
# left 75 um inside, it made the top's view optimistic for hold at
# scan_in[6] by 1.7 to 2.5 ps.
#
# Sourced at the placement stage, after legal placement. Each buffer moves
# to the nearest site to its pin, is legalised with the rest, and is then
# fixed in place; repair may still resize it, but its net to the pin is
# kept from repair, so that later buffers go on the far side of it.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  if {[llength [$net getBTerms]] != 1} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  if {[$bterm getIoType] ne "INPUT" || ![string match BUF* $master] || ![regexp {^(input|max_length)[0-9_]} [$inst getName]]} {
    return ""
  }
  return $inst
}

set moved {}
foreach bterm [$block getBTerms] {
  set buffer [port_buffer_of $bterm]
  if {$buffer eq ""} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved $buffer [$bterm getNet]
}
detailed_placement
foreach {buffer net} $moved {
  $buffer setPlacementStatus FIRM
  $net setDoNotTouch 1
}
utl::info FLW 948 "[expr {[llength $moved] / 2}] input buffers fixed beside their pins"
