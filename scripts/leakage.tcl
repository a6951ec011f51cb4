# Leakage of a routed level at one corner, from the final netlists
# LEAKAGE_CORNER (SS or TT), LEAKAGE_TOP, LEAKAGE_NETLISTS (the level's
# netlist first, then the partitions it places) and PLATFORM_DIR come from
# the environment.
set corner $::env(LEAKAGE_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}

foreach vt {RVT LVT SLVT} {
  foreach {group date} $dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

foreach netlist $::env(LEAKAGE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEAKAGE_TOP)

# Every leaf must have a Liberty cell, or its leakage would be left out
set missing 0
set macros 0.0
set cells 0.0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    puts "NO LIBERTY [get_full_name $inst] [get_property $inst ref_name]"
    incr missing
    continue
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[get_property $inst ref_name] eq "fakeram_256x64"} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
  }
}
if {$missing > 0} {
  puts "LEAKAGE FAIL: $missing instances without Liberty"
  exit 1
}
puts [format "LEAKAGE %s %s cells_mw %.4f macros_mw %.4f total_mw %.4f" $::env(LEAKAGE_TOP) $corner \
  [expr {$cells * 1e3}] [expr {$macros * 1e3}] [expr {($cells + $macros) * 1e3}]]
exit 0
