# Ahead of the clock tree
set block [ord::get_db_block]

# Clock buffer at the pin
# A timing view gives the clock pin one lumped capacitance. With the tree's
# root 44 um inside the partition (bank run 12), the parent's driver saw
# that wire lumped through the view but shielded by its resistance in the
# flat layout, so through the view the clock reached the partition later
# and every clock-to-output arc came out up to 2 ps late at the top:
# pessimistic late, optimistic early. Where the level names a
# CLOCK_PIN_BUFFER, each clock input drives one such buffer beside its pin,
# held there, and the tree is built from the buffer's output, so that the
# wire into the tree is the buffer's own and the pin's capacitance is the
# buffer's input. Moving the tree's root to the pin after the tree was
# built instead left the bank's registers 11 ps further apart.
set ::clock_pin_buffers {}
if {[info exists ::env(CLOCK_PIN_BUFFER)] && $::env(CLOCK_PIN_BUFFER) ne ""} {
  set master [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)]
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] ni $clock_ports} {
      continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $master ${name}_pin_buffer]
    set tree_net [odb::dbNet_create $block ${name}_pin]
    $tree_net setSigType CLOCK
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tree_net
        incr loads
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tree_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend ::clock_pin_buffers $buffer
    utl::info FLW 957 "clock input $name drives ${name}_pin_buffer beside its pin, which takes its $loads loads"
  }
}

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
foreach buffer $::clock_pin_buffers {
  $buffer setPlacementStatus FIRM
}
