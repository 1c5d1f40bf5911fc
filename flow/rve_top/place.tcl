# rve_top placement

source flow/rve_top/setup.tcl
rve_read_libraries slow
read_db $::env(STAGE_DIR)/floorplan.odb
rve_read_constraints $::env(SDC)

# Place globally with timing, stitch the top's own four chains by place, then place again
# Chains 4 to 19 run inside the partitions, wired through their scan ports by the netlist.
set density 0.60
global_placement -timing_driven -density $density
scan_stitch $scan_chains $scan_first $::env(STAGE_DIR)/scan_chains.tsv

# Put each partition's clock gate beside the partition's clock pin, with the driver of its enable next to it
# The driver is the OR of the enable register and the reset's force register. Both cells are found from the
# partition's clock pin, and are fixed for the second placement, so that the rest of the enable logic gathers
# around them, then freed for legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    set clock_pin [$inst findITerm core_clk]
    set gate ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "place: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set enable_flop {}
    foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend enable_flop [$iterm getInst]
        }
    }

    # Step from the pin into the spine channel, away from the partition
    set pin_box [$clock_pin getBBox]
    set partition_box [$inst getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMax] >= [$partition_box xMax]} {
        set x [expr {[$partition_box xMax] + round(2.5 * $dbu)}]
        set flop_x [expr {$x + [[$gate getMaster] getWidth] + round(0.5 * $dbu)}]
    } else {
        set x [expr {[$partition_box xMin] - round(2.5 * $dbu) - [[$gate getMaster] getWidth]}]
        set flop_x [expr {$x - round(0.5 * $dbu) - [[[lindex $enable_flop 0] getMaster] getWidth]}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus FIRM
    foreach flop $enable_flop {
        $flop setLocation $flop_x $pin_y
        $flop setPlacementStatus FIRM
    }
    lappend held $gate {*}$enable_flop
    puts "place: [$gate getName] and [llength $enable_flop] enable driver beside [$inst getName]/core_clk"
}
global_placement -timing_driven -incremental -density $density
foreach cell $held {
    $cell setPlacementStatus PLACED
}
rve_save_stage place_global
rve_report_timing place_global

# Buffer the inputs, so that no port drives logic directly
buffer_ports -inputs

# Repair slew, load and fanout, and legalize
estimate_parasitics -placement
rve_repair_design
detailed_placement
check_placement -verbose
rve_check_stage
rve_save_stage place
rve_report_timing place
