# Column trim on the routed extraction
# The delay lines of clock_balance.tcl are set on placement estimates, and
# routing moves each column by several ps (up to 9 in the clean build of
# commit f6596f6, where the banks came out 8 to 11 ps late at SS). Sourced
# by the timing ECO after the extraction and constraints are read, this
# trim measures each column as the clock balance of the two levels groups
# it: the banks' registers at the mean clock pin arrival of the column's
# two banks plus BANK_CLOCK_LATE (SS, late) or BANK_CLOCK_EARLY (FF,
# early), and the top's registers of clk by where they stand, each column
# reaching half way into the channels beside it. It then swaps the
# threshold flavour of the column root and of the delay stages in front of
# the bank pins, one cell at a time, where that leaves the larger of the
# two corners' differences smaller. A flavour swap keeps the cell's
# footprint and pins, so the routed wires and their extraction stand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trim_flavours {SL L R}
set ::trim_least_gain 0.3

proc trim_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Columns: banks whose outlines overlap across share one
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend outlines [list [$inst getName] [trim_um [$box xMin]] [trim_um [$box xMax]]]
  }
}
set outlines [lsort -real -index 1 $outlines]
set trim_columns {}
foreach outline $outlines {
  lassign $outline name west east
  set last [expr {[llength $trim_columns] - 1}]
  if {$last >= 0 && $west < [lindex $trim_columns $last 1]} {
    lset trim_columns $last 1 [expr {max([lindex $trim_columns $last 1], $east)}]
    lset trim_columns $last 2 [concat [lindex $trim_columns $last 2] $name]
  } else {
    lappend trim_columns [list $west $east $name]
  }
}
if {[llength $trim_columns] != 4} {
  utl::error FLW 970 "column trim: [llength $trim_columns] bank columns found, not 4"
}
set bounds {}
for {set c 0} {$c < 3} {incr c} {
  lappend bounds [expr {([lindex $trim_columns $c 1] + [lindex $trim_columns [expr {$c + 1}] 0]) / 2.0}]
}

# Top registers of clk by column
set ::trim_top_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {$clocks ne "clk"} {
    continue
  }
  set box [$inst getBBox]
  set middle [trim_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set c 0
  while {$c < 3 && $middle >= [lindex $bounds $c]} {
    incr c
  }
  dict lappend ::trim_top_pins $c $pin
}

proc trim_mean {pins property} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      utl::error FLW 971 "column trim: [get_full_name $pin] has no clock arrival"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Banks minus top registers, late at the slow corner and early at the fast
proc trim_differences {c} {
  set banks [get_pins [lmap name [lindex $::trim_columns $c 2] {string cat $name /clk}]]
  set top [dict get $::trim_top_pins $c]
  set slow [expr {[trim_mean $banks arrival_max_rise] + $::env(BANK_CLOCK_LATE) - [trim_mean $top arrival_max_rise]}]
  set fast [expr {[trim_mean $banks arrival_min_rise] + $::env(BANK_CLOCK_EARLY) - [trim_mean $top arrival_min_rise]}]
  return [list $slow $fast]
}
# The clock balance check judges the late and the early mean at both
# corners. A session with both corners loaded gives the late arrival of the
# slow corner and the early one of the fast corner only; the early mean at
# SS lies up to ECO_CLOCK_TRIM_SS_SPREAD ps below the late one, and the
# late mean at FF up to ECO_CLOCK_TRIM_FF_SPREAD ps above the early one.
proc trim_error {c} {
  lassign [trim_differences $c] slow fast
  return [expr {max(abs($slow), abs($slow - $::env(ECO_CLOCK_TRIM_SS_SPREAD)),
                    abs($fast), abs($fast + $::env(ECO_CLOCK_TRIM_FF_SPREAD)))}]
}

# Cells that may change flavour: the column root, the buffers that it
# drives, which each carry a share of the column's registers and so give
# finer steps, and the bank delay stages
proc trim_cells {c} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^(clock_column_${c}_buffer|clock_bank_delay_${c}_buffer\[0-9\]+)\$" [$inst getName]]} {
      lappend cells $inst
    }
  }
  foreach iterm [[$block findNet clock_column_$c] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc flavour_of {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  return [list $stem $flavour]
}

# The delay line's cells are held from repair, and are freed for the swap
proc trim_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

proc trim_column {c} {
  lassign [trim_differences $c] slow fast
  set swaps 0
  set cells [trim_cells $c]
  while {$swaps < 2 * [llength $cells]} {
    set best_error [trim_error $c]
    set best {}
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      lassign [flavour_of $master] stem flavour
      if {$stem eq ""} {
        continue
      }
      foreach other $::trim_flavours {
        set swap [[ord::get_db] findMaster $stem$other]
        if {$other eq $flavour || $swap eq "NULL" || [$swap getWidth] != [[$inst getMaster] getWidth]
            || [$swap getHeight] != [[$inst getMaster] getHeight]} {
          continue
        }
        trim_swap $inst $stem$other
        set error [trim_error $c]
        if {$error < $best_error - $::trim_least_gain} {
          set best_error $error
          set best [list $inst $stem$other]
        }
        trim_swap $inst $master
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best inst master
    utl::info FLW 972 [format "column %d: %s %s -> %s leaves %.1f ps" $c [$inst getName] \
      [[$inst getMaster] getName] $master $best_error]
    trim_swap $inst $master
    incr swaps
  }
  lassign [trim_differences $c] new_slow new_fast
  utl::info FLW 973 [format "column %d: banks minus top registers %.1f ps at SS (late) and %.1f ps at FF (early)\
    before the trim, %.1f and %.1f after %d flavour swaps" $c $slow $fast $new_slow $new_fast $swaps]
}

for {set c 0} {$c < 4} {incr c} {
  if {![dict exists $::trim_top_pins $c]} {
    utl::error FLW 974 "column trim: column $c has no top registers of clk"
  }
  trim_column $c
}
