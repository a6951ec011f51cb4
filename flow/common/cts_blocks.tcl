# Ahead of the clock tree, at a level whose macros are partitions
# The partitions keep their clock pins on the net, since their views give
# the tree builder their insertion delay. There is no SRAM to hang on the
# register tree afterwards.
set ::sram_clock_pins {}

# Clock wires on M5
set_wire_rc -clock -layer M5

source $::env(FLOW_COMMON)/output_buffers.tcl


# Nets named after a port they no longer carry
# Synthesis can give a constant the name of an output tied to the same
# value, and scan stitching then moves the port onto a net of its own. A
# netlist written from the DEF would join the two again, so the old net is
# renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename [string map {[ _ ] _} $name]_inner
    utl::info FLW 946 "net $name, off its port, renamed [$net getName]"
  }
}
