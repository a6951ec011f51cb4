# Hold buffers that the timing no longer needs
# A buffer is not needed when every path through it keeps the hold margin at
# every corner loaded without the whole delay from its driver to its loads,
# which is more than its removal takes off. The timing ECO removes such
# buffers with the routed extraction read and the test controls free, so
# that shift paths count too, and the final report counts any left.

proc hold_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

proc pin_arrival {pin} {
  set early {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value]} {
      lappend early $value
    }
  }
  if {![llength $early]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$early]
}

# Hold buffers on each side of a buffer, through direct connections
proc chain_neighbours {inst buffers} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {$name ne [$inst getName] && [dict exists $buffers $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# Delay from the buffer's driver to its latest-reached load, at the fast corner
proc stage_delay {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set start [pin_arrival [get_pins $driver]]
  set latest ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set arrival [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  if {$start eq "" || $latest eq ""} {
    return ""
  }
  return [expr {$latest - $start}]
}

proc unneeded_hold_buffer {name inst margin} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {$output eq ""} {
    return 0
  }
  set slack [get_property [get_pins $output] slack_min]
  set delay [stage_delay $inst]
  return [expr {[string is double -strict $slack] && $delay ne "" && $slack - $delay >= $margin}]
}

proc unneeded_hold_buffers {margin} {
  set found {}
  dict for {name inst} [hold_buffers [ord::get_db_block]] {
    if {[unneeded_hold_buffer $name $inst $margin]} {
      lappend found $name
    }
  }
  return $found
}

# Buffers of one chain go one per round, since each round's timing already
# counts the others of the chain.
proc prune_hold_buffers {margin} {
  set block [ord::get_db_block]
  set before [dict size [hold_buffers $block]]
  set removed 0
  for {set round 1} {$round <= 16} {incr round} {
    set buffers [hold_buffers $block]
    set taken {}
    set batch {}
    dict for {name inst} $buffers {
      if {[dict exists $taken $name] || ![unneeded_hold_buffer $name $inst $margin]} {
        continue
      }
      lappend batch $name
      set queue [list $name]
      while {[llength $queue]} {
        set queue [lassign $queue next]
        dict set taken $next 1
        foreach neighbour [chain_neighbours [dict get $buffers $next] $buffers] {
          if {![dict exists $taken $neighbour]} {
            lappend queue $neighbour
          }
        }
      }
    }
    if {![llength $batch]} {
      break
    }

    # An empty argument would strip every buffer of the design.
    remove_buffers {*}$batch
    set left [dict size [hold_buffers $block]]
    set gone [expr {[dict size $buffers] - $left}]
    utl::info FLW 951 "hold buffers, round $round: [llength $batch] chosen, $gone removed, $left left"
    if {$gone == 0} {
      break
    }
    incr removed $gone
  }
  utl::info FLW 952 "hold buffers: $before before, $removed removed, [dict size [hold_buffers $block]] left"
}
