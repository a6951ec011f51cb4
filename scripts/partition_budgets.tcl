# Port delays that a partition's constraints assume, written out as the timer reads them

source [file join [file dirname [info script]] read_layout.tcl]

# The budgets are plain numbers, so the clocks stay ideal here.
set ::clock_tree_built 0
foreach file $::env(STA_SDC) {
    read_sdc $file
}
write_sdc $::env(STA_OUT).sdc
