# Flat timing of one mode and corner, with every partition in place

source [file join [file dirname [info script]] read_layout.tcl]

# Constraints as at sign-off
# The files mark the clocks propagated and count port budgets from the measured mean arrival only when
# ::clock_tree_built is set. The flow's other switches stay unset.
set derates {}
rename set_timing_derate flat_set_timing_derate
proc set_timing_derate {args} {
    lappend ::derates $args
    uplevel 1 [list flat_set_timing_derate {*}$args]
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

# Parasitic annotation
# A driver without parasitics is harmless only where it drives nothing, such as an unused input.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        incr unannotated
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr unannotated
    }
}
regexp {Found (\d+) partially} $annotation -> partial
row annotation $unannotated $partial

# Registers and their clock arrival
# Each placement's mean is taken midway between early and late arrival, over its registers and without macros.
set block_names [lmap block $blocks {get_full_name $block}]
set registers 0
set unclocked {}
set latencies {}
set spare_registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} {
        continue
    }
    # An unused spare register has its clock on its cluster's tie net.
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [regexp {(^|/)spare_[0-9]+_low$} [get_full_name $net]]} {
        incr spare_registers
        continue
    }
    incr registers
    if {[get_property $pin clocks] eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $block_names} {
        set owner $::env(STA_TOP)
    }
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict lappend latencies [list $owner $clock] [expr {($late + $early) / 2.0}]
}
row registers $registers [llength $unclocked] [lindex $unclocked 0]
row spare_registers $spare_registers
dict for {key times} $latencies {
    row mean {*}$key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# Slack
foreach side {max min} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set start ""
    set end ""
    if {$worst ne ""} {
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
    }
    row slack $side [sta::worst_slack -$side] [sta::total_negative_slack -$side] \
        [sta::endpoint_violation_count $side] [sta::endpoint_count] $start $end
}

# Failing endpoints by where their worst path starts and ends
proc place_of {name} {
    set parts [split $name /]
    if {[llength $parts] == 1} {
        return port
    }
    if {[lindex $parts 0] in $::block_names} {
        return partition
    }
    return top
}
foreach side {max min} {
    set counts {}
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set key [list [place_of $start] [place_of $end]]
        dict incr counts $key
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $start $end]
        }
    }
    dict for {key count} $counts {
        row failing $side {*}$key $count {*}[dict get $worst $key]
    }
}

# Partition pins
foreach name $block_names {
    foreach pin [get_pins $name/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        row pin $name $port [get_property $pin direction] \
            [get_property $pin arrival_max] [get_property $pin arrival_min] \
            [get_property $pin required_max] [get_property $pin required_min] \
            [llength [get_property $pin clocks]]
    }
}

# Worst paths for the record
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(STA_OUT).rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(STA_OUT).rpt

row done
close $out
