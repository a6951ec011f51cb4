# Bank grid of the top, shared by the bank and pin placement
# The rows are pushed east and the west end is left to the command port and
# the APB registers. Origins lie on a 0.432 um step, the least common step
# of the sites (0.054) and the M5 tracks (0.048), so the bank pins land on
# the top's tracks.
proc bank_place {index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster pmem_bank]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set step 0.432
  set gap $::env(BANK_GAP)
  set east [expr {[$core xMax] / double($dbu) - $::env(BANK_EAST_MARGIN)}]
  # The small term keeps a west end that is an exact number of steps from
  # rounding down a step.
  set west_x [expr {floor(($east - 4 * $width - 3 * $gap) / $step + 1e-6) * $step}]
  set south_y [expr {[$core yMin] / double($dbu) + $::env(TOP_SOUTH_STRIP)}]
  set north_y [expr {$south_y + $height + $::env(TOP_BAND)}]
  set x [expr {$west_x + ($index % 4) * ($width + $gap)}]
  if {$index < 4} {
    return [list $x $north_y R0 $width $height]
  }
  return [list $x $south_y MX $width $height]
}
