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
