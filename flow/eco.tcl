# ECO round on a routed level

source flow/$::env(ECO_BLOCK)/setup.tcl
source flow/fill.tcl
set_thread_count $::env(FLOW_ROUTE_THREADS)
rve_read_libraries {slow fast}
read_db $::env(STAGE_DIR)/final.odb
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Time on sign-off's parasitics, a file for each corner
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before.drv.txt

# Note every cell's master and place and every net's pins, to find what the repair touches
set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Take the fill out and lock the standing cells, so that only new and resized cells move
remove_fillers
dict for {name cell} $cells_before {
    if {[lindex $cell 2] eq "PLACED"} {
        [$block findInst $name] setPlacementStatus LOCKED
    }
}

# Buffer each output port that a cell other than a buffer or an inverter drives
# Sign-off wants a buffer at every port, and repair leaves one only where timing asked for it, so a chain's last
# scan flop can drive its scan_out pin and its own logic at once.
global_route -start_incremental
set port_buffers 0
foreach port [all_outputs] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "eco: output port [get_full_name $port] has [llength $drivers] drivers"
    }
    set master [get_property [get_cells -of_objects $drivers] ref_name]
    if {[string match BUF* $master] || [string match INV* $master]} {
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $port] -buffer_name port_buffer -net_name port_buffer
    puts "eco: buffered [get_full_name $port], driven by $master"
    incr port_buffers
}
puts "eco: $port_buffers output ports buffered"

# Repair slew, setup and hold on the extracted wires, and pad only the ends that miss the level's hold margin
rve_repair_design
repair_timing -setup -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves

# Mend the hold ends that repair left, with a buffer in front of each failing pin
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
    incr mended
}
puts "eco: $mended hold ends mended by hand"

# Legalize the new and resized cells, then give the rest their own status again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
dict for {name cell} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $cell 2]
    }
}

# Take the wires off every net whose pins or cells changed, and route those nets again
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed_cells $name 1
    }
}
# The repair may already have taken the wires off the nets that it changed, so every changed net is counted.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: [dict size $changed_cells] cells changed, $rerouted nets to route again"
global_route -end_incremental

# Fill again ahead of the router, then route the changed nets
rve_fill_rows
detailed_route -bottom_routing_layer M2 -top_routing_layer $routing_top -output_drc $reports/eco.drc.rpt -verbose 1
rve_check_stage
rve_save_stage eco

# Time the result on fresh extraction
puts "eco: [rve_count_violations $reports/eco.drc.rpt] routing violations"
rve_extract $::env(STAGE_DIR)/eco.spef
rve_report_timing eco extracted
if {[info procs rve_report_partition_clock] ne ""} {
    rve_report_partition_clock eco
}
