# Setup repair after legal placement
# Global placement buffers long nets for slew alone, which leaves the wires
# across the band and to the far banks slow. The placement regions and the
# hold on the port buffers have done their work by now and are dropped
# first, so that repair and later steps may put cells into the strips.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

source [file join [file dirname [info script]] port_buffers.tcl]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
