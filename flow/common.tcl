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

# Save a stage as database and DEF
proc rve_save_stage {name} {
    set folder $::env(STAGE_DIR)
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
    puts "saved stage $name in $folder"
}

# Report setup timing of a placed stage
proc rve_report_timing {name} {
    set folder $::env(STAGE_DIR)/reports
    file mkdir $folder
    estimate_parasitics -placement
    report_worst_slack -max -digits 1 > $folder/$name.wns.txt
    report_tns -digits 1 >> $folder/$name.wns.txt
    report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $folder/$name.paths.txt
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
