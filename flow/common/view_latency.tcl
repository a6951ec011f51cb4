# Check arcs of inputs whose budget leaves out the clock latency
# Sourced by final_views.tcl after write_timing_model, with the level still loaded.
#
# write_timing_model writes each setup arc as the data delay to the register, less the clock latency to it,
# plus the register's check. That is the requirement at the view's clock pin for a budget that counts from
# the clock edge. Where the constraints give an input a budget with -ignore_clock_latency (the asynchronous
# resets, bounded to one period across the die), the parent's timer also leaves the latency out, so the arc
# as written promises the whole internal clock latency more than the layout gives. For each such input the
# setup arcs are written again without that credit: each entry becomes the largest data delay plus check
# over the registers of the arc's clock, at the entry's input transition, timed here with the budget's own
# exception. An entry that is already larger stays.
#
# The constraint files list those inputs in latency_free_inputs and give their budget in
# latency_free_limit; a level whose files have no such list has nothing to rewrite.

if {![info exists ::latency_free_inputs] || ![llength $::latency_free_inputs]} {
    puts "view_latency: no input with a budget that leaves out the clock latency"
    return
}
if {![info exists ::latency_free_limit]} {
    error "view_latency: the constraints list latency_free_inputs but give no latency_free_limit"
}

# Largest data delay plus check at each transition, by the clock of the checked register
# $edge is rise or fall, $slews the transitions at the input.
proc latency_free_requirements {port edge slews} {
    set result {}
    foreach slew $slews {
        set_input_transition -$edge $slew $port
        set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            set pin [get_property $end endpoint]
            set clock_pins [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input && is_clock"]
            set clocks {}
            foreach clock_pin $clock_pins {
                foreach clock [get_property $clock_pin clocks] {
                    lappend clocks [get_name $clock]
                }
            }
            set clocks [lsort -unique $clocks]
            if {[llength $clocks] != 1} {
                error "view_latency: [get_full_name $pin] is clocked by [llength $clocks] clocks"
            }
            # The budget's required time is the limit less the register's check.
            set need [expr {[get_property $end arrival] + $::latency_free_limit - [get_property $end required]}]
            set key [list [lindex $clocks 0] $slew]
            if {![dict exists $result $key] || $need > [dict get $result $key]} {
                dict set result $key $need
            }
        }
    }
    set_input_transition -$edge 0 $port
    return $result
}

proc liberty_values {text} {
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $text] {
        lappend rows [split [string trim $row {"}] ,]
    }
    return $rows
}

set view_file $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
set channel [open $view_file]
set text [read $channel]
close $channel

set rewritten 0
foreach input $::latency_free_inputs {
    set port [get_ports $input]
    set header "pin(\"$input\") \{\n"
    set start [string first $header $text]
    if {$start < 0} {
        error "view_latency: $view_file has no pin $input"
    }
    set finish [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$finish < 0} {
        set finish [string first "\n  \}" $text $start]
    }
    set body [string range $text $start $finish]
    set found 0
    set position 0
    while {[set open [string first "timing() \{" $body $position]] >= 0} {
        # The timing group runs to its matching brace.
        set depth 0
        set close -1
        for {set at [expr {$open + 9}]} {$at < [string length $body]} {incr at} {
            switch -- [string index $body $at] {
                "\{" {incr depth}
                "\}" {
                    incr depth -1
                    if {$depth == 0} {
                        set close $at
                        break
                    }
                }
            }
        }
        if {$close < 0} {
            error "view_latency: a timing group of $input in $view_file does not end"
        }
        set group [string range $body $open $close]
        set position [expr {$open + 1}]
        if {![regexp {related_pin : "([^"]+)";} $group -> clock] || ![regexp {timing_type : setup_rising;} $group]} {
            continue
        }
        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge OPEN "\\\{"] {EDGE_constraint\(([A-Za-z0-9_]+)\) OPEN\s*values\(([^;]*)\);}]
            if {![regexp -indices $pattern $group -> template_range values_range]} {
                continue
            }
            set template [string range $group {*}$template_range]
            set pattern [string map [list NAME $template OPEN "\\\{" CLOSE "\\\}"] {lu_table_template\(NAME\) OPEN([^CLOSE]*)CLOSE}]
            if {![regexp $pattern $text -> template_body]} {
                error "view_latency: $view_file has no template $template"
            }
            if {![regexp {variable_2 : constrained_pin_transition;} $template_body]
                    || ![regexp {index_2\("([^"]*)"\);} $template_body -> slews]} {
                error "view_latency: template $template of $input has no constrained_pin_transition axis second"
            }
            set slews [split $slews ,]
            set needs [latency_free_requirements $port $edge $slews]
            set rows [liberty_values [string range $group {*}$values_range]]
            set new_rows {}
            set raised 0
            foreach row $rows {
                set new_row {}
                foreach value $row slew $slews {
                    if {![dict exists $needs [list $clock $slew]]} {
                        error "view_latency: $input has a setup arc to $clock, but no register of $clock is timed from it"
                    }
                    set need [dict get $needs [list $clock $slew]]
                    if {$need > $value} {
                        set value [format %.2f $need]
                        incr raised
                    }
                    lappend new_row $value
                }
                lappend new_rows "\"[join $new_row ,]\""
            }
            set group [string replace $group {*}$values_range [join $new_rows ",\\\n "]]
            puts [format "view_latency: %s %s setup to %s: %d of %d entries raised, to %.2f ps at the first transition" \
                $input $edge $clock $raised [expr {[llength $rows] * [llength $slews]}] \
                [dict get $needs [list $clock [lindex $slews 0]]]]
            incr found
        }
        set body [string replace $body $open $close $group]
        set position [expr {$open + [string length $group]}]
    }
    if {!$found} {
        error "view_latency: $view_file has no setup arc on $input"
    }
    set text [string replace $text $start $finish $body]
    incr rewritten
}

set channel [open $view_file w]
puts -nonewline $channel $text
close $channel
puts "view_latency: setup arcs of $rewritten inputs written without the clock latency"
