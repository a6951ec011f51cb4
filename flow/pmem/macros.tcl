# Bank placement: two rows of four facing the crossbar band
# Bank b sits in column b mod 4. The north row (banks 0 to 3) is placed as
# drawn, with its pins on the south edge, and the south row (banks 4 to 7)
# mirrored about the x axis, so every bank shows the band the same pins in
# the same west-to-east order.
source $::env(TOP_FLOW)/bank_grid.tcl
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pmem_bank"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 902 "the top holds [llength $banks] banks, the floorplan is drawn for 8"
}

foreach name $banks {
  if {![regexp {u_bank([0-7])$} $name -> index]} {
    utl::error FLW 903 "bank instance $name has no index"
  }
  lassign [bank_place $index] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}
