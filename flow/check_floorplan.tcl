# Floorplan and scan check

set block_name $::env(CHECK_BLOCK)
source flow/$block_name/setup.tcl
set layout $::env(CHECK_LAYOUT)
puts "check: $block_name in $layout"
if {[string match *.def $layout]} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc check {name faults} {
    global passed failed
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name: [llength $faults] faults"
        foreach fault [lrange $faults 0 9] {
            puts "    $fault"
        }
    } else {
        incr passed
        puts "PASS $name"
    }
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc layer_level {name} {
    [$::tech findLayer $name] getRoutingLevel
}

# The pin of a port as {x y layer}, or empty if it has none
proc port_pin {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Loads that a net reaches through buffers and inverters, as {iterm-or-bterm inversions}
proc reached_loads {net {inversions 0} {depth 0}} {
    set found {}
    if {$depth > 40} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set invert [string match INV* [[$inst getMaster] getName]]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[reached_loads [$out getNet] [expr {$inversions + $invert}] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    return $found
}

# The port that drives a pin through buffers and inverters, as {port inversions}, or empty
proc driving_port {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return {}
        }
        incr inversions [string match INV* [[$driver getMaster] getName]]
        set net ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return {}
}

# Utilization and outline
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set used [expr {$area / $dbu / $dbu / ($core_width * $core_height)}]
puts "check: core [format %.2f $core_width] x [format %.2f $core_height] um, utilization [format %.1f [expr {100 * $used}]] %"
if {[info exists utilization]} {
    set faults {}
    if {abs($used - $utilization) > $utilization_tolerance} {
        lappend faults "utilization [format %.3f $used] is outside [format %.3f $utilization] +- $utilization_tolerance"
    }
    check utilization $faults
    set faults {}
    set shape [expr {$core_width / $core_height}]
    if {abs($shape - $aspect) > $aspect_tolerance} {
        lappend faults "aspect [format %.3f $shape] is outside $aspect +- $aspect_tolerance"
    }
    check aspect $faults
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
if {$block_name eq "rve_slice"} {
    set columns [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
    if {[llength $columns] != [llength $column_orients] || [llength $macros] != 2 * [llength $column_orients]} {
        lappend faults "[llength $macros] SRAMs in [llength $columns] columns, expected two in each of [llength $column_orients]"
    }
    foreach inst $macros {
        set column [lsearch -exact $columns [[$inst getBBox] xMin]]
        set expected [lindex $column_orients $column]
        if {[$inst getOrient] ne $expected} {
            lappend faults "[$inst getName] in column $column is [$inst getOrient], expected $expected"
        }
    }
} else {
    set die_x_centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set die_y_centre [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach inst $macros {
        set box [$inst getBBox]
        set east [expr {([$box xMin] + [$box xMax]) / 2 > $die_x_centre}]
        if {[[$inst getMaster] getName] eq $partition} {
            set south [expr {([$box yMin] + [$box yMax]) / 2 < $die_y_centre}]
            set expected [lindex $partition_orients [expr {2 * $south + $east}]]
        } else {
            set expected [lindex $sram_orients $east]
            if {[$box yMax] > $die_y_centre} {
                lappend faults "SRAM [$inst getName] lies north of the centre"
            }
        }
        if {[$inst getOrient] ne $expected} {
            lappend faults "[$inst getName] is [$inst getOrient], expected $expected"
        }
    }
}
check macros $faults

# Channels between the partitions, the spine and the die edge
if {$block_name eq "rve_top"} {
    set faults {}
    set partitions [lmap inst $macros {if {[[$inst getMaster] getName] ne $partition} continue; set inst}]
    set west [lsort -unique [lmap inst $partitions {if {[[$inst getBBox] xMin] > $die_x_centre} continue; [$inst getBBox] xMax}]]
    set east [lsort -unique [lmap inst $partitions {if {[[$inst getBBox] xMin] < $die_x_centre} continue; [$inst getBBox] xMin}]]
    set edges [lsort -integer [lmap inst $partitions {[$inst getBBox] yMin}]]
    set tops [lsort -integer [lmap inst $partitions {[$inst getBBox] yMax}]]
    set gaps [list \
        [expr {[lindex $edges 0] - [$die yMin]}] \
        [expr {[$die yMax] - [lindex $tops end]}] \
        [expr {[lindex $edges end] - [lindex $tops 0]}] \
        [expr {[tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]] - [$die xMin]}] \
        [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]]}]]
    foreach gap $gaps {
        if {$gap > 12 * $dbu} {
            lappend faults "a channel of [um $gap] um is wider than 12 um"
        }
    }
    set spine [expr {[lindex $east 0] - [lindex $west 0] - 2 * $spine_channel * $dbu}]
    if {abs($spine - $spine_width * $dbu) > $dbu} {
        lappend faults "spine is [um $spine] um wide, expected $spine_width"
    }
    check channels $faults

    # The keep-out, from the settings
    set spine_x0 [expr {[lindex $west 0] / double($dbu) + $spine_channel}]
    set x0 [expr {round(($spine_x0 + ($spine_width - $keepout_size) / 2) * $dbu)}]
    set y0 [expr {round(([$die yMax] / double($dbu) / 2 + $keepout_north_of_centre) * $dbu)}]
    set x1 [expr {$x0 + round($keepout_size * $dbu)}]
    set y1 [expr {$y0 + round($keepout_size * $dbu)}]
    puts "check: keep-out x [um $x0] to [um $x1], y [um $y0] to [um $y1]"
    set faults {}
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set blocked 1
        }
    }
    if {!$blocked} {
        lappend faults "no placement blockage covers the keep-out"
    }
    foreach layer $keepout_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend faults "no routing obstruction on $layer covers the keep-out"
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            lappend faults "cell [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
        }
    }
    set top_level [layer_level [lindex $keepout_layers end]]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $top_level && [overlaps $shape $x0 $y0 $x1 $y1]} {
                lappend faults "net [$net getName] has a wire on [$layer getName] in the keep-out"
                break
            }
        }
    }
    check keepout $faults
}

# Pins: edge and layer
set faults {}
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
set edge_of {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin [port_pin $bterm]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend faults "supply pin $name has a shape on [[$box getTechLayer] getName], expected $supply_pin_layer"
                }
            }
        }
        continue
    }
    if {$pin eq ""} {
        lappend faults "port $name has no pin"
        continue
    }
    lassign $pin x y layer
    set gaps [list [expr {$x - $die_x0}] [expr {$die_x1 - $x}] [expr {$y - $die_y0}] [expr {$die_y1 - $y}]]
    set edge [lindex {west east south north} [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
    if {[tcl::mathfunc::min {*}$gaps] > $dbu} {
        lappend faults "port $name lies inside the die, not on an edge"
    }
    dict set edge_of $name [list $edge $x $layer]
    if {[layer_level $layer] > [layer_level $routing_top]} {
        lappend faults "port $name is on $layer, above $routing_top"
    }
    if {$block_name eq "rve_slice"} {
        if {$edge ne $pin_edge || $layer ne $pin_layer} {
            lappend faults "port $name is on the $edge edge on $layer, expected $pin_edge on $pin_layer"
        }
    }
}
if {$block_name eq "rve_top"} {
    set spine_x1 [expr {$spine_x0 + $spine_width}]
    set north {}
    foreach pattern $north_ports {
        foreach port [get_ports $pattern] {
            lappend north [get_name $port]
        }
    }
    set south [lmap port [get_ports $south_ports] {get_name $port}]
    dict for {name place} $edge_of {
        lassign $place edge x layer
        if {$name in $north} {
            set expected north
        } elseif {$name in $south} {
            set expected south
        } else {
            lappend faults "port $name belongs to neither the north nor the south group"
            continue
        }
        if {$edge ne $expected || $x < $spine_x0 * $dbu || $x > $spine_x1 * $dbu} {
            lappend faults "port $name is on the $edge edge at x [um $x], expected the spine's $expected edge"
        }
        if {$layer ni $north_layers} {
            lappend faults "port $name is on $layer, expected one of $north_layers"
        }
    }
    set row [lsort -integer -index 1 [lmap name $north {list $name [lindex [dict get $edge_of $name] 1] [lindex [dict get $edge_of $name] 2]}]]
    for {set index 1} {$index < [llength $row]} {incr index} {
        if {[lindex $row $index 2] eq [lindex $row [expr {$index - 1}] 2]} {
            lappend faults "north pins [lindex $row [expr {$index - 1}] 0] and [lindex $row $index 0] are neighbours on one layer"
        }
    }
}
check pins $faults

# Routing layers
set faults {}
set limit [layer_level $routing_top]
if {[$block getMaxRoutingLayer] > $limit} {
    lappend faults "the routing layers reach level [$block getMaxRoutingLayer], above $routing_top"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
            lappend faults "net [$net getName] has a wire on [[$shape getTechLayer] getName]"
            break
        }
    }
}
if {$block_name eq "rve_slice"} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                    lappend faults "supply [$net getName] has a wire on [$layer getName]"
                    break
                }
            }
        }
    }
}
check routing_layers $faults

# Scan chains: each from scan_in[c] through scan flops to scan_out[c], balanced, with every flop on one
set faults {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
set lengths {}
for {set chain $scan_first} {$chain < $scan_first + $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set next "NULL"
        set inputs 0
        foreach load [reached_loads $net] {
            set term [lindex $load 0]
            if {[$term getName] eq "scan_out\[$chain\]"} {
                set ended 1
            } elseif {[string match *SI [$term getName]] && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
                incr inputs
                set inst [$term getInst]
                if {[dict get $flops [$inst getName]]} {
                    lappend faults "chain $chain loops at [$inst getName]"
                    break
                }
                dict set flops [$inst getName] 1
                incr length
                set next [[$inst findITerm QN] getNet]
            }
        }
        if {$inputs > 1} {
            lappend faults "chain $chain forks after $length flops"
            break
        }
        if {$inputs == 1 && $ended} {
            lappend faults "chain $chain reaches scan_out\[$chain\] before its last flop"
        }
        set net $next
    }
    if {!$ended} {
        lappend faults "chain $chain does not reach scan_out\[$chain\] (stops after $length flops)"
    }
    lappend lengths $length
    puts "check: chain $chain has $length flops"
}
dict for {name used} $flops {
    if {!$used} {
        lappend faults "flop $name is on no chain"
    }
}
if {[llength $lengths]} {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + 0.01 * $mean} {
        lappend faults "chain lengths $lengths are unbalanced"
    }
}
if {$block_name eq "rve_top"} {
    set partitions [lsort -dictionary [lmap inst $macros {if {[[$inst getMaster] getName] ne $partition} continue; $inst getName}]]
    for {set index 0} {$index < [llength $partitions]} {incr index} {
        set inst [$block findInst [lindex $partitions $index]]
        for {set chain 0} {$chain < $scan_chains} {incr chain} {
            set top_chain [expr {$scan_first + $scan_chains * ($index + 1) + $chain}]
            set into [driving_port [$inst findITerm "scan_in\[$chain\]"]]
            if {[lindex $into 0] ne "scan_in\[$top_chain\]" || [lindex $into 1] % 2} {
                lappend faults "[$inst getName]/scan_in\[$chain\] is not driven by scan_in\[$top_chain\]"
            }
            set reached [lmap load [reached_loads [[$inst findITerm "scan_out\[$chain\]"] getNet]] {
                if {[[lindex $load 0] getName] ne "scan_out\[$top_chain\]" || [lindex $load 1] % 2} continue; set load}]
            if {![llength $reached]} {
                lappend faults "[$inst getName]/scan_out\[$chain\] does not reach scan_out\[$top_chain\]"
            }
        }
    }
}
check scan_chains $faults

# Test enables of the scan flops and clock gates
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
        continue
    }
    set source [driving_port [$inst findITerm SE]]
    if {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2} {
        lappend faults "[$inst getName]/SE is not driven by scan_en"
    }
}
check scan_enable $faults

puts "check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
