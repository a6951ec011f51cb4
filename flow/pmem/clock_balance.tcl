# Column delay lines
# In each column the banks' registers and the top's registers are to have
# the same mean clock arrival. The banks' registers lie BANK_CLOCK_LATE ps
# behind their clock pin at SS (late) and BANK_CLOCK_EARLY ps at FF (early),
# the top's lie behind the column root's tree. Buffers go in front of the
# column root, or in front of the two bank pins, until the sum of the two
# corners' differences is within half a buffer's delay, which leaves each
# corner about equally far off where the two sides scale differently.
set block [ord::get_db_block]
set ::delay_cell $::env(CLOCK_DELAY_CELL)
set ::bank_late $::env(BANK_CLOCK_LATE)
set ::bank_early $::env(BANK_CLOCK_EARLY)

proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isClocked] && ![$master isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# With both corners loaded, the late arrival is the slow corner's and the
# early one the fast corner's.
proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# One buffer more in front of the given pins, beside the first of them
# It returns the input pin of the new buffer.
proc delay_stage {pins name {cell ""}} {
  if {$cell eq ""} {
    set cell $::delay_cell
  }
  set block [ord::get_db_block]
  lassign [split [lindex $pins 0] /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set held {}
  foreach pin $pins {
    set load [$block findInst [lindex [split $pin /] 0]]
    set load_net [[$load findITerm [lindex [split $pin /] 1]] getNet]
    foreach object [list $load $load_net] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -load_pins_on_diff_nets \
    -buffer_name ${name}buffer -net_name ${name}net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  $buffer setDoNotTouch 1
  foreach object $held {
    $object setDoNotTouch 1
  }
  estimate_parasitics -placement
  return "[$buffer getName]/A"
}

proc corner_differences {bank_pins top_pins} {
  set slow [expr {[mean_arrival $bank_pins arrival_max_rise] + $::bank_late - [mean_arrival $top_pins arrival_max_rise]}]
  set fast [expr {[mean_arrival $bank_pins arrival_min_rise] + $::bank_early - [mean_arrival $top_pins arrival_min_rise]}]
  return [list $slow $fast]
}

proc column_difference {bank_pins top_pins} {
  return [tcl::mathop::+ {*}[corner_differences $bank_pins $top_pins]]
}

# Largest of the two corners' differences
proc column_error {bank_pins top_pins} {
  lassign [corner_differences $bank_pins $top_pins] slow fast
  return [expr {max(abs($slow), abs($fast))}]
}

# The stage whose input is the given pin takes the cell that leaves the
# smallest column error
proc trim_stage {pin cells bank_pins top_pins column} {
  set stage [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
  $stage setDoNotTouch 0
  set best [[$stage getMaster] getName]
  set best_error [column_error $bank_pins $top_pins]
  foreach cell $cells {
    replace_cell [$stage getName] $cell
    estimate_parasitics -placement
    set error [column_error $bank_pins $top_pins]
    utl::info FLW 968 [format "column %d: %s as %s leaves %.1f ps" $column [$stage getName] $cell $error]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  replace_cell [$stage getName] $best
  $stage setDoNotTouch 1
  estimate_parasitics -placement
}

# A stage taken out again: its loads go back on its input net
proc remove_stage {pin} {
  set block [ord::get_db_block]
  set stage [$block findInst [lindex [split $pin /] 0]]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set input_held [$input isDoNotTouch]
  $input setDoNotTouch 0
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  $stage setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  $input setDoNotTouch $input_held
  estimate_parasitics -placement
}

for {set c 0} {$c < 4} {incr c} {
  set tap [$block findNet clock_tap_$c]
  set bank_pins {}
  set root_pin ""
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend bank_pins $name
    } else {
      set root_pin $name
    }
  }
  set top_pins [clock_sinks [$block findNet clock_column_$c]]
  set bank_root ""
  set stages 0
  set step 0.0
  set last_pin ""
  while {1} {
    set difference [column_difference $bank_pins $top_pins]
    if {abs($difference) <= 5.0 || ($step > 0 && abs($difference) < $step / 2.0)} {
      break
    }
    if {$stages >= 16} {
      utl::error FLW 965 "column $c: banks and top still [format %.1f $difference] ps apart after $stages delay stages"
    }
    if {$difference > 0} {
      set root_pin [delay_stage [list $root_pin] clock_delay_${c}_]
      set last_pin $root_pin
    } elseif {$bank_root eq ""} {
      set bank_root [delay_stage $bank_pins clock_bank_delay_${c}_ $::env(CLOCK_BANK_DELAY_CELL)]
      set last_pin ""
    } else {
      set bank_root [delay_stage [list $bank_root] clock_bank_delay_${c}_ $::env(CLOCK_BANK_DELAY_CELL)]
      set last_pin ""
    }
    incr stages
    set step [expr {abs([column_difference $bank_pins $top_pins] - $difference)}]
    utl::info FLW 967 [format "column %d: stage %d moves the sum of differences from %.1f by %.1f ps" \
      $c $stages $difference $step]
  }

  # Trim and fine step
  # The last stage takes the size that leaves the smaller largest corner
  # difference, among strong buffers where it drives the bank pins, since
  # the banks' insertion grows with the slew at their pins. A column still
  # more than CLOCK_BALANCE_FINE ps off then tries a stage in front of its
  # root where the banks are late, or one more in front of the bank pins and
  # then one in front of the root where they are early. A try that leaves
  # the column no closer is taken out again.
  if {$last_pin ne ""} {
    trim_stage $last_pin $::env(CLOCK_TRIM_CELLS) $bank_pins $top_pins $c
  } elseif {$bank_root ne ""} {
    trim_stage $bank_root $::env(CLOCK_BANK_TRIM_CELLS) $bank_pins $top_pins $c
  }
  set error [column_error $bank_pins $top_pins]
  if {$error > $::env(CLOCK_BALANCE_FINE)} {
    set tried {}
    if {[column_difference $bank_pins $top_pins] < 0 && $bank_root ne ""} {
      set bank_root [delay_stage [list $bank_root] clock_bank_delay_${c}_ $::env(CLOCK_BANK_DELAY_CELL)]
      trim_stage $bank_root $::env(CLOCK_BANK_TRIM_CELLS) $bank_pins $top_pins $c
      lappend tried $bank_root
    }
    if {[column_difference $bank_pins $top_pins] > 0} {
      set root_pin [delay_stage [list $root_pin] clock_delay_${c}_]
      trim_stage $root_pin $::env(CLOCK_TRIM_CELLS) $bank_pins $top_pins $c
      lappend tried $root_pin
    }
    set tried_error [column_error $bank_pins $top_pins]
    if {$tried_error < $error} {
      incr stages [llength $tried]
      utl::info FLW 969 [format "column %d: %d fine stages take the largest difference from %.1f to %.1f ps" \
        $c [llength $tried] $error $tried_error]
    } else {
      foreach pin [lreverse $tried] {
        remove_stage $pin
      }
      utl::info FLW 969 [format "column %d: fine stages would leave %.1f ps against %.1f, taken out" \
        $c $tried_error [column_error $bank_pins $top_pins]]
    }
  }
  lassign [corner_differences $bank_pins $top_pins] slow fast
  utl::info FLW 966 [format "column %d: banks minus top registers %.1f ps at SS (late), %.1f ps at FF (early),\
    %d delay stages" $c $slow $fast $stages]
}

if {![info exists ::skip_repair]} { source $::env(FLOW_COMMON)/post_cts.tcl }
