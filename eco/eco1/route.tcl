# ECO 1: netlist patch, placement of the new cells and routing of the nets
# that it touched, on the final database of release 1.2
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Cells of the start database and their placement status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
remove_fillers

# Routing settings, as the routing stage had them
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

source $::env(ECO_NETLIST_TCL)

# Legal places for the new cells alone
set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
check_placement -verbose
set farthest 0.0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
utl::info ECO 110 "new cells placed at most [format %.2f $farthest] um from their targets"
write_db $::env(ECO_NETLIST_ODB)

# Nets to route
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: touched net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set channel [open $::env(ECO_DIR)/nets.txt w]
puts $channel [join [lsort -unique $touched_nets] \n]
close $channel
set channel [open $::env(ECO_DIR)/new_nets.txt w]
puts $channel [join [lsort -unique $created_nets] \n]
close $channel
set channel [open $::env(ECO_DIR)/start_cells.txt w]
foreach name [lsort [dict keys $start_cells]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
utl::info ECO 111 "$rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1

# Antennas
# Each round of diodes is routed again, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(ECO_DIR)/antenna_$round.rpt]
  utl::info ECO 112 "antenna check $round: $violations nets in violation"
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
write_db $::env(ECO_RESULT_ODB)
