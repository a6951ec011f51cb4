# Layout picture of a level with its spare clusters highlighted
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set spares [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_*]]
if {$spares == 0} {
  utl::error FLW 970 "no spare_* instance in $::env(DEF_FILE)"
}
utl::info FLW 971 "highlighting $spares spare cells"

# Highlights work only with the GUI running, so the drawing runs inside it
# and the GUI closes when it is done. Group 4 is red, which no layer of the
# cell view uses. Routing is hidden to keep the clusters visible.
gui::show {
  select -type Inst -name spare_* -highlight 4
  save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE)
} false
