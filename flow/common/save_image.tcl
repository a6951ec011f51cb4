# Layout picture of a placed level (open tool, from the DEF)
# Without the GUI running, save_image takes the visibility of each layer
# group as -display_option pairs.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A window of the layout where IMAGE_AREA gives one (um: x0 y0 x1 y1),
# with the cells alone where IMAGE_CELLS is set
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
if {[info exists ::env(IMAGE_CELLS)]} {
  lappend area -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $::env(IMAGE_WIDTH) {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE)
