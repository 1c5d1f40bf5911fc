# Floorplan faults

read_db $::env(FAULT_LAYOUT)
set block [ord::get_db_block]
set fault $::env(FAULT)
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the first instance of a kind, by master name
proc first_instance {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "fault: no instance of $pattern"
}

switch $fault {
    macro_orient {
        # Turn the first macro so that its pins face away from its channel
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
                $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
                break
            }
        }
    }
    pin_edge {
        # Move the first command pin to the west edge
        set port [lindex [get_ports cmd_probe_index*] 0]
        place_pin -pin_name [get_name $port] -layer M4 -location [list 0 [expr {[$die yMax] / 2.0 / $dbu}]] -force_to_die_boundary
    }
    north_layer {
        # Move the first descriptor pin from its vertical layer to M7
        set port [lindex [get_ports q_desc*] 0]
        set box [lindex [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBoxes] 0]
        place_pin -pin_name [get_name $port] -layer M7 -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary
    }
    chain_break {
        # Cut one flop out of its chain
        [[first_instance SDFH*] findITerm SI] disconnect
    }
    routing_layer {
        # Allow routing one layer above the block's top layer
        $block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]
    }
    keepout_cell {
        # Move a scan flop into the middle of the keep-out
        set box [[lindex [$block getBlockages] 0] getBBox]
        set flop [first_instance SDFH*]
        $flop setPlacementStatus PLACED
        $flop setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    default {
        error "fault: unknown fault $fault"
    }
}
write_db $::env(FAULT_OUT)
puts "fault: wrote $fault to $::env(FAULT_OUT)"
