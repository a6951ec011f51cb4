# Outputs of a timing view marked with the input that they follow
# Sourced by final_views.tcl after write_timing_model, with the level still loaded.
#
# The timer counts the inputs of a gate that carry one signal as switching together, which makes its early
# edge sooner and its late edge later. Flat, it sees that outputs of two placements come from equal registers
# (drain_data_valid of the banks of one row, or rd_data_auto of all eight), and the gates that join them at
# the parent get that spread. A view hides its registers, so the parent times those gates one input at a
# time. write_timing_model marks only outputs that are an input or another output without a register between
# them (same_signal), so we add the mark for clocked outputs too: each names one input that feeds its
# registers. Two placements whose named inputs carry one signal then have outputs that count as one signal.
# That can also join outputs that differ by another input, which only widens the parent's timing.

proc view_signal_sources {pin} {
    set ports {}
    set registers {}
    set memory 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            lappend ports [get_full_name $start]
            continue
        }
        set instance [get_property $start instance]
        if {[get_property $instance is_memory]} {
            set memory 1
            continue
        }
        lappend registers [get_full_name $instance]
    }
    return [list $ports $registers $memory]
}

# Inputs that feed each output, through any number of registers
# An output behind a memory is left out, because the memories of two placements hold different words.
set register_sources {}
set output_sources {}
foreach port [get_ports -filter "direction == output"] {
    lassign [view_signal_sources $port] sources queue memory
    set seen {}
    while {[llength $queue] && !$memory} {
        set next {}
        foreach register $queue {
            if {[dict exists $seen $register]} {
                continue
            }
            dict set seen $register 1
            if {![dict exists $register_sources $register]} {
                set data [get_pins -quiet -of_objects [get_cells $register] -filter "lib_pin_name == D"]
                dict set register_sources $register [expr {[llength $data] ? [view_signal_sources $data] : {{} {} 1}}]
            }
            lassign [dict get $register_sources $register] register_ports register_inputs register_memory
            lappend sources {*}$register_ports
            lappend next {*}$register_inputs
            set memory [expr {$memory || $register_memory}]
        }
        set queue $next
    }
    if {!$memory && [dict size $seen]} {
        dict set output_sources [get_full_name $port] [lsort -unique $sources]
    }
}

# Inputs that can stand for a signal
# Clocks, inputs held by case analysis and inputs tied at every placement never switch in functional mode.
set still {}
foreach port [get_ports -filter "direction == input"] {
    set input [get_full_name $port]
    if {[llength [get_property $port clocks]] || [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"
            || [string match $::view_tied_ports $input]} {
        dict set still $input 1
    }
}

# One input for each output
# The input that feeds the fewest outputs is taken, and no input stands for two outputs, so that outputs of
# one placement are never joined with each other.
set uses {}
dict for {output sources} $output_sources {
    foreach source $sources {
        dict incr uses $source
    }
}
set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::output_sources $a]] - [llength [dict get $::output_sources $b]]}
}}} [lsort -dictionary [dict keys $output_sources]]]
set marks {}
set taken {}
foreach output $order {
    set best ""
    foreach source [lsort -dictionary [dict get $output_sources $output]] {
        if {[dict exists $still $source] || [dict exists $taken $source]} {
            continue
        }
        if {$best eq "" || [dict get $uses $source] < [dict get $uses $best]} {
            set best $source
        }
    }
    if {$best ne ""} {
        dict set marks $output $best
        dict set taken $best 1
    }
}

# Marks into the written view
# A pin that write_timing_model marked already keeps its own mark.
set view_file $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
set channel [open $view_file]
set text [read $channel]
close $channel
if {[string first "define (same_signal, pin, string);" $text] < 0} {
    set anchor "  simulation : false;\n"
    set at [string first $anchor $text]
    if {$at < 0} {
        error "$view_file has no line '[string trim $anchor]' to put the same_signal definition after"
    }
    set text [string replace $text $at [expr {$at + [string length $anchor] - 1}] \
        "$anchor  define (same_signal, pin, string);\n"]
}
set count 0
dict for {output source} $marks {
    set header "pin(\"$output\") \{\n"
    set at [string first $header $text]
    if {$at < 0} {
        error "$view_file has no pin $output"
    }
    set body [expr {$at + [string length $header]}]
    if {[regexp -start $body {\A\s*same_signal} $text]} {
        continue
    }
    set text "[string range $text 0 [expr {$body - 1}]]      same_signal : \"=$source\";\n[string range $text $body end]"
    incr count
}
set channel [open $view_file w]
puts -nonewline $channel $text
close $channel
puts "view_signals: $count clocked outputs of [dict size $output_sources] marked with the input they follow"
