# ECO 1: timing repair of the new paths on sign-off's extraction
# Every cell and net of the start database is held (dont_touch), so that
# repair can only buffer and size the cells and nets that the patch added.
# Only the cells that repair adds are placed, and only the nets that it
# changes are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  utl::info ECO 120 "corner $corner reads $spef"
  read_spef -corner $corner $spef
}

# Constraints after the extraction, so that the port budgets count from
# the routed reference register, with the test controls free for hold
set ::clock_tree_built 1
set ::free_test_controls 1
read_sdc $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Cells and nets of the start database
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set start_cells [dict create]
set channel [open $::env(ECO_START_CELLS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set start_cells $name 1
}
close $channel
set channel [open $::env(ECO_NEW_NETS)]
set new_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set new_nets $name 1
}
close $channel
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $new_nets [$net getName]] || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
utl::info ECO 121 "[llength $held_cells] start cells and [llength $held_nets] nets held"

# A cell's state is its footprint and place: a threshold swap keeps both,
# and its wires with them.
proc cell_state {inst} {
  return [list [[$inst getMaster] getWidth] [$inst getLocation]]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
remove_fillers

# Routing settings, as the routing stage had them
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# Hold, then setup with the test controls held as in functional use
report_checks -path_delay min -group_path_count 12 -format end
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min
foreach port [all_inputs] {
  unset_case_analysis $port
}
set ::free_test_controls 0
read_sdc $::env(CONSTRAINTS_SDC)
report_checks -path_delay max -group_path_count 12 -format end
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 12 -format end

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# Ends that the 1.2 ECO left under the hold margin
# Its repair read the constraints before its column trim moved the clock,
# so the port budgets counted from a register 2.8 ps from the routed one,
# and some 260 input ends came out at about 2.2 ps (runs/eco1.rst). Each
# end under the margin takes threshold swaps (SLVT to LVT to RVT, each
# slower) of the cells on its worst path, nearest first, so that no
# footprint or wire changes. A cell that feeds other ends too only gives
# them more hold slack, and a swap that costs any path through the cell
# its setup margin is undone.
foreach port [all_inputs] {
  unset_case_analysis $port
}
set ::free_test_controls 1
read_sdc $::env(CONSTRAINTS_SDC)
set margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
proc slower_flavour {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set next [string range $master 0 end-[string length $from]]$to
      set cell [[ord::get_db] findMaster $next]
      set here [[ord::get_db] findMaster $master]
      if {$cell ne "NULL" && [$cell getWidth] == [$here getWidth]} {
        return $next
      }
    }
  }
  return ""
}
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$margin - 0.01}]] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
utl::info ECO 124 "[llength $ends] ends under the hold margin of $margin ps"
set swapped 0
set short 0
foreach end $ends {
  set pin [get_pins $end]
  set tried {}
  while {[get_property $pin slack_min] < $margin} {
    set path [find_timing_paths -path_delay min -to $pin]
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $point_pin]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst ne "NULL" && [lsearch -exact $tried [$inst getName]] < 0} {
        lappend cells $inst
      }
    }
    set swap ""
    foreach inst $cells {
      set slower [slower_flavour [master_of $inst]]
      if {$slower ne ""} {
        set swap $inst
        break
      }
      lappend tried [$inst getName]
    }
    if {$swap eq ""} {
      break
    }
    set master [master_of $swap]
    $swap swapMaster [[ord::get_db] findMaster [slower_flavour $master]]
    set output [get_pins [$swap getName]/[[[$swap getFirstOutput] getMTerm] getName]]
    if {[get_property $output slack_max] < $setup_margin} {
      $swap swapMaster [[ord::get_db] findMaster $master]
      lappend tried [$swap getName]
      continue
    }
    incr swapped
  }
  if {[get_property $pin slack_min] < $margin} {
    incr short
    utl::info ECO 126 "$end: [format %.2f [get_property $pin slack_min]] ps after the swaps"
  }
}
utl::info ECO 125 "$swapped threshold swaps; [llength $ends] ends were under the hold margin, $short still are"

# Ends that no swap could mend
# Each takes a delay buffer at its pin, as many as it needs, up to three.
# The repair would pad them too, but with the start nets free it padded
# some 2,000 other ends at the margin as well.
set padded 0
foreach end $ends {
  set pin [get_pins $end]
  for {set count 1} {$count <= 3 && [get_property $pin slack_min] < $margin} {incr count} {
    set name eco1_hold_[incr padded]
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) -buffer_name $name -net_name ${name}_net
  }
  if {[get_property $pin slack_min] < $margin} {
    utl::warn ECO 127 "$end: [format %.2f [get_property $pin slack_min]] ps after $padded delay buffers"
  }
}
utl::info ECO 128 "$padded delay buffers at the ends that the swaps left short"
report_checks -path_delay min -group_path_count 12 -format end

# Legal places for the cells that repair added or sized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
array set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
  }
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [cell_state $inst]} {
    set changed($name) 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[info exists changed([[$iterm getInst] getName])]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$touched} {
    incr rerouted
  }
}
utl::info ECO 122 "$added cells added and [array size changed] new, sized or moved by repair; $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(ECO_DIR)/antenna_$round.rpt]
  utl::info ECO 123 "antenna check $round: $violations nets in violation"
  if {$violations == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(ECO_DIR)/route_drc_$round.rpt -verbose 1
}
if {[check_antennas] != 0} {
  error "eco1: antenna violations remain"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT_ODB)
