# Ahead of the clock tree
set block [ord::get_db_block]

# SRAM clock pins off the clock net
# Left on, the tree builder puts the SRAMs on a macro tree of their own,
# which clocks them well before the registers and costs hold buffers. The
# pins are hung on the register tree once it is built (post_cts.tcl). An
# SRAM behind its own clock gate stays on the gate, and the gate's clock
# input comes off the net in its place.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isClocked]} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$gate_clock getNet] getName] [$gate getName]]
      $gate_clock disconnect
    } else {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] ""]
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# Clock gates sized up
# An ICGx1 behind a tree of a hundred registers leaves them far behind the
# gate. Where the level names a gate cell, every gate takes it.
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_cell
    }
  }
}

# Clock wires on M5
# The platform's estimate of clock wires (51 ohm/um) is that of the lower
# layers, and the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

source $::env(FLOW_COMMON)/output_buffers.tcl
global_connect
detailed_placement
