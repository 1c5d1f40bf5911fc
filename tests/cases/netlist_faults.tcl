# Netlist faults for the equivalence check

read_db $::env(FAULT_LAYOUT)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Find the first instance of a master pattern in name order
proc first_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "fault: no instance of $pattern"
    }
    [ord::get_db_block] findInst [lindex [lsort -dictionary $found] 0]
}

switch $fault {
    gate_swap {
        # Turn a NAND gate into a NOR gate of the same pins and drive
        set inst [first_instance NAND2x1_ASAP7_75t_*]
        set twin [string map {NAND2 NOR2} [[$inst getMaster] getName]]
        $inst swapMaster [[ord::get_db] findMaster $twin]
        puts "fault: [$inst getName] is now $twin"
    }
    sram_address {
        # Cross the two lowest address pins of one SRAM
        set inst [first_instance fakeram_*]
        set low [$inst findITerm {addr_in[0]}]
        set high [$inst findITerm {addr_in[1]}]
        set low_net [$low getNet]
        set high_net [$high getNet]
        $low disconnect
        $high disconnect
        $low connect $high_net
        $high connect $low_net
        puts "fault: [$inst getName] has addr_in\[0\] and addr_in\[1\] crossed"
    }
    default {
        error "fault: unknown fault $fault"
    }
}
write_db $::env(FAULT_OUT)
puts "fault: wrote $fault to $::env(FAULT_OUT)"
