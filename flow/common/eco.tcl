# Timing ECO on the routed database
# Repair reads sign-off's own extraction of the routed stage, named for each
# corner in ECO_SPEF_<CORNER>, where it is given, else the flow's. Cells
# that the repair leaves alone keep their place, and only the nets whose
# pins were added, removed, resized or moved lose their wires and are
# routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(ECO_HOLD_VIEWS)]} {
  foreach {corner view} $::env(ECO_HOLD_VIEWS) {
    read_liberty -corner $corner -min $view
  }
}
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF)
  if {[info exists ::env(ECO_SPEF_[string toupper $corner])]} {
    set spef $::env(ECO_SPEF_[string toupper $corner])
  }
  utl::info FLW 947 "corner $corner reads $spef"
  read_spef -corner $corner $spef
}

# The constraints come after the extraction, so that the port budgets count
# from the reference pin that the routed clock gives, as at sign-off. Read
# before it, they took a pin chosen on wires of no delay.
set ::clock_tree_built 1
set ::free_test_controls 1
read_sdc $::env(CONSTRAINTS_SDC)

# A level's own clock trim, on the extraction and ahead of any repair
# It may only swap cells for others of the same footprint and pins, which
# leaves the routed wires as they are: the cells are taken as unchanged
# from here on.
if {[info exists ::env(ECO_CLOCK_TRIM_TCL)]} {
  source $::env(ECO_CLOCK_TRIM_TCL)
}

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Cells and connections before the repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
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

# Clock drivers over the clock-path transition limit
# The tree is built on estimated wires. On sign-off's extraction a clock
# driver can come out above the constraint files' limit on clock paths: the
# partition's SRAM clock buffers (BUFx3, from the tree builder) reached
# 93.6 ps at SS against 90. Each buffer that drives a clock net with more
# than 95% of the limit at its output takes the next stronger buffer of its
# kind, until it is below that or none is stronger.
proc clock_path_limit {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> limit]} {
    error "eco: $sdc sets no clock-path transition"
  }
  return $limit
}
set clock_limit [expr {0.95 * [clock_path_limit $::env(CONSTRAINTS_SDC)]}]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set resized_clock 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size kind]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set slew [get_property $pin slew_max]
  set before $master
  while {$slew > $clock_limit} {
    set next [lindex $buffer_sizes [expr {[lsearch -exact $buffer_sizes $size] + 1}]]
    if {$next eq "" || [[ord::get_db] findMaster ${next}_$kind] eq "NULL"} {
      break
    }
    set size $next
    replace_cell [$inst getName] ${size}_$kind
    set slew [get_property $pin slew_max]
  }
  if {[[$inst getMaster] getName] ne $before} {
    utl::info FLW 953 "[$inst getName]: $before -> [[$inst getMaster] getName], clock slew [format %.1f $slew] ps"
    incr resized_clock
  }
}
utl::info FLW 954 "$resized_clock clock drivers resized for the clock-path transition limit"

# Clock gates over the limit
# A gate that drives the leaf buffers of a whole column can leave its far
# loads above the limit even as ICGx4 (109 ps at SS in the top's clean build
# of commit cbb37bf), and no stronger gate of its kind exists. Such a gate
# gets a buffer of ECO_CLOCK_GATE_BUFFER on its output, on the gate's place.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
set dbu [$block getDbUnitsPerMicron]
set buffered_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set slew [worst_load_slew $net]
  if {$slew <= $clock_limit} {
    continue
  }
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock
  lassign [$inst getLocation] x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_CLOCK_GATE_BUFFER) \
    -buffer_name ${name}_buffer -net_name ${name}_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set buffered [$iterm getInst]
    }
  }
  set load_net [[$buffered findITerm Y] getNet]
  $load_net setSigType CLOCK
  [[$inst findITerm GCLK] getNet] setSigType CLOCK
  utl::info FLW 955 "[$inst getName]: [format %.1f $slew] ps at its loads, buffered by [$buffered getName],\
    now [format %.1f [worst_load_slew $load_net]] ps"
  incr buffered_gates
}
utl::info FLW 956 "$buffered_gates clock gates buffered for the clock-path transition limit"

# The constraints once more, on the final clock
# The port budgets count from a reference register that the constraints
# pick when they are read. The clock trim and the resized clock drivers
# above move the registers' arrivals, and the top's reference had moved
# 2.8 ps from where sign-off finds it (runs/eco1.rst), so the hold repair
# below timed the inputs from the wrong register.
read_sdc $::env(CONSTRAINTS_SDC)

# Routing settings, as the routing stage had them
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# Hold repair, shift paths included
# Hold comes first, so that the setup repair after it sees the delay that
# hold buffers add and can size around them. The constraints are read with
# the test controls free for it, and once more with them held for setup.
report_worst_slack -min
source $::env(FLOW_COMMON)/hold_prune.tcl
prune_hold_buffers $::env(HOLD_SLACK_MARGIN)
report_worst_slack -min
set tool_options {}
if {[info exists ::env(HOLD_REPAIR_TOOL_ARGS)]} {
  set tool_options $::env(HOLD_REPAIR_TOOL_ARGS)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$tool_options -verbose

# Setup repair at both corners
# Setup is repaired with the test controls held as in functional mode,
# since with scan enable free its tree to the pclk flops, which only shift
# at 100 MHz, is the worst end and takes the repair's effort.
foreach port [all_inputs] {
  unset_case_analysis $port
}
set ::free_test_controls 0
read_sdc $::env(CONSTRAINTS_SDC)
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_worst_slack -min

# Legal places for new and resized cells only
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
check_placement

# Nets to route again
array set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[info exists changed([[$iterm getInst] getName])]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 950 "[array size changed] cells new, resized or moved; $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT_ODB)
