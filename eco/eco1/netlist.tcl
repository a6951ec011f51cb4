# ECO 1 netlist patch: ERROR_CMD at 0x014 in the routed top of release 1.2
# Sourced by eco/eco1/route.tcl inside its incremental routing session.
# Every new cell is placed next to the cells that drive it, and every cell
# of the start database keeps its place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set added {}
set created_nets {}
set touched_nets {}

# Lookups
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $inst
}

proc register {name} {
  return [find_inst "$name\$_SDFF_PP0_"]
}

# A register's cell name as synthesis writes it, its bit index escaped
proc register_name {name} {
  return "[string map {\[ \\\[ \] \\\]} $name]\$_SDFF_PP0_"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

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

# Net ahead of the buffers that repair put in front of a pin
proc before_buffers {net} {
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL" || ![string match BUF* [master_of $source]]} {
      return $net
    }
    set net [pin_net $source A]
  }
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# New cells and nets
proc add_cell {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "eco1: cell $name exists already"
  }
  set x [expr {max([$::core xMin] / double($::dbu), $x)}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# Net names differ from every cell name, since a parasitics file maps
# both into one table.
proc add_net {name} {
  set name ${name}_net
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists already"
  }
  lappend ::created_nets $name
  lappend ::touched_nets $name
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

proc near {inst {dx 0.0} {dy 0.0}} {
  lassign [location $inst] x y
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# Core reset
# The peek register's sync reset is an AND2 of the reset and the port bit,
# behind the hold buffers at the flop's D pin.
set opcode0 [register {u_cmd.peek_opcode[0]}]
set peek_gate [driver_of [before_buffers [pin_net $opcode0 D]]]
if {![string match AND2* [master_of $peek_gate]]} {
  error "eco1: peek_opcode\[0\] is not loaded through an AND2 ([master_of $peek_gate])"
}
set reset_n ""
foreach pin {A B} {
  if {[llength [[before_buffers [pin_net $peek_gate $pin]] getBTerms]] > 0} {
    continue
  }
  set reset_n [pin_net $peek_gate $pin]
}
if {$reset_n eq ""} {
  error "eco1: no reset input at [$peek_gate getName]"
}
set reset_driver [driver_of $reset_n]
set reset_high_west [add_net eco1_reset_high_west]
set reset_inverter [add_cell eco1_reset_high_west INVx3_ASAP7_75t_R {*}[near $reset_driver 1.0]]
connect $reset_inverter A $reset_n
connect $reset_inverter Y $reset_high_west
utl::info ECO 101 "core reset taken from [$reset_n getName] ([$reset_driver getName])"

# Test mode as the other gates have it
set test_mode [pin_net [find_inst u_regs.u_response_gate.u_icg] SE]

# Clock leaves of the west column
proc nearest_leaf {x y} {
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_clock_column_0$} [$inst getName]]} {
      continue
    }
    lassign [location $inst] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no leaf of the west column's tree"
  }
  return $best
}

# Unused command bits
# Each gets a port buffer beside its pin, an AND2 for the sync reset and
# its peek flop, like the port bits that the 1.2 design reads.
set other_bits {5 6 7 12 13 14 15 29 30 31}
set peek_qn [dict create]
foreach index {0 1 2 3} {
  dict set peek_qn $index [pin_net [register "u_cmd.peek_opcode\[$index\]"] QN]
  dict set peek_qn [expr {8 + $index}] [pin_net [register "u_cmd.peek_stage\[$index\]"] QN]
}
dict set peek_qn 4 [pin_net [register u_cmd.peek_poly] QN]
for {set index 0} {$index < 13} {incr index} {
  dict set peek_qn [expr {16 + $index}] [pin_net [register "u_cmd.peek_galois\[$index\]"] QN]
}
set peek_other {}
set core_west [expr {[$core xMin] / double($dbu)}]
foreach bit $other_bits index {0 1 2 3 4 5 6 7 8 9} {
  set bterm [$block findBTerm "seq_cmd\[$bit\]"]
  set port_net [$bterm getNet]
  if {[llength [$port_net getITerms]] != 0} {
    error "eco1: seq_cmd\[$bit\] is read already"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.135}]

  set buffer [add_cell eco1_input_seq_cmd_$bit BUFx2_ASAP7_75t_R $core_west $y]
  set buffered [add_net eco1_seq_cmd_$bit]
  connect $buffer A $port_net
  connect $buffer Y $buffered

  set gate [add_cell eco1_peek_other_reset_$index AND2x2_ASAP7_75t_R [expr {$core_west + 1.0}] $y]
  set next [add_net eco1_peek_other_next_$index]
  connect $gate A $buffered
  connect $gate B $reset_n
  connect $gate Y $next

  set flop [add_cell [register_name "u_cmd.peek_other\[$index\]"] SDFHx1_ASAP7_75t_R [expr {$core_west + 2.5}] $y]
  set output [add_net eco1_peek_other_$index]
  connect $flop D $next
  connect $flop QN $output
  connect $flop CLK [pin_net [nearest_leaf {*}[location $flop]] Y]
  dict set peek_qn $bit $output
  lappend peek_other $flop
}

# Error logic
# The sticky bit's next state is (bad | bit & ~clear) & reset_n, one OA331
# whose terms give the load condition: bad & ~(bit & ~clear).
set error_bit [register {u_regs.error_q[0]}]
set sticky [driver_of [before_buffers [pin_net $error_bit D]]]
if {![string match OA331* [master_of $sticky]]} {
  error "eco1: ERROR.bad_command is not an OA331 ([master_of $sticky])"
}
set bad [pin_net $sticky A1]
set bit [pin_net $sticky A2]
if {[pin_net $sticky B1] ne $bad || [pin_net $sticky A3] ne $bit} {
  error "eco1: the sticky bit's OA331 is not (bad | bit) & (bad | ~clear) & reset_n"
}
set bad_qn [pin_net [register u_cmd.bad_command] QN]
if {[pin_net [driver_of $bad] A] ne $bad_qn} {
  error "eco1: [$sticky getName]/A1 is not the inverse of bad_command's QN"
}
if {[pin_net [driver_of $bit] A] ne [pin_net $error_bit QN]} {
  error "eco1: [$sticky getName]/A2 is not the inverse of the sticky bit's QN"
}
set request_data0 [pin_net [register {u_apb.request_data[0]}] QN]
if {[before_buffers [pin_net $sticky B3]] ne $request_data0} {
  error "eco1: [$sticky getName]/B3 is not request_data\[0\]'s QN"
}
if {![string match NAND2* [master_of [driver_of [pin_net $sticky B2]]]]} {
  error "eco1: [$sticky getName]/B2 is not the write-and-select NAND2"
}
set sticky_reset [pin_net $sticky C1]

# The reset for the ERROR_CMD reset gates at the east end of the peek
# register, which one inverter could not drive within the slew limit
set reset_high_east [add_net eco1_reset_high_east]
set reset_inverter [add_cell eco1_reset_high_east INVx3_ASAP7_75t_R {*}[near $sticky 0.0 -1.08]]
connect $reset_inverter A $sticky_reset
connect $reset_inverter Y $reset_high_east

set hold_term [add_net eco1_error_held]
set held [add_cell eco1_error_held OA21x2_ASAP7_75t_R {*}[near $sticky 0.0 1.08]]
connect $held A1 [pin_net $sticky B2]
connect $held A2 [pin_net $sticky B3]
connect $held B $bit
connect $held Y $hold_term

# Gate enable, open in reset like every gate of the design
set enable [add_net eco1_error_cmd_enable]
set enable_gate [add_cell eco1_error_cmd_enable OAI21x1_ASAP7_75t_R {*}[near $sticky 2.0 1.08]]
connect $enable_gate A1 $bad_qn
connect $enable_gate A2 $hold_term
connect $enable_gate B $sticky_reset
connect $enable_gate Y $enable

# ERROR_CMD register
# Its flops stand in a block beside the response register, which reads
# them, with their gate in the middle. Each D gate stands by its peek flop.
set response0 [register {u_regs.response_data[0]}]
lassign [location $response0] response_x response_y
set block_x [expr {$response_x + 8.0}]
set block_y [expr {$response_y + 2.0}]
set gate [add_cell u_regs.u_error_cmd_gate.u_icg ICGx4_ASAP7_75t_SL [expr {$block_x + 6.0}] [expr {$block_y + 2.16}]]
set gated [add_net eco1_error_cmd_clock]
$gated setSigType CLOCK
connect $gate ENA $enable
connect $gate SE $test_mode
connect $gate GCLK $gated
set gate_leaf [nearest_leaf {*}[location $gate]]
connect $gate CLK [pin_net $gate_leaf Y]
utl::info ECO 102 "ERROR_CMD gate clocked by [$gate_leaf getName]"

set error_cmd_qn [dict create]
set error_cmd {}
for {set index 0} {$index < 32} {incr index} {
  set source [dict get $peek_qn $index]
  set source_flop [driver_of $source]
  set data [add_net eco1_error_cmd_next_$index]
  set reset_gate [add_cell eco1_error_cmd_reset_$index NOR2x1_ASAP7_75t_R {*}[near $source_flop 0.0 0.27]]
  connect $reset_gate A $source
  if {[lindex [location $source_flop] 0] < 60.0} {
    connect $reset_gate B $reset_high_west
  } else {
    connect $reset_gate B $reset_high_east
  }
  connect $reset_gate Y $data

  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set flop [add_cell [register_name "u_regs.error_cmd\[$index\]"] SDFHx1_ASAP7_75t_R \
    [expr {$block_x + 4.0 * $column}] [expr {$block_y + 0.27 * $row}]]
  set output [add_net eco1_error_cmd_$index]
  connect $flop D $data
  connect $flop QN $output
  connect $flop CLK $gated
  dict set error_cmd_qn $index $output
  lappend error_cmd $flop
}

# Address decode of 0x014
# Reuses the decode's own AND4 of bits 11:8 and the inverters of bits 4
# and 2 where the start database has them.
proc address_qn {bit} {
  return [pin_net [register "u_apb.request_address\[$bit\]"] QN]
}
proc load_cell {net masters inputs} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [master_of $inst]
    if {![$iterm isInputSignal] || [llength [lmap pattern $masters {expr {[string match $pattern $kind] ? 1 : [continue]}}]] == 0} {
      continue
    }
    set nets {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [[$input getNet] getName]
      }
    }
    if {[lsort $nets] eq [lsort $inputs]} {
      return $inst
    }
  }
  return ""
}
set decode_x [lindex [location [register {u_apb.request_address[4]}]] 0]
set decode_y [lindex [location [register {u_apb.request_address[4]}]] 1]
set upper_names [lmap bit {8 9 10 11} {[address_qn $bit] getName}]
set upper_cell [load_cell [address_qn 8] {AND4*} $upper_names]
if {$upper_cell eq ""} {
  set upper [add_net eco1_address_upper_zero]
  set upper_cell [add_cell eco1_address_upper_zero AND4x1_ASAP7_75t_R $decode_x $decode_y]
  foreach pin {A B C D} bit {8 9 10 11} {
    connect $upper_cell $pin [address_qn $bit]
  }
  connect $upper_cell Y $upper
}
set upper [pin_net $upper_cell Y]
foreach bit {4 2} {
  set inverter [load_cell [address_qn $bit] {INV*} [list [[address_qn $bit] getName]]]
  if {$inverter eq ""} {
    set inverter [add_cell eco1_address_$bit INVx1_ASAP7_75t_R $decode_x $decode_y]
    connect $inverter A [address_qn $bit]
    connect $inverter Y [add_net eco1_address_$bit]
  }
  set address_true($bit) [pin_net $inverter Y]
}
lassign [location $upper_cell] decode_x decode_y

set middle [add_net eco1_address_upper_0x01]
set middle_gate [add_cell eco1_address_upper_0x01 AND5x1_ASAP7_75t_R $decode_x [expr {$decode_y + 1.08}]]
connect $middle_gate A $upper
connect $middle_gate B $address_true(4)
connect $middle_gate C [address_qn 5]
connect $middle_gate D [address_qn 6]
connect $middle_gate E [address_qn 7]
connect $middle_gate Y $middle

set select [add_net eco1_select_error_cmd]
set select_gate [add_cell eco1_select_error_cmd AND5x1_ASAP7_75t_R $decode_x [expr {$decode_y + 1.35}]]
connect $select_gate A $middle
connect $select_gate B $address_true(2)
connect $select_gate C [address_qn 3]
connect $select_gate D [address_qn 1]
connect $select_gate E [address_qn 0]
connect $select_gate Y $select

# Read select, low to read ERROR_CMD: a read of 0x014 out of reset, since
# the response register's sync reset is in its D logic
set read_select_n [add_net eco1_read_error_cmd_n]
set read_gate [add_cell eco1_read_error_cmd_n NAND3x2_ASAP7_75t_R {*}[near $response0 2.0 0.0]]
connect $read_gate A $select
connect $read_gate B [pin_net [register u_apb.request_write] QN]
connect $read_gate C $reset_n
connect $read_gate Y $read_select_n

# Response error: mapped now includes 0x014
set select_n [add_net eco1_select_error_cmd_n]
set select_inverter [add_cell eco1_select_error_cmd_n INVx1_ASAP7_75t_R $decode_x [expr {$decode_y + 1.62}]]
connect $select_inverter A $select
connect $select_inverter Y $select_n
set response_error [register u_regs.response_error]
set error_next [add_net eco1_response_error_next]
set error_gate [add_cell eco1_response_error_next AND2x2_ASAP7_75t_R {*}[near $response_error 1.0 0.0]]
connect $error_gate A [pin_net $response_error D]
connect $error_gate B $select_n
connect $error_gate Y $error_next
connect $response_error D $error_next

# Response data: the old read value, or ERROR_CMD when it is read
for {set index 0} {$index < 32} {incr index} {
  set flop [register "u_regs.response_data\[$index\]"]
  set term [add_net eco1_read_error_cmd_$index]
  set term_gate [add_cell eco1_read_error_cmd_$index NOR2x1_ASAP7_75t_R {*}[near $flop 1.0 0.0]]
  connect $term_gate A $read_select_n
  connect $term_gate B [dict get $error_cmd_qn $index]
  connect $term_gate Y $term
  set next [add_net eco1_response_data_next_$index]
  set merge [add_cell eco1_response_data_next_$index OR2x2_ASAP7_75t_R {*}[near $flop 2.0 0.0]]
  connect $merge A [pin_net $flop D]
  connect $merge B $term
  connect $merge Y $next
  connect $flop D $next
}

# Scan chain 0
# The new flops join the chain where it passes nearest to them: the chain
# element nearest their middle now takes its scan input from the last new
# flop, and the first takes what that element had.
proc next_on_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [master_of [$iterm getInst]]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
      set found [next_on_chain [pin_net [$iterm getInst] Y] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set new_flops [concat $peek_other $error_cmd]
set middle_x 0.0
set middle_y 0.0
foreach flop $new_flops {
  lassign [location $flop] x y
  set middle_x [expr {$middle_x + $x / [llength $new_flops]}]
  set middle_y [expr {$middle_y + $y / [llength $new_flops]}]
}
set net [[$block findBTerm {scan_in[0]}] getNet]
set chain_flops {}
while {1} {
  set flop [next_on_chain $net 0]
  if {$flop eq ""} {
    break
  }
  lappend chain_flops $flop
  set net [pin_net $flop QN]
}
if {[llength $chain_flops] < 1000} {
  error "eco1: chain 0 traced to [llength $chain_flops] flops only"
}
set after ""
set best 1e9
foreach flop $chain_flops {
  lassign [location $flop] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$distance < $best} {
    set after $flop
    set best $distance
  }
}
utl::info ECO 103 "chain 0 of [llength $chain_flops] flops: the new flops go ahead of [$after getName]"

# Nearest-neighbour order from the element that fed it
set scan_net [pin_net $after SI]
lassign [location [driver_of $scan_net]] x y
set left $new_flops
set order {}
while {[llength $left] > 0} {
  set best 1e9
  set pick 0
  foreach flop $left index [lsearch -all $left *] {
    lassign [location $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set pick $index
    }
  }
  set flop [lindex $left $pick]
  lappend order $flop
  set left [lreplace $left $pick $pick]
  lassign [location $flop] x y
}
foreach flop $order {
  connect $flop SI $scan_net
  set scan_net [pin_net $flop QN]
}
connect $after SI $scan_net

# Scan enable from the element's own, through a buffer of their own
set scan_enable [add_net eco1_scan_enable]
set scan_buffer [add_cell eco1_scan_enable BUFx4_ASAP7_75t_R $middle_x $middle_y]
connect $scan_buffer A [pin_net $after SE]
connect $scan_buffer Y $scan_enable
foreach flop $order {
  connect $flop SE $scan_enable
}
utl::info ECO 104 "chain 0 now holds [expr {[llength $chain_flops] + [llength $order]}] flops"

# Supplies of the new cells
global_connect
utl::info ECO 105 "[llength $added] cells added, [llength [lsort -unique $touched_nets]] nets new or changed"
