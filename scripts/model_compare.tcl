# Partition timing model against the flat layout, one mode and corner a session

set side $::env(COMPARE_SIDE)
set out [open $::env(STA_OUT).tsv w]
proc row {args} {
    puts $::out [join $args \t]
}

# A session that can't go on still ends its file with the reason, and then fails.
proc give_up {message} {
    row fault $message
    close $::out
    puts stderr "model_compare: $message"
    exit 1
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc timed {times} {
    foreach time $times {
        if {[finite $time]} {
            return 1
        }
    }
    return 0
}

proc read_table {file} {
    if {![file exists $file]} {
        give_up "$file is missing"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "done"} {
        give_up "$file stops short"
    }
    set rows [lmap line $lines {split $line \t}]
    foreach fields $rows {
        if {[lindex $fields 0] eq "fault"} {
            give_up "$file: [lindex $fields 1]"
        }
    }
    return $rows
}

# Summary of all sessions
if {$side eq "table"} {
    set compared {}
    set arrivals {}
    set references {}
    set skipped {}
    set shifts {}
    foreach file $::env(COMPARE_FILES) {
        foreach fields [read_table $file] {
            switch [lindex $fields 0] {
                compare {lappend compared [lrange $fields 1 end]}
                mean {lappend arrivals [lrange $fields 1 end]}
                reference {lappend references [lrange $fields 1 end]}
                shift {dict set shifts [lrange $fields 1 3] [lindex $fields 4]}
                untimed - open {dict lappend skipped [list [lindex $fields 0] [lindex $fields 4]] [lindex $fields 3]}
            }
        }
    }
    if {![llength $compared]} {
        give_up "no session compared a pin"
    }

    row mode corner placement pin direction check model_ps flat_ps pessimism_ps table_ps inside sram
    foreach entry $compared {
        row {*}$entry
    }

    # Largest differences by placement and corner
    # Each check shows the range of pessimism over the placement's pins. The clock column is how much later
    # the clock reaches the placement's clock pin in the flat layout than with the model.
    set kinds {setup hold output_late output_early}
    set text [open $::env(STA_OUT).txt w]
    puts $text "Pessimism of the partition's model against the flat layout in ps, negative where the model is optimistic"
    puts $text "A * marks a path that starts or ends at the SRAM, whose view is typical only, so that figure is an estimate."
    puts $text ""
    puts $text [format "%-5s %-6s %-9s %6s  %-16s %-16s %-16s %-16s  %s" mode corner placement clock \
        setup hold "output late" "output early" "largest difference"]
    set groups {}
    foreach entry $compared {
        dict lappend groups [lrange $entry 0 2] $entry
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
        set ranges {}
        set largest {}
        foreach entry [dict get $groups $key] {
            set kind [lindex $entry 5]
            set pessimism [lindex $entry 8]
            dict lappend ranges $kind $pessimism
            if {$largest eq "" || abs($pessimism) > abs([lindex $largest 8])} {
                set largest $entry
            }
        }
        set cells {}
        foreach kind $kinds {
            if {![dict exists $ranges $kind]} {
                lappend cells "-"
                continue
            }
            set values [dict get $ranges $kind]
            lappend cells [format "%+.1f .. %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        set mark [expr {[lindex $largest 11] eq "sram" ? " *" : ""}]
        set shift "-"
        if {[dict exists $shifts $key]} {
            set shift [format %+.1f [dict get $shifts $key]]
        }
        puts $text [format "%-5s %-6s %-9s %6s  %-16s %-16s %-16s %-16s  %+.1f %s %s%s" {*}$key $shift {*}$cells \
            [lindex $largest 8] [lindex $largest 5] [lindex $largest 3] $mark]
    }
    puts $text ""
    dict for {key placements} $skipped {
        lassign $key kind port
        set reason [expr {$kind eq "open" ? "drives nothing at the top" : "is timed on neither side"}]
        puts $text "$port $reason ([llength [lsort -unique $placements]] placements)"
    }

    # Mean clock arrival that the top's port budgets count from
    puts $text ""
    puts $text "Mean clock arrival at the top's registers in ps, midway between early and late, from the model sessions"
    puts $text ""
    puts $text [format "%-5s %-6s %-6s %9s %10s" mode corner clock arrival registers]
    foreach entry [lsort -dictionary $arrivals] {
        puts $text [format "%-5s %-6s %-6s %9.1f %10d" {*}$entry]
    }

    # Reference pins of the hand-off constraints
    puts $text ""
    puts $text "Reference pin of the hand-off constraints against that mean in ps"
    puts $text ""
    puts $text [format "%-5s %-6s %-6s %9s %8s %6s  %s" mode corner clock arrival offset limit pin]
    foreach entry [lsort -dictionary $references] {
        lassign $entry entry_mode entry_corner clock name arrival offset limit
        puts $text [format "%-5s %-6s %-6s %9.1f %+8.1f %6.1f  %s" $entry_mode $entry_corner $clock $arrival $offset $limit $name]
    }
    close $text
    row done
    close $out
    exit 0
}

source [file join [file dirname [info script]] read_layout.tcl]
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)

# A level's own model against the level flat, at the level's ports
# The model side places the view once in a netlist with the same ports. Both sides read constraints whose
# port delays count from the clock's edge at its port, because the reference register of the hand-off
# constraints lies inside the view.
if {$side in {port_model port_flat}} {
    row session $side $mode $corner
    set ::clock_tree_built 1
    foreach file $::env(STA_SDC) {
        read_sdc $file
    }
    set sta_crpr_enabled 0
    set level $::env(COMPARE_LEVEL)

    set slacks {}
    set count 0
    foreach port [get_ports] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[llength [get_property $port clocks]] && $direction eq "input"} {
            continue
        }
        set side_of [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach path_delay {max min} {
            set path [lindex [find_timing_paths $side_of $port -path_delay $path_delay -group_path_count 1] 0]
            if {$path ne ""} {
                dict set slacks [list $name $path_delay] [get_property $path slack]
                row port $name $direction $path_delay [get_property $path slack]
            }
        }
        dict set slacks [list $name direction] $direction
        incr count
    }
    if {!$count} {
        give_up "$::env(STA_TOP) has no port to compare"
    }
    if {$side eq "port_model"} {
        row done
        close $out
        exit 0
    }

    set model_slacks {}
    set model_ports {}
    foreach fields [read_table $::env(COMPARE_MODEL)] {
        switch [lindex $fields 0] {
            session {
                if {[lrange $fields 1 end] ne [list port_model $mode $corner]} {
                    give_up "$::env(COMPARE_MODEL) holds the session [lrange $fields 1 end], not the port model at $mode $corner"
                }
            }
            port {
                dict set model_slacks [list [lindex $fields 1] [lindex $fields 3]] [lindex $fields 4]
            }
        }
    }

    set tolerance 1.0
    set unmatched {}
    set optimistic {}
    foreach port [get_ports] {
        set name [get_full_name $port]
        if {![dict exists $slacks [list $name direction]]} {
            continue
        }
        set direction [dict get $slacks [list $name direction]]
        set checks [expr {$direction eq "input" ? {setup max hold min} : {output_late max output_early min}}]
        set timed 0
        foreach {check path_delay} $checks {
            set key [list $name $path_delay]
            set flat_timed [dict exists $slacks $key]
            set model_timed [dict exists $model_slacks $key]
            if {!$flat_timed && !$model_timed} {
                continue
            }
            set timed 1
            if {$flat_timed != $model_timed} {
                set where [expr {$model_timed ? "by the model" : "in the flat layout"}]
                lappend unmatched "$name: $check is timed only $where"
                continue
            }
            set model_value [dict get $model_slacks $key]
            set flat_value [dict get $slacks $key]
            set pessimism [expr {$flat_value - $model_value}]
            row compare $mode $corner $level $name $direction $check [format %.2f $model_value] \
                [format %.2f $flat_value] [format %.2f $pessimism] - - ""
            if {$pessimism < -$tolerance} {
                lappend optimistic [format "%s: %s %.2f ps optimistic" $name $check [expr {-$pessimism}]]
            }
        }
        if {!$timed} {
            row untimed $mode $corner $level $name
        }
    }
    foreach line $optimistic {
        row optimistic $line
    }
    foreach line $unmatched {
        row unmatched $line
    }
    if {[llength $unmatched]} {
        give_up "ports or checks that could not be matched: [llength $unmatched], first: [lindex $unmatched 0]"
    }
    if {[llength $optimistic]} {
        give_up "checks optimistic by more than $tolerance ps: [llength $optimistic], first: [lindex $optimistic 0]"
    }
    row done
    close $out
    exit 0
}
set block_name $::env(COMPARE_BLOCK)
row session $side $mode $corner

# Constraints as at sign-off
set ::clock_tree_built 1
foreach file $::env(STA_SDC) {
    read_sdc $file
}

# The credit for a common clock path belongs to one launch and capture pair. Left on, it would enter the
# required time of a pin from whichever launch is worst there, so it is off on both sides.
set sta_crpr_enabled 0

if {$side eq "model"} {
    set blocks [get_cells -quiet -filter "ref_name == $block_name"]
}
if {![llength $blocks]} {
    give_up "$::env(STA_TOP) places no $block_name"
}

# Mean clock arrival at the top's registers
if {$side eq "model"} {
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set instance [get_property $pin instance]
        if {[get_property $instance is_memory] || [get_property $instance ref_name] eq $block_name} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            dict lappend latencies [get_property $clock name] [expr {($late + $early) / 2.0}]
        }
    }
    set means {}
    dict for {clock times} $latencies {
        dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        row mean $mode $corner $clock [dict get $means $clock] [llength $times]
    }
}

# Reference pin of the hand-off constraints
# Every port budget there counts from one register's clock pin, chosen in a slow-corner session. Its
# arrival must stay within 5% of the period or 30 ps of the mean at every corner, whichever is less.
if {$side eq "model" && [info exists ::env(COMPARE_HANDOFF_SDC)] && $::env(COMPARE_HANDOFF_SDC) ne ""} {
    set handoff_sdc $::env(COMPARE_HANDOFF_SDC)
    if {![file exists $handoff_sdc]} {
        give_up "$handoff_sdc is missing"
    }
    set references {}
    set channel [open $handoff_sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line - clock name]} {
            dict set references $clock $name 1
        }
    }
    close $channel
    if {![dict size $references]} {
        give_up "$handoff_sdc names no reference pin"
    }
    set far {}
    dict for {clock names} $references {
        if {![dict exists $means $clock]} {
            give_up "$handoff_sdc counts from $clock, which reaches no register of the top"
        }
        set limit [expr {min(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
        foreach name [dict keys $names] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                give_up "the reference pin $name of $handoff_sdc is not in the layout"
            }
            set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            set offset [expr {$arrival - [dict get $means $clock]}]
            row reference $mode $corner $clock $name [format %.2f $arrival] [format %.2f $offset] [format %.1f $limit]
            if {abs($offset) > $limit} {
                lappend far [format "%s of %s is %.1f ps from the mean of %s at %s, more than %.1f ps" \
                    $name $handoff_sdc $offset $clock $corner $limit]
            }
        }
    }
    if {[llength $far]} {
        give_up [lindex $far 0]
    }
}

# Pins of every placement
# The clock arrival at the placement's clock pin is the reference on both sides. The model side also keeps
# the values of the model's own arcs at the slews and loads that the top gives them.
set clocks {}
set pins {}
foreach block $blocks {
    set name [get_full_name $block]
    set clock_pins {}
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
            lappend clock_pins $pin
        }
    }
    if {[llength $clock_pins] != 1} {
        give_up "$name has [llength $clock_pins] clock pins"
    }
    set clock_pin [lindex $clock_pins 0]
    set clock_port [string range [get_full_name $clock_pin] [string length $name/] end]
    set reference [list $clock_port [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
    dict set clocks $name $reference
    row clock $name {*}$reference

    foreach pin [get_pins $name/*] {
        set port [string range [get_full_name $pin] [string length $name/] end]
        if {$port eq $clock_port} {
            continue
        }
        set direction [get_property $pin direction]
        set values [list $direction [get_property $pin required_max] [get_property $pin required_min] \
            [get_property $pin arrival_max] [get_property $pin arrival_min]]

        # Arcs of the model
        if {$side eq "model"} {
            set arcs {setup {} hold {} late {} early {}}
            foreach edge [get_timing_edges -to $pin] {
                set from [get_full_name [get_property $edge from_pin]]
                set prefix "$from -> [get_full_name $pin] "
                set edge_name [get_property $edge full_name]
                if {[string first $prefix $edge_name] != 0} {
                    give_up "the arc $edge_name is named in a way that this script does not read"
                }
                set role [string range $edge_name [string length $prefix] end]
                if {$role eq "wire"} {
                    continue
                }
                if {$from ne [get_full_name $clock_pin]} {
                    give_up "$name/$port has an arc that does not start at its clock pin: $edge_name"
                }
                set late_values [list [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]]
                set early_values [list [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]]
                switch -- $role {
                    setup {dict lappend arcs setup {*}$late_values}
                    hold {dict lappend arcs hold {*}$early_values}
                    "Reg Clk to Q" {
                        dict lappend arcs late {*}$late_values
                        dict lappend arcs early {*}$early_values
                    }
                    default {
                        give_up "$name/$port has a $role arc, which this comparison does not cover"
                    }
                }
            }
            foreach {arc pick} {setup max hold max late max early min} {
                set found [dict get $arcs $arc]
                lappend values [expr {[llength $found] ? [tcl::mathfunc::$pick {*}$found] : ""}]
            }

            # Loads of an output at the top
            set loads ""
            if {$direction eq "output"} {
                set net [get_nets -of_objects $pin]
                set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
            }
            lappend values $loads

            # Worst slack through the pin, for the flat session to hold against its own
            foreach path_delay {max min} {
                set path [lindex [find_timing_paths -through $pin -path_delay $path_delay -group_path_count 1] 0]
                if {$path ne ""} {
                    row slack $name $port $path_delay [get_property $path slack]
                }
            }
        }
        dict set pins [list $name $port] $values
        row pin $name $port {*}$values
    }
}

if {$side eq "model"} {
    row done
    close $out
    exit 0
}

# Model side of the same mode and corner
set model_clocks {}
set model_pins {}
set model_slacks {}
foreach fields [read_table $::env(COMPARE_MODEL)] {
    switch [lindex $fields 0] {
        session {
            if {[lrange $fields 1 end] ne [list model $mode $corner]} {
                give_up "$::env(COMPARE_MODEL) holds the session [lrange $fields 1 end], not the model at $mode $corner"
            }
        }
        clock {dict set model_clocks [lindex $fields 1] [lrange $fields 2 end]}
        pin {dict set model_pins [lrange $fields 1 2] [lrange $fields 3 end]}
        slack {dict set model_slacks [lrange $fields 1 3] [lindex $fields 4]}
    }
}
if {![dict size $model_pins]} {
    give_up "$::env(COMPARE_MODEL) holds no pin"
}

# Comparison of every pin
# Each check is the worst path through the pin, late or early, on both sides with the top's derates. A
# hierarchical pin has no timing point of its own in the flat layout, and its arrival and required time
# are those of its net's driver, so they would leave out the wire between the driver and the pin. The
# paths' slacks need no such point. Beside them stands the model's own arc as the top looks it up.
set tolerance 1.0
set unmatched {}
set optimistic {}
set shifted {}
foreach key [dict keys $model_pins] {
    if {![dict exists $pins $key]} {
        lappend unmatched "[join $key /] is in the model but not in the flat layout"
    }
}
dict for {key values} $pins {
    lassign $key name port
    if {![dict exists $model_pins $key]} {
        lappend unmatched "$name/$port is in the flat layout but not in the model"
        continue
    }
    if {![dict exists $model_clocks $name] ||
            [lindex [dict get $model_clocks $name] 0] ne [lindex [dict get $clocks $name] 0]} {
        lappend unmatched "$name has another clock pin in the model"
        continue
    }
    lassign [dict get $model_clocks $name] - model_late model_early
    lassign [dict get $clocks $name] - flat_late flat_early
    if {![dict exists $shifted $name]} {
        dict set shifted $name 1
        row shift $mode $corner $name [format %.2f [expr {$flat_late - $model_late}]] [format %.2f [expr {$flat_early - $model_early}]]
    }
    lassign $values direction flat_required_max flat_required_min flat_arrival_max flat_arrival_min
    lassign [dict get $model_pins $key] model_direction model_required_max model_required_min \
        model_arrival_max model_arrival_min setup hold late early loads
    if {$direction ne $model_direction} {
        lappend unmatched "$name/$port is an $direction in the flat layout and an $model_direction in the model"
        continue
    }

    # Pins that neither side times, and outputs that the top leaves open
    set flat_times [lrange $values 1 4]
    set model_times [lrange [dict get $model_pins $key] 1 4]
    if {![timed $flat_times] && ![timed $model_times]} {
        row untimed $mode $corner $name $port
        continue
    }
    if {$direction eq "output" && $loads == 0 && ![timed $flat_times]} {
        row open $mode $corner $name $port
        continue
    }

    if {$direction eq "input"} {
        set checks [list setup max $model_required_max $flat_required_max $setup \
            hold min $model_required_min $flat_required_min $hold]
    } else {
        set checks [list output_late max $model_arrival_max $flat_arrival_max $late \
            output_early min $model_arrival_min $flat_arrival_min $early]
    }
    foreach {check path_delay model_time flat_time table} $checks {
        if {![finite $model_time] && ![finite $flat_time]} {
            continue
        }
        if {![finite $model_time] || ![finite $flat_time]} {
            set where [expr {[finite $model_time] ? "by the model" : "in the flat layout"}]
            lappend unmatched "$name/$port: $check is timed only $where"
            continue
        }
        if {$table eq ""} {
            lappend unmatched "$name/$port: the model has no $check arc"
            continue
        }
        if {![dict exists $model_slacks [list $name $port $path_delay]]} {
            lappend unmatched "$name/$port: the model session gives no $path_delay slack"
            continue
        }

        # Register at the inside end of the worst path
        set path [lindex [find_timing_paths -through [get_pins $name/$port] -path_delay $path_delay \
            -group_path_count 1] 0]
        if {$path eq ""} {
            lappend unmatched "$name/$port: no $path_delay path through it in the flat layout"
            continue
        }
        set end [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        set end_name [get_full_name $end]
        if {[string first $name/ $end_name] != 0} {
            lappend unmatched "$name/$port: its worst $path_delay path has its inside end at $end_name"
            continue
        }
        set inside [string range $end_name [string length $name/] end]
        set sram [expr {[get_property [get_property $end instance] is_memory] ? "sram" : ""}]

        # Slack of the worst path through the pin on each side. A slack larger with the model than flat is
        # optimism of the model.
        set model_value [dict get $model_slacks [list $name $port $path_delay]]
        set flat_value [get_property $path slack]
        set pessimism [expr {$flat_value - $model_value}]
        row compare $mode $corner $name $port $direction $check [format %.2f $model_value] [format %.2f $flat_value] \
            [format %.2f $pessimism] [format %.2f $table] $inside $sram
        if {$pessimism < -$tolerance} {
            lappend optimistic [format "%s/%s: %s %.2f ps optimistic" $name $port $check [expr {-$pessimism}]]
        }
    }
}

foreach line $optimistic {
    row optimistic $line
}
foreach line $unmatched {
    row unmatched $line
}
if {[llength $unmatched]} {
    give_up "pins or arcs that could not be matched: [llength $unmatched], first: [lindex $unmatched 0]"
}
if {[llength $optimistic]} {
    give_up "arcs optimistic by more than $tolerance ps: [llength $optimistic], first: [lindex $optimistic 0]"
}
row done
close $out
