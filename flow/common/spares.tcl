# Spare cell clusters, placed and fixed ahead of global placement
# The logic regions are the stacks of rows that share their west and east
# ends. SPARE_CLUSTERS clusters of SPARE_CELLS are spread over them on a
# grid whose pitch is chosen to give that count, each cluster in one row
# segment near its grid point, and every row site must then lie within
# SPARE_REACH_UM (Manhattan) of a cluster centre.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]

# Cluster masters and width
set masters {}
set width 0
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "spares: no master $name"
  }
  lappend masters $master
  incr width [$master getWidth]
}
set tie_pin [lindex $::env(SPARE_TIE) 1]
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
if {$tie_master eq "NULL" || [$tie_master findMTerm $tie_pin] eq "NULL"} {
  utl::error FLW 961 "spares: no tie cell $::env(SPARE_TIE)"
}
set masters [linsert $masters 0 $tie_master]
incr width [$tie_master getWidth]

# Row segments and the regions they stack into
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] $row]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set regions {}
foreach entry $rows {
  lassign $entry y0 x0 x1 y1 row
  set joined 0
  for {set index 0} {$index < [llength $regions]} {incr index} {
    lassign [lindex $regions $index] rx0 ry0 rx1 ry1 members
    if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
      lset regions $index [list $rx0 $ry0 $rx1 $y1 [concat $members [list $row]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend regions [list $x0 $y0 $x1 $y1 [list $row]]
  }
}

# Grid pitch that gives the wanted count
proc grid_counts {regions pitch} {
  set counts {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    lappend counts [list [expr {max(1, round(($x1 - $x0) / double($pitch)))}] \
      [expr {max(1, round(($y1 - $y0) / double($pitch)))}]]
  }
  return $counts
}
set wanted $::env(SPARE_CLUSTERS)
set best_pitch 0
set best_error ""
for {set pitch [expr {2 * $dbu}]} {$pitch <= [expr {60 * $dbu}]} {incr pitch [expr {$dbu / 20}]} {
  set total 0
  foreach count [grid_counts $regions $pitch] {
    incr total [expr {[lindex $count 0] * [lindex $count 1]}]
  }
  set error [expr {abs($total - $wanted)}]
  if {$best_error eq "" || $error <= $best_error} {
    set best_error $error
    set best_pitch $pitch
  }
}
set counts [grid_counts $regions $best_pitch]
foreach region $regions count $counts {
  lassign $region x0 y0 x1 y1
  utl::info FLW 966 [format "spares: region %.3f %.3f %.3f %.3f, %d x %d clusters" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] {*}$count]
}

# Sites already taken, by row: fixed cells and blockages
set ::row_height [expr {[lindex [lindex $rows 0] 3] - [lindex [lindex $rows 0] 0]}]
set ::row_base [lindex [lindex $rows 0] 0]
set ::taken [dict create]
proc take {x0 y0 x1 y1} {
  for {set y [expr {$::row_base + (($y0 - $::row_base) / $::row_height) * $::row_height}]} {$y < $y1} {incr y $::row_height} {
    dict lappend ::taken $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc is_free {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Nearest free span of one cluster width to a grid point
proc find_span {members cx cy width} {
  set order {}
  foreach row $members {
    set box [$row getBBox]
    lappend order [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}] $row]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy row
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set start [expr {[$box xMin] + (($cx - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 1000} {incr step} {
      set found ""
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x >= [$box xMin] && $x + $width <= [$box xMax] && [is_free $y $x [expr {$x + $width}]]} {
          set found $x
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$dy + $step * $site}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $found]
        }
        break
      }
    }
  }
  return $best
}

# Clusters
# Every input, the register's clock and data among them, is tied low, and
# the outputs are left open. Gates and ties are dont_touch, so that no
# repair sizes or removes them. The registers are left free, since the
# tree builder stops on a dont_touch register.
set clusters {}
set number 0
foreach region $regions count $counts {
  lassign $region x0 y0 x1 y1 members
  lassign $count across up
  for {set j 0} {$j < $up} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      set cx [expr {$x0 + round(($i + 0.5) * ($x1 - $x0) / double($across))}]
      set cy [expr {$y0 + round(($j + 0.5) * ($y1 - $y0) / double($up))}]
      set span [find_span $members $cx $cy $width]
      if {$span eq ""} {
        utl::error FLW 962 "spares: no free row span near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])"
      }
      lassign $span cost row x
      set y [[$row getBBox] yMin]
      set net [odb::dbNet_create $block spare_${number}_low]
      set kinds [dict create]
      foreach master $masters {
        set kind [string tolower [lindex [split [$master getName] x] 0]]
        set kind [expr {$master eq $tie_master ? "tie" : $kind}]
        dict incr kinds $kind
        set name spare_${number}_${kind}_[dict get $kinds $kind]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isInputSignal] || ($master eq $tie_master && [$mterm getName] eq $tie_pin)} {
            $iterm connect $net
          }
        }
        if {![string match DFF* [$master getName]]} {
          $inst setDoNotTouch 1
        }
        incr x [$master getWidth]
      }
      $net setDoNotTouch 1
      take [expr {$x - $width}] $y $x [expr {$y + $::row_height}]
      lappend clusters [list [expr {$x - $width / 2}] [expr {$y + $::row_height / 2}]]
      incr number
    }
  }
}
global_connect

# Reach of every region, sampled at 1 um and at its edges
proc samples {low high step} {
  set points {}
  for {set at $low} {$at < $high} {incr at $step} {
    lappend points $at
  }
  lappend points $high
  return $points
}
set worst 0
set worst_at {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  foreach y [samples [expr {$y0 + $::row_height / 2}] [expr {$y1 - $::row_height / 2}] $dbu] {
    foreach x [samples $x0 $x1 $dbu] {
      set nearest ""
      foreach centre $clusters {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
}
set area 0.0
foreach master $masters {
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
utl::info FLW 963 "spares: $number clusters of [llength $masters] cells ([format %.3f $area] um2 each,\
  [format %.1f [expr {$number * $area}]] um2) in [llength $regions] regions, grid pitch\
  [format %.2f [expr {$best_pitch / double($dbu)}]] um"
utl::info FLW 964 "spares: worst reach [format %.1f [expr {$worst / double($dbu)}]] um at $worst_at"
if {$worst > $reach} {
  utl::error FLW 965 "spares: a row site lies [format %.1f [expr {$worst / double($dbu)}]] um from the nearest cluster,\
    over $::env(SPARE_REACH_UM) um"
}
