# Room for hold buffers at the SRAM pins
# The rows right next to the pin edges are kept at low density, so the
# buffers that hold repair puts on each SRAM input later find room beside
# the pins. The strips are drawn after the taps and stop short of every tap
# in their way, because the legalizer refuses fixed cells under a blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(MACRO_HOLD_STRIP) * $dbu)}]
set density $::env(MACRO_HOLD_DENSITY)

# Pin edges of the two stacks and the rows between them
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set stack_low [[$block getDieArea] yMax]
set stack_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set stack_low [expr {min($stack_low, [$box yMin])}]
  set stack_high [expr {max($stack_high, [$box yMax])}]
}
set row_low $east_edge
set row_high $west_edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $stack_low && [$box yMax] <= $stack_high} {
    set row_low [expr {min($row_low, [$box xMin])}]
    set row_high [expr {max($row_high, [$box xMax])}]
  }
}

# Taps in the rows beside the stacks
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    if {[$box yMin] >= $stack_low && [$box yMax] <= $stack_high} {
      lappend taps [list [$box xMin] [$box xMax]]
    }
  }
}

# Each strip starts behind the end cap at its pin edge and ends at the
# strip width or at the next tap column, whichever comes first.
set west_low $row_low
set east_high $row_high
foreach tap $taps {
  lassign $tap tap_low tap_high
  if {$tap_low == $row_low} {
    set west_low [expr {max($west_low, $tap_high)}]
  }
  if {$tap_high == $row_high} {
    set east_high [expr {min($east_high, $tap_low)}]
  }
}
set west_high [expr {$west_low + $strip}]
set east_low [expr {$east_high - $strip}]
foreach tap $taps {
  lassign $tap tap_low tap_high
  if {$tap_high > $west_low && $tap_low < $west_high} {
    set west_high [expr {min($west_high, $tap_low)}]
  }
  if {$tap_high > $east_low && $tap_low < $east_high} {
    set east_low [expr {max($east_low, $tap_high)}]
  }
}

set to_um [expr {1.0 / $dbu}]
foreach side {west east} low [list $west_low $east_low] high [list $west_high $east_high] {
  create_blockage -region [list [expr {$low * $to_um}] [expr {$stack_low * $to_um}] \
    [expr {$high * $to_um}] [expr {$stack_high * $to_um}]] -max_density $density
  utl::info FLW 950 [format "hold strip %s from %.3f to %.3f um" $side [expr {$low * $to_um}] \
    [expr {$high * $to_um}]]
}
