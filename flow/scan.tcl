# Scan insertion on the database

# Swap every flop for its mux-D twin of the same drive and threshold, with its test enable on the named port
# SDFH keeps DFFHQN's D, CLK and QN, so the functional wiring stays as it is.
proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
            continue
        }
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $name"
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            puts "scan: [$inst getName] ([$master getName]) has no scan twin"
            incr plain
        }
    }
    if {$plain} {
        error "scan: $plain registers left without a scan twin"
    }
    puts "scan: swapped $swapped flops"
    return $swapped
}

# Put the test enable of every clock gate that synthesis tied off on the named port
# Synthesis ties the inferred gates' SE low; in shift they must pass the clock, or their flops hold still.
proc scan_enable_clock_gates {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_pin [$inst findITerm SE]
        set net [$test_pin getNet]
        set tied [expr {$net eq "NULL"}]
        if {!$tied} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {$tied} {
            if {$net ne "NULL"} {
                $test_pin disconnect
            }
            $test_pin connect $enable
            incr moved
        }
    }
    scan_remove_dead_ties
    puts "scan: put the test enable of $moved clock gates on $enable_port"
}

# Order the scan flops into chains by place, and wire scan_in[c] through chain c to scan_out[c]
# The flops are split into equal stripes parallel to the edge that holds the scan ports, and each stripe is walked
# in bands that zigzag towards that edge, so that every chain ends near its output pin. Chain c of this level takes
# ports scan_in[first + c] and scan_out[first + c]; record names the file of the order.
proc scan_stitch {chains first record} {
    set block [ord::get_db_block]
    set band [$block micronsToDbu 5.0]
    set die [$block getDieArea]

    # Find the edge of the output pins and the order of the pins along it
    set outputs {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set box [[lindex [[$block findBTerm "scan_out\[[expr {$first + $chain}]\]"] getBPins] 0] getBBox]
        lappend outputs [list $chain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [lindex $outputs 0] - pin_x pin_y
    set gaps [list [expr {$pin_x - [$die xMin]}] [expr {[$die xMax] - $pin_x}] [expr {$pin_y - [$die yMin]}] [expr {[$die yMax] - $pin_y}]]
    set side [lindex {west east south north} [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
    if {$side in {west east}} {
        set across 2
        set along 1
    } else {
        set across 1
        set along 2
    }
    set towards_edge [expr {$side in {east north} ? "-increasing" : "-decreasing"}]
    set chain_order [lmap item [lsort -integer -index $across $outputs] {lindex $item 0}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set total [llength $flops]
    if {$total < $chains} {
        error "scan: $total flops for $chains chains"
    }
    set flops [lsort -integer -index $across $flops]

    # Take the output ports off the ties that synthesis gave them
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_out\[[expr {$first + $chain}]\]"]
        if {[$port getNet] ne "NULL"} {
            $port disconnect
        }
    }
    scan_remove_dead_ties

    set channel [open $record w]
    puts $channel "chain\tposition\tinstance\tinverted"
    set start 0
    for {set stripe 0} {$stripe < $chains} {incr stripe} {
        set chain [expr {$first + [lindex $chain_order $stripe]}]
        set stop [expr {($total * ($stripe + 1)) / $chains}]
        # Zigzag both ways and keep the walk whose last flop lies nearer the output pin
        set pin [lindex $outputs [lindex $chain_order $stripe] $across]
        set best {}
        foreach parity {0 1} {
            set ordered {}
            foreach flop [lrange $flops $start [expr {$stop - 1}]] {
                set step [expr {[lindex $flop $along] / $band}]
                set turn [expr {($step + $parity) % 2 ? -[lindex $flop $across] : [lindex $flop $across]}]
                lappend ordered [list [lindex $flop 0] $step $turn [lindex $flop $across]]
            }
            set ordered [lsort -integer -index 2 $ordered]
            set ordered [lsort -integer $towards_edge -index 1 $ordered]
            set gap [expr {abs([lindex $ordered end 3] - $pin)}]
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap $ordered]
            }
        }
        set ordered [lindex $best 1]
        set start $stop

        # Wire the chain from its input port through each flop's QN
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_port connect $net
        }
        set position 0
        foreach item $ordered {
            set inst [lindex $item 0]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
                $qn connect $net
            }
            incr position
            puts $channel "$chain\t$position\t[$inst getName]\t[expr {$position % 2}]"
        }
        [$block findBTerm "scan_out\[$chain\]"] connect $net
        puts "scan: chain $chain has $position flops, ending towards the $side edge"
    }
    close $channel
}

# Remove tie cells and buffers whose outputs no longer reach anything
proc scan_remove_dead_ties {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match TIE* $master] && ![string match BUF* $master]} {
                continue
            }
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {$loads == 0} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isOutputSignal] && $net ne "NULL"} {
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
}
