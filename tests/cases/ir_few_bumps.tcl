# Top fed from an eighth of its bumps

# Keep every eighth bump of each rail, sourced into the IR script after it has found the bumps
foreach net_name {VDD VSS} {
    set kept {}
    set index 0
    foreach bump [dict get $sources $net_name] {
        if {$index % 8 == 0} {
            lappend kept $bump
        }
        incr index
    }
    dict set sources $net_name $kept
}
