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
    hash_index {
        # Complement the gate that drives the first insert hash index bit
        set flops {}
        foreach inst [$block getInsts] {
            if {[string match {*u_insert.s1_index*} [$inst getName]]} {
                lappend flops [$inst getName]
            }
        }
        if {![llength $flops]} {
            error "fault: no insert hash index flop"
        }
        set flop [$block findInst [lindex [lsort -dictionary $flops] 0]]
        set driver {}
        foreach iterm [[[$flop findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            error "fault: nothing drives D of [$flop getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match XNOR2* $master]} {
            set twin [string map {XNOR2 XOR2} $master]
        } elseif {[string match XOR2* $master]} {
            set twin [string map {XOR2 XNOR2} $master]
        } else {
            error "fault: D of [$flop getName] comes from $master, not an XOR or XNOR gate"
        }
        $driver swapMaster [[ord::get_db] findMaster $twin]
        puts "fault: [$driver getName] before [$flop getName] is now $twin"
    }
    default {
        error "fault: unknown fault $fault"
    }
}
write_db $::env(FAULT_OUT)
puts "fault: wrote $fault to $::env(FAULT_OUT)"
