# Abstract and timing view of a routed partition, one corner a session
# With several corners loaded, every view takes the slow clock-to-output,
# which hides hold misses at the top. The constraints are read without the
# input drivers, since the model would count the clock port's driver into
# every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::writing_timing_views 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib

# Clocked outputs and the inputs they follow
# bank_id is tied to each placement's number at the top, so it never switches there.
set view_tied_ports bank_id*
source [file join [file dirname [info script]] view_signals.tcl]
source [file join [file dirname [info script]] view_latency.tcl]
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
