# Libraries, netlists and parasitics of one layout, with its partitions in place

foreach file $::env(STA_LIBERTY) {
    read_liberty $file
}
foreach file $::env(STA_NETLISTS) {
    read_verilog $file
}
link_design $::env(STA_TOP)

set blocks {}
if {$::env(STA_BLOCK) ne ""} {
    set blocks [get_cells -filter "ref_name == $::env(STA_BLOCK)"]
    if {![llength $blocks]} {
        error "$::env(STA_TOP) places no $::env(STA_BLOCK)"
    }
}

# Parasitics
# The partition's file is read once for each placement, under its instance.
if {$::env(STA_SPEF) ne ""} {
    read_spef $::env(STA_SPEF)
    foreach block $blocks {
        read_spef -path [get_full_name $block] $::env(STA_BLOCK_SPEF)
    }
}
