# Stage report: timing at the slow corner, area, cells, supplies and views
# Run through the flow's own environment (make run), on the database that
# a stage saved. The constraints are read from the committed file, not from
# the flow's copy, so that a name that matches nothing shows in the log.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(STAGE_DIR)
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $out/summary.txt w]

# Timing
set placed [expr {$stage ne "floorplan"}]
if {$placed} {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format end -slack_max 0 > $out/setup_failing.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $out/hold_paths.txt
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "setup_failing_endpoints [sta::endpoint_violation_count max]"

check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set unconstrained 0
set stream [open $out/unconstrained.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $stream
puts $summary "unconstrained_endpoints $unconstrained"
check_setup -verbose > $out/check_setup.txt

# Area and cells
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set std_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set scan_flops 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr cells
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [$master isFiller]} {
    continue
  }
  set std_area [expr {$std_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vt_count $vt
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    incr flops
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
}
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "std_cell_area_um2 [format %.1f $std_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "utilization [format %.3f [expr {($std_area + $macro_area) / $core_area}]]"
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "scan_flops $scan_flops"
set logic [expr {[dict get $vt_count L] + [dict get $vt_count R] + [dict get $vt_count SL]}]
puts $summary "slvt_share [format %.3f [expr {[dict get $vt_count SL] / double(max($logic, 1))}]]"
puts $summary "lvt_share [format %.3f [expr {[dict get $vt_count L] / double(max($logic, 1))}]]"

# Supplies
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
puts $summary "unconnected_supply_pins $unpowered"
set grid_faults 0
set grid_stage [expr {$placed ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_stage -error_file $out/grid_$net.rpt}]} {
    incr grid_faults
  }
}
puts $summary "supply_grid_faults $grid_faults"

if {$placed} {
  set violations [catch {check_placement -verbose -report_file_name $out/placement.rpt}]
  puts $summary "placement_violations $violations"
}
close $summary

# Views for the next steps
write_def $out/$stage.def
write_verilog -remove_cells {TAPCELL*} $out/$stage.v
