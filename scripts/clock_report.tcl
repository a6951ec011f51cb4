# Clock arrival at the register and SRAM clock pins, by column and level, of one mode and corner

source [file join [file dirname [info script]] read_layout.tcl]

# Constraints as at sign-off
set derates {}
rename set_timing_derate report_set_timing_derate
proc set_timing_derate {args} {
    lappend ::derates $args
    uplevel 1 [list report_set_timing_derate {*}$args]
}
set ::clock_tree_built 1
foreach file $::env(STA_SDC) {
    read_sdc $file
}

set out [open $::env(STA_OUT).tsv w]
proc row {args} {
    puts $::out [join $args \t]
}

# Derates on the whole design
foreach derate $derates {
    if {[llength $derate] == 2} {
        row derate {*}$derate
    }
}

# Clock nets without parasitics
# A driver on a clock path without parasitics would be timed without its wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver ne "" && [get_property $driver clocks] ne ""} {
        lappend unannotated $name
    }
}
row annotation [llength $unannotated] [lindex $unannotated 0]

# Cell sizes
set sizes {}
foreach file $::env(STA_LEF) {
    set channel [open $file]
    set master ""
    while {[gets $channel line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set master [lindex $words 1]
            }
            SIZE {
                dict set sizes $master [list [lindex $words 1] [lindex $words 3]]
            }
        }
    }
    close $channel
}

# Die and placed components of a DEF, in um
# Names lose the DEF escapes so that they match the netlist's.
proc read_placement {path} {
    set channel [open $path]
    set scale ""
    set die ""
    set components {}
    set inside 0
    set statement ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> scale]} {
                continue
            }
            if {[regexp {^\s*DIEAREA\s} $line]} {
                set points [regexp -inline -all {\(\s*-?\d+\s+-?\d+\s*\)} $line]
                set xs [lmap point $points {expr {[lindex $point 1] / double($scale)}}]
                set ys [lmap point $points {expr {[lindex $point 2] / double($scale)}}]
                set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                continue
            }
            if {[regexp {^\s*COMPONENTS\s} $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        }
        append statement " " $line
        if {[string first ";" $line] < 0} {
            continue
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\m(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $statement -> name master x y orient]} {
            dict set components [string map {\\ {}} $name] \
                [list $master [expr {$x / double($scale)}] [expr {$y / double($scale)}] $orient]
        }
        set statement ""
    }
    close $channel
    if {$scale eq "" || $die eq ""} {
        error "$path has no units or die area"
    }
    return [list $die $components]
}

# Width of a placed component, across the rows
proc placed_width {master orient} {
    if {![dict exists $::sizes $master]} {
        error "$master has no size in the LEF files read"
    }
    lassign [dict get $::sizes $master] width height
    if {$orient in {W E FW FE}} {
        return $height
    }
    return $width
}

lassign [read_placement $::env(STA_DEF)] top_die placement
lassign [read_placement $::env(STA_BLOCK_DEF)] block_die
dict set sizes $::env(STA_BLOCK) [list [expr {[lindex $block_die 2] - [lindex $block_die 0]}] \
    [expr {[lindex $block_die 3] - [lindex $block_die 1]}]]

# Partition outlines, west to east
set outlines {}
foreach block $blocks {
    set name [get_full_name $block]
    if {![dict exists $placement $name]} {
        error "$name is not placed in $::env(STA_DEF)"
    }
    lassign [dict get $placement $name] master x y orient
    lappend outlines [list $name $x [expr {$x + [placed_width $master $orient]}]]
}
if {![llength $outlines]} {
    error "$::env(STA_TOP) places no partition"
}
set outlines [lsort -real -index 1 $outlines]

# Columns
# Partitions that overlap across share a column. Each column reaches half way into the channels beside it, the first
# one to the west edge of the die and the last one to the east edge.
set columns {}
set column_of {}
foreach outline $outlines {
    lassign $outline name west east
    set last [expr {[llength $columns] - 1}]
    if {$last >= 0 && $west < [lindex $columns $last 1]} {
        lset columns $last 1 [expr {max([lindex $columns $last 1], $east)}]
        lset columns $last 2 [concat [lindex $columns $last 2] $name]
    } else {
        lappend columns [list $west $east $name]
        incr last
    }
    dict set column_of $name $last
}
set bounds {}
for {set column 0} {$column < [llength $columns]} {incr column} {
    lassign [lindex $columns $column] west east names
    set low [lindex $top_die 0]
    set high [lindex $top_die 2]
    if {$column > 0} {
        set low [expr {([lindex $columns [expr {$column - 1}] 1] + $west) / 2.0}]
    }
    if {$column < [llength $columns] - 1} {
        set high [expr {($east + [lindex $columns [expr {$column + 1}] 0]) / 2.0}]
    }
    lappend bounds $high
    row column $column [format %.3f $west] [format %.3f $east] [format %.3f $low] [format %.3f $high] [join $names ,]
}
set first_edge [lindex $columns 0 0]
set last_edge [lindex $columns end 1]

# Clock arrival at every register and SRAM clock pin
# Rise arrivals, since every register and SRAM of both levels captures on the rising edge.
set arrivals {}
set unclocked {}
set ends {}
set spare_registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    # An unused spare register has its clock on its cluster's tie net.
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [regexp {(^|/)spare_[0-9]+_low$} [get_full_name $net]]} {
        incr spare_registers
        continue
    }
    set name [get_full_name $instance]
    set kind register
    if {[get_property $instance is_memory]} {
        set kind sram
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_property $clock name}]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![llength $clocks] || ![string is double -strict $late] || ![string is double -strict $early]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set owner [lindex [split $name /] 0]
    if {[dict exists $column_of $owner]} {
        set level partition
        set column [dict get $column_of $owner]
    } else {
        set level top
        if {![dict exists $placement $name]} {
            error "$name is not placed in $::env(STA_DEF)"
        }
        lassign [dict get $placement $name] master x y orient
        set middle [expr {$x + [placed_width $master $orient] / 2.0}]
        set column 0
        while {$middle >= [lindex $bounds $column] && $column < [llength $bounds] - 1} {
            incr column
        }
        if {$middle < $first_edge} {
            dict incr ends [list west [join $clocks +]]
        } elseif {$middle > $last_edge} {
            dict incr ends [list east [join $clocks +]]
        }
    }
    dict lappend arrivals [list [join $clocks +] $column $level $kind] [list $late $early]
    if {$level eq "partition"} {
        dict lappend arrivals [list [join $clocks +] $column $owner $kind] [list $late $early]
    }
}
row unclocked [llength $unclocked] [lindex $unclocked 0]
row spare_registers $spare_registers
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
    foreach side {west east} column [list 0 [expr {[llength $columns] - 1}]] where {first last} {
        set count 0
        if {[dict exists $ends [list $side $clock]]} {
            set count [dict get $ends [list $side $clock]]
        }
        row end $side $clock $count $column "top registers of $clock $side of the $where partition count with column $column"
    }
}

# Groups
proc statistics {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $low $mean $high [expr {$high - $low}]]
}
set means {}
foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock column level kind
    set pairs [dict get $arrivals $key]
    set late [statistics [lmap pair $pairs {lindex $pair 0}]]
    set early [statistics [lmap pair $pairs {lindex $pair 1}]]
    row group $clock $column $level $kind [llength $pairs] {*}$late {*}$early
    if {$kind eq "register" && $level in {partition top}} {
        dict set means $clock $column $level [list [lindex $late 1] [lindex $early 1]]
    }
}

# Clock pins of the partitions
# The timer can leave a hierarchical pin without an arrival (it does where the pin drives several cells), so each
# pin is read at the cells that it drives inside the partition, the latest of them late and the earliest early.
foreach block $blocks {
    set name [get_full_name $block]
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    set late [lmap pin $loads {get_property $pin arrival_max_rise}]
    set early [lmap pin $loads {get_property $pin arrival_min_rise}]
    set measured [llength $loads]
    foreach value [concat $late $early] {
        if {![string is double -strict $value]} {
            set measured 0
        }
    }
    if {$measured} {
        set late [tcl::mathfunc::max {*}$late]
        set early [tcl::mathfunc::min {*}$early]
    } else {
        set late ""
        set early ""
    }
    row partition_pin $name [dict get $column_of $name] $late $early [llength $loads]
}

# Summary of each clock over the columns that hold registers of both levels
dict for {clock columns_of_clock} $means {
    foreach edge {late early} index {0 1} {
        set worst {"" ""}
        set levels {partition {} top {}}
        set compared 0
        dict for {column levels_of_column} $columns_of_clock {
            dict for {level pair} $levels_of_column {
                dict lappend levels $level [lindex $pair $index]
            }
            if {![dict exists $levels_of_column partition] || ![dict exists $levels_of_column top]} {
                continue
            }
            incr compared
            set difference [expr {[lindex [dict get $levels_of_column partition] $index] -
                [lindex [dict get $levels_of_column top] $index]}]
            if {[lindex $worst 0] eq "" || abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference $column]
            }
        }
        set spreads {}
        foreach level {partition top} {
            set values [dict get $levels $level]
            if {[llength $values]} {
                lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            } else {
                lappend spreads ""
            }
        }
        if {$compared} {
            row summary $clock $edge $compared {*}$worst {*}$spreads
        }
    }
}

row done
close $out
