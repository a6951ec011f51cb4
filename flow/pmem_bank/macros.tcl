# Macro placement of the bank: two SRAMs stacked against each side wall
# West pair MY and east pair R0, so the pin edges (M4, left edge of the
# master) face the logic in the middle column. Both stacks sit against the
# north edge, which leaves a full-width strip in the south for the port
# registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  utl::error FLW 901 "the bank holds [llength $macros] SRAMs, the floorplan is drawn for 4"
}

set master [[ord::get_db] findMaster fakeram_256x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Macro rows on a 2.16 um grid
# That is the least common step of the rows (0.27) and of the M4 tracks
# (0.048), so every SRAM pin lands on an M4 track.
set step 2.16
set site 0.054
set north_y [expr {floor(($core_uy - $height) / $step) * $step}]
set south_y [expr {$north_y - ceil($height / $step) * $step}]
set west_x $core_lx
set east_x [expr {floor(($core_ux - $width) / $site) * $site}]

set places [list \
  [list $west_x $south_y MY] [list $west_x $north_y MY] \
  [list $east_x $south_y R0] [list $east_x $north_y R0]]

foreach name $macros place $places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
