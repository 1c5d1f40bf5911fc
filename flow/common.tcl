# Common flow procedures

# Read the technology, cells and macros, and the Liberty of the named corners
# The first corner is the one that placement and repair aim at.
proc rve_read_libraries {corners} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $::env(FLOW_LIBS_[string toupper $corners]) {
            read_liberty $lib
        }
    }
    set_dont_use $::env(FLOW_DONT_USE)
}

# Read the functional constraints and the platform's wire values
proc rve_read_constraints {sdc} {
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Repair slew, load and fanout with the test ports free, then read the constraints again
# The timer skips nets that case analysis holds constant, but sign-off holds the scan_en and test_mode trees to the
# slew limit too, so those ports are let free for the repair.
proc rve_repair_design {args} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design {*}$args
    read_sdc $::env(SDC)
}

# Extract the routed wires for the timer, with the platform's via resistances, which the technology LEF leaves out
proc rve_extract {spef} {
    set tech [ord::get_db_tech]
    foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
        [$tech findLayer $cut] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Count the violations in a report of the router's checker
proc rve_count_violations {report} {
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

# Save a stage as database and DEF
proc rve_save_stage {name} {
    set folder $::env(STAGE_DIR)
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
    puts "saved stage $name in $folder"
}

# Report setup timing of a stage, on wires estimated from placement, from global routes, or as they stand
proc rve_report_timing {name {wires placement}} {
    set folder $::env(STAGE_DIR)/reports
    file mkdir $folder
    if {$wires eq "placement"} {
        estimate_parasitics -placement
    } elseif {$wires eq "global"} {
        estimate_parasitics -global_routing
    }
    report_worst_slack -max -digits 1 > $folder/$name.wns.txt
    report_tns -digits 1 >> $folder/$name.wns.txt
    report_worst_slack -min -digits 1 >> $folder/$name.wns.txt
    report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $folder/$name.paths.txt
    report_checks -path_delay min -group_path_count 20 -fields {fanout slew cap} -digits 1 > $folder/$name.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/$name.drv.txt
    report_design_area > $folder/$name.area.txt
    set channel [open $folder/$name.wns.txt]
    puts "timing of $name: [string map {\n {, }} [string trim [read $channel]]]"
    close $channel
}

# Stop the stage on an unconstrained endpoint, a clock or delay fault, or a supply net in pieces
proc rve_check_stage {} {
    with_output_to_variable problems { check_setup -verbose }
    if {[string trim $problems] ne ""} {
        puts $problems
        error "the constraints leave endpoints or clocks unchecked"
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "supply net $net is not connected in one piece"
        }
    }
}

# Take out the grid's vias whose M4 cover stands closer than the M4 spacing to a signal pin of one of the macros
# An SRAM's M4 supply pins start 24 nm past the ends of its signal pins at the macro's edge. Where an M5 strap
# crosses that edge, pdngen drops a via onto the supply pin whose M4 cover ends 30 nm from a signal pin, under the
# deck's 40 nm (M4.S.2). The router's checker leaves supply wires to the deck, so nothing else finds it. Each
# supply pin keeps its other vias; the procedure stops if one of them is left with none.
proc rve_clear_macro_pin_vias {macros {spacing 0.040}} {
    set block [ord::get_db_block]
    set limit [expr {round($spacing * [$block getDbUnitsPerMicron])}]
    set m4 [[ord::get_db_tech] findLayer M4]
    set pins {}
    set supplies {}
    set areas {}
    foreach name $macros {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no macro $name"
        }
        set area [$inst getBBox]
        lappend areas [list [expr {[$area xMin] - $limit}] [expr {[$area yMin] - $limit}] \
            [expr {[$area xMax] + $limit}] [expr {[$area yMax] + $limit}]]
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            set kind [$mterm getSigType]
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $m4} {
                        continue
                    }
                    set box [$shape getBox]
                    $transform apply $box
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {$kind eq "POWER" || $kind eq "GROUND"} {
                        lappend supplies [list $name [$mterm getName] $rect]
                    } else {
                        lappend pins $rect
                    }
                }
            }
        }
    }
    # The M4 covers of the supply nets' vias
    set vias {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                lassign [$wire getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $m4} {
                        continue
                    }
                    set cover [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    lassign $cover x0 y0 x1 y1
                    foreach area $areas {
                        lassign $area ax0 ay0 ax1 ay1
                        if {$x1 > $ax0 && $x0 < $ax1 && $y1 > $ay0 && $y0 < $ay1} {
                            lappend vias [list $wire [$net getName] $cover]
                            break
                        }
                    }
                }
            }
        }
    }
    set removed {}
    foreach entry $vias {
        lassign $entry wire net_name cover
        lassign $cover x0 y0 x1 y1
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            set dx [expr {max($px0 - $x1, $x0 - $px1, 0)}]
            set dy [expr {max($py0 - $y1, $y0 - $py1, 0)}]
            if {$dx < $limit && $dy < $limit} {
                lappend removed $wire
                break
            }
        }
    }
    set removed [lsort -unique $removed]
    foreach wire $removed {
        odb::dbSBox_destroy $wire
    }
    # Every supply pin shape of the macros must still hold a via of its own net
    set bare 0
    foreach supply $supplies {
        lassign $supply name pin rect
        lassign $rect sx0 sy0 sx1 sy1
        set held 0
        foreach entry $vias {
            lassign $entry wire net_name cover
            if {$net_name ne $pin || [lsearch -exact $removed $wire] >= 0} {
                continue
            }
            lassign $cover x0 y0 x1 y1
            if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
                set held 1
                break
            }
        }
        if {!$held} {
            puts "no via left on $pin of $name at $rect"
            incr bare
        }
    }
    if {$bare > 0} {
        error "$bare supply pin shapes of the macros have no via left"
    }
    puts "pdn: took out [llength $removed] of [llength $vias] vias over the macros, within $limit database units of a signal pin"
    return [llength $removed]
}

# Place the named signal pins where a floorplan DEF of the released grade has them
# The pin placer follows the netlist, which differs between grades, but every grade keeps the released pins.
proc rve_place_pins_from {def names} {
    set channel [open $def]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
        error "no PINS section in $def"
    }
    set shapes [dict create]
    foreach entry [split [string map [list "\n    - " \x01] $section] \x01] {
        if {[regexp {^\s*(\S+) \+ NET .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
                $entry -> name layer x0 y0 x1 y1 status x y orient]} {
            if {$orient ne "N"} {
                error "pin $name of $def has orientation $orient"
            }
            dict set shapes $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $status]
        }
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set placed 0
    foreach name $names {
        if {![dict exists $shapes $name]} {
            error "pin $name is not placed in $def"
        }
        lassign [dict get $shapes $name] layer x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "no port $name in the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus $status
        incr placed
    }
    puts "floorplan: placed $placed pins as in $def"
}
