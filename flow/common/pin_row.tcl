# Pin rows: the ports of named buses, spread evenly along part of an edge
# A group is a port, a whole bus, or a slice of one (bf_rd_data[127:0]).
# Bits go in ascending order along the edge (west to east, south to north),
# with one empty slot between groups. Pins on the south and north edges are
# on M5, those on the west and east edges on M4.

proc bus_bits {groups} {
  set block [ord::get_db_block]
  set bits [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set base $name
      set index 0
    }
    dict lappend bits $base [list $index $name]
  }
  set slots {}
  foreach group $groups {
    set low 0
    set high 1000000
    if {![regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $group -> group high low]} {
      set group $group
    }
    if {![dict exists $bits $group]} {
      utl::error FLW 910 "pin plan names $group, which is no port of [$block getName]"
    }
    if {[llength $slots] > 0} {
      lappend slots ""
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $group]] {
      if {[lindex $bit 0] >= $low && [lindex $bit 0] <= $high} {
        lappend slots [lindex $bit 1]
      }
    }
  }
  return $slots
}

proc place_pin_row {groups edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_ux [expr {[$die xMax] / double($dbu)}]
  set die_uy [expr {[$die yMax] / double($dbu)}]
  set slots [bus_bits $groups]

  # Tracks: M5 at x = 0.012 + 0.048 k, M4 at y = 0.012 + 0.048 k
  set track 0.048
  set offset 0.012
  set pitch [expr {($to - $from) / [llength $slots]}]
  if {$pitch < 2 * $track} {
    utl::error FLW 911 "[llength $slots] pins do not fit between $from and $to um on the $edge edge"
  }

  set position [expr {$from + $pitch / 2.0}]
  foreach name $slots {
    set along [expr {$offset + round(($position - $offset) / $track) * $track}]
    set position [expr {$position + $pitch}]
    if {$name eq ""} {
      continue
    }
    switch $edge {
      bottom {set layer M5; set location [list $along 0]}
      top    {set layer M5; set location [list $along $die_uy]}
      left   {set layer M4; set location [list 0 $along]}
      right  {set layer M4; set location [list $die_ux $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

proc place_pin_at {name edge along} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
  switch $edge {
    bottom {set layer M5; set location [list $along 0]}
    top    {set layer M5; set location [list $along [expr {[$die yMax] / double($dbu)}]]}
    left   {set layer M4; set location [list 0 $along]}
    right  {set layer M4; set location [list [expr {[$die xMax] / double($dbu)}] $along]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
