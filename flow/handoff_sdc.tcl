# Constraints of one mode, written out against the routed level
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(MODE_SPEF)
}

# The port budgets count from the mean clock arrival of this layout, which
# the SDC finds through a helper that the receiver will not have. Writing
# the constraints back out leaves the reference pin that it chose.
# With the slow and the fast corner loaded, the helper picks the register
# that lies nearest the mean at both. Picked at the slow corner alone, the
# top's register lay 5.6 ps ahead of the mean at the fast one, and flat
# timing lost that much hold at every input port.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_SDC_OUT)

# With two corners loaded, the driving cells come out bound to the slow
# corner's library, which a session at another corner does not have.
set channel [open $::env(MODE_SDC_OUT)]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set channel [open $::env(MODE_SDC_OUT) w]
puts -nonewline $channel $text
close $channel
