# Slew at every pin of the clock tree against the constraints' clock-path limits

source [file join [file dirname [info script]] read_layout.tcl]

set limits {}
rename set_max_transition slew_set_max_transition
proc set_max_transition {args} {
    lappend ::limits $args
    uplevel 1 [list slew_set_max_transition {*}$args]
}
set ::clock_tree_built 1
foreach file $::env(STA_SDC) {
    read_sdc $file
}

set out [open $::env(STA_OUT).tsv w]
proc row {args} {
    puts $::out [join $args \t]
}

# Limits on clocks
# A limit on a clock with neither -clock_path nor -data_path holds on its clock path too.
set checked {}
foreach limit $limits {
    set flags [lsearch -all -inline $limit -*]
    set values [lsearch -all -inline -not $limit -*]
    lassign $values slew objects
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
        continue
    }
    set edges {rise fall}
    if {"-rise" in $flags && "-fall" ni $flags} {
        set edges rise
    } elseif {"-fall" in $flags && "-rise" ni $flags} {
        set edges fall
    }
    foreach object $objects {
        if {[catch {get_property $object period}]} {
            continue
        }
        foreach edge $edges {
            dict set checked [get_property $object name] $edge $slew
        }
    }
}

# Clock tree pins, from each source up to the register clock pins
dict for {clock edges} $checked {
    set sources [get_property [get_clocks $clock] sources]
    set count 0
    set worst ""
    set worst_slew -1
    foreach pin [get_fanout -from $sources -flat] {
        if {![catch {get_property $pin is_hierarchical} hierarchical] && $hierarchical} {
            continue
        }
        incr count
        dict for {edge slew} $edges {
            set measured [get_property $pin slew_max_$edge]
            if {$measured eq "" || $measured eq "INF" || $measured eq "-INF"} {
                continue
            }
            if {$measured > $worst_slew} {
                set worst_slew $measured
                set worst [get_full_name $pin]
            }
            if {$measured > $slew} {
                row over $clock [get_full_name $pin] $edge $measured $slew
            }
        }
    }
    row clock $clock [join [lsort -unique -real [dict values $edges]] /] $count $worst_slew $worst
}

row done
close $out
