# After the clock tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ungated leaves of the register tree
# Walked down from each clock root through buffers and inverters only, so
# that no SRAM lands behind a clock gate.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]] && ![$iterm isClocked]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SRAM clocks onto the register tree
# Each SRAM clock pin gets a buffer of its own beside the pin, of the same
# cell and on the same net as the nearest leaf buffer, so that the SRAM is
# clocked with the registers around it. An SRAM's own clock gate takes the
# buffer's place.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name gate_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "no leaf of the $root_name tree to clock $inst_name"
  }
  set leaf_buffer [$best getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  if {$gate_name ne ""} {
    set buffer [$block findInst $gate_name]
    [$buffer findITerm CLK] connect $parent
    [$iterm getNet] setSigType CLOCK
  } else {
    set name [string map {. _} $inst_name]_clock
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $parent
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net
    $net setSigType CLOCK
  }
  set macro_box [[$iterm getInst] getBBox]
  set away [expr {2 * $dbu}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$pin_x + $away}]
  } else {
    set x [expr {$pin_x - $away - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$inst_name/$pin_name on [$parent getName] beside [$leaf_buffer getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um from the pin"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Constraints with the tree built
# The port budgets now count from the mean clock arrival. Scan enable and
# test mode are left free, so that repair also sees the shift paths. The
# case analysis of the first reading would stay through a second one, so
# it is taken off the inputs first.
foreach port [all_inputs] {
  unset_case_analysis $port
}
set ::clock_tree_built 1
set ::free_test_controls 1
read_sdc $::env(CONSTRAINTS_SDC)

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
