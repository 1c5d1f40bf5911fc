# Placed-design faults

read_db $::env(FAULT_LAYOUT)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Find the macros in name order
proc sorted_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}
}

switch $fault {
    macro_overlap {
        # Move the second macro half its height onto the first
        lassign [sorted_macros] first second
        lassign [$first getLocation] x y
        $second setPlacementStatus PLACED
        $second setLocation $x [expr {$y + [[$second getMaster] getHeight] / 2}]
        $second setPlacementStatus FIRM
    }
    macro_unfixed {
        # Leave the first macro movable
        [lindex [sorted_macros] 0] setPlacementStatus PLACED
    }
    supply_open {
        # Take the first macro's ground pin off its net
        [[lindex [sorted_macros] 0] findITerm VSS] disconnect
    }
    default {
        error "fault: unknown fault $fault"
    }
}
write_db $::env(FAULT_OUT)
puts "fault: wrote $fault to $::env(FAULT_OUT)"
