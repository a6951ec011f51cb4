# Stage report at both corners, from the clock tree on
# The committed constraints are read in functional mode, as sign-off reads
# them, and a routed stage is timed on its extraction, read for each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(STAGE_DIR)
set stage $::env(STAGE)
set block [ord::get_db_block]

# DEF and netlist before extraction
if {![file exists $out/$stage.def]} {
  write_def $out/$stage.def
  write_verilog -remove_cells [find_physical_only_masters] $out/$stage.v
}

# Parasitics, then the constraints
# The port budgets count from the reference pin that the clock with its
# wires gives, as at sign-off. Estimated wires need the clocks first, so
# the constraints are read once with ideal clocks and again after them.
if {$::env(STAGE_PARASITICS) eq "placement"} {
  read_sdc $::env(CONSTRAINTS_SDC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  foreach port [all_inputs] {
    unset_case_analysis $port
  }
} else {
  set spef $out/$stage.spef
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Timing at each corner
set summary [open $out/summary.txt w]
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/setup_paths_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/hold_paths_$corner.txt
  report_clock_skew -corner $corner -digits 1 > $out/clock_skew_$corner.txt
  puts $summary "setup_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -max]]"
  puts $summary "setup_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -max]]"
  puts $summary "hold_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]"
  puts $summary "hold_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -min]]"
}
puts $summary "setup_failing_endpoints [sta::endpoint_violation_count max]"
puts $summary "hold_failing_endpoints [sta::endpoint_violation_count min]"


# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt

# Cells
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  if {[string match BUF* $name]} {
    incr buffers
  }
}
puts $summary "std_cell_area_um2 [format %.1f $area]"
puts $summary "cells $cells"
puts $summary "buffers $buffers"
set violations [catch {check_placement -verbose -report_file_name $out/placement.rpt}]
puts $summary "placement_violations $violations"

# Hold buffers, and those that the timing no longer needs
# Counted with the test controls free, so that shift paths keep theirs.
source $::env(FLOW_COMMON)/hold_prune.tcl
foreach port [all_inputs] {
  unset_case_analysis $port
}
set ::free_test_controls 1
read_sdc $::env(CONSTRAINTS_SDC)
puts $summary "hold_buffers [dict size [hold_buffers $block]]"
puts $summary "hold_buffers_unneeded [llength [unneeded_hold_buffers $::env(HOLD_SLACK_MARGIN)]]"
close $summary
