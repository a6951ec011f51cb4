# Core clock trunk of the top
# The clock runs from its west pin along the middle of the band as an
# H-tree to one tap per column: one trunk line to the middle of the band,
# two branches to the middles of column pairs 0-1 and 2-3, and four legs to
# the taps, so every tap sits the same wire length and the same cells from
# the pin. Each tap drives its column's north and south bank pins and,
# through a delay line that clock_balance.tcl sets after the tree is built,
# the tree of the column's own registers. Clock gates whose registers lie in
# several columns get a copy in each.
source $::env(FLOW_COMMON)/cts_blocks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set clock_net [$block findNet clk]
set clock_port [$block findBTerm clk]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_buffer {name x y input_net {cell ""}} {
  set block [ord::get_db_block]
  if {$cell eq ""} {
    set cell $::trunk_cell
  }
  set buffer [odb::dbInst_create $block $cell ${name}_buffer]
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {[um $x] - [$cell getWidth] / 2}] [um $y]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output_net
}

# Columns from the bank clock pins
# Bank c and bank c+4 share column c, and their clock pins face each other
# across the band.
set bank_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  dict lappend bank_pins [expr {round($x / double($dbu) * 10)}] [list $iterm $y]
}
set columns {}
foreach key [lsort -integer [dict keys $bank_pins]] {
  set pins [dict get $bank_pins $key]
  if {[llength $pins] != 2} {
    utl::error FLW 960 "column at x [expr {$key / 10.0}] um has [llength $pins] bank clock pins, not 2"
  }
  lappend columns [list [expr {$key / 10.0}] [lmap pin $pins {lindex $pin 0}] \
    [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2.0 / $dbu}]]
}
if {[llength $columns] != 4} {
  utl::error FLW 961 "[llength $columns] bank columns found, not 4"
}
set band_middle [lindex $columns 0 2]
set column_x [lmap column $columns {lindex $column 0}]
set ::column_bounds {}
for {set c 0} {$c < 3} {incr c} {
  lappend ::column_bounds [expr {([lindex $column_x $c] + [lindex $column_x [expr {$c + 1}]]) / 2.0}]
}
proc column_of {x} {
  set c 0
  foreach bound $::column_bounds {
    if {$x >= $bound} {
      incr c
    }
  }
  return $c
}

# Sinks off the clock net
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    $iterm disconnect
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
    $iterm disconnect
  } elseif {[$iterm isClocked]} {
    lappend registers $iterm
    $iterm disconnect
  } else {
    utl::error FLW 962 "clk reaches [$inst getName]/[[$iterm getMTerm] getName], which is neither register, gate nor bank"
  }
}

# Trunk, branches and legs
# The pin's net ends at a first buffer beside the pin. Repeaters split the
# run to the middle of the band into three equal parts.
lassign [[lindex [$clock_port getBPins] 0] getBBox] port_box
set root_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2.0}]
set net [clock_buffer clock_trunk_0 2.0 $band_middle $clock_net]
set trunk_nets [list $net]
foreach part {1 2 3} {
  set x [expr {2.0 + ($root_x - 2.0) * $part / 3.0}]
  set net [clock_buffer clock_trunk_$part $x $band_middle $net]
  lappend trunk_nets $net
}
set branch_nets {}
set leg_nets {}
set tap_nets {}
foreach pair {{0 1} {2 3}} side {west east} {
  lassign $pair first second
  set x [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2.0}]
  set branch [clock_buffer clock_branch_$side $x $band_middle [lindex $trunk_nets end]]
  lappend branch_nets $branch
  foreach c $pair {
    set tap [clock_buffer clock_tap_$c [lindex $column_x $c] $band_middle $branch]
    lappend tap_nets $tap
    foreach iterm [lindex $columns $c 1] {
      $iterm connect $tap
    }
  }
}

# Column roots
# The root of each column's own tree stands beside its tap. The delay line
# goes in between once the trees are built.
set root_cell [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
set column_nets {}
for {set c 0} {$c < 4} {incr c} {
  lappend column_nets [clock_buffer clock_column_$c [expr {[lindex $column_x $c] + 1.0}] \
    [expr {$band_middle + 0.27}] [lindex $tap_nets $c] $root_cell]
}
foreach iterm $registers {
  lassign [[$iterm getInst] getLocation] x y
  $iterm connect [lindex $column_nets [column_of [expr {$x / double($dbu)}]]]
}

# Clock gates, one copy in each column that holds some of their registers
# A copy takes the gate's enable and test enable, and its registers in that
# column. The gate itself keeps the column with most of its registers.
set gated_nets {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set by_column [dict create]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend by_column [column_of [expr {$x / double($dbu)}]] $iterm
  }
  set home ""
  dict for {c sinks} $by_column {
    if {$home eq "" || [llength $sinks] > [llength [dict get $by_column $home]]} {
      set home $c
    }
  }
  [$gate findITerm CLK] connect [lindex $column_nets $home]
  lappend gated_nets [$output getName]
  dict for {c sinks} $by_column {
    if {$c == $home} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column$c"]
    set copy_net [odb::dbNet_create $block "[$output getName]_column$c"]
    $copy_net setSigType CLOCK
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [lindex $column_nets $c]
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $copy_net
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    lappend gated_nets [$copy_net getName]
    utl::info FLW 963 "[$gate getName] copied into column $c for [llength $sinks] registers"
  }
}
utl::info FLW 964 "clock trunk to [llength $tap_nets] taps, [llength $registers] registers and\
  [llength $gates] gates on the column roots"

# Upper layers, matched legs and wide wires for the trunk
# The column roots and the gated nets are left to the tree builder, which
# builds nothing above them.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $trunk_nets $branch_nets $tap_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
set_net_routing -layers M6-M7 [lmap net [concat $trunk_nets $branch_nets] {$net getName}]
set_net_routing -match_length 2 [lmap net $branch_nets {$net getName}]
set_net_routing -match_length 2 [lmap net $tap_nets {$net getName}]

# Gates sized up, gated trees first
# An ICGx1 behind a tree of a hundred registers or more leaves them 110 to
# 260 ps after the gate. The gated trees are built ahead of the column
# trees, so that the tree builder counts their delay when it balances each
# column's registers against its gates.
set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach name $gated_nets {
  [[[$block findNet $name] getFirstOutput] getInst] swapMaster $gate_cell
}
global_connect
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
# The other clocks keep the tree builder's own tree from their ports
set other_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne $clock_net} {
      lappend other_nets [[$port getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat [lmap net $column_nets {$net getName}] $other_nets]}"
