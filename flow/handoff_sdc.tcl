# Constraints of one mode, written out against the routed level
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(MODE_SPEF)

# The port budgets count from the mean clock arrival of this layout, which
# the SDC finds through a helper that the receiver will not have. Writing
# the constraints back out leaves the reference pin that it chose.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_SDC_OUT)
