# rve_slice clock tree

source flow/rve_slice/setup.tcl
rve_read_libraries {slow fast}
read_db $::env(STAGE_DIR)/place.odb
rve_read_constraints $::env(SDC)

# Build the tree on M5's resistance, which is a third of the platform's clock estimate
# Leaf clusters are held to 40 um, because their wires are routed on the lower layers and the widest ones, behind
# clock gates, reached 58 ps of slew against sign-off's 60.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_max_diameter 40 -max_skew 20
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_nets

# Repair slew and load behind the tree, setup at the slow corner and hold at both, then legalize
rve_repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
rve_save_stage cts
rve_report_timing cts
report_clock_skew -digits 1 > $::env(STAGE_DIR)/reports/cts.skew.txt

# Report the SRAMs' clock arrival against the registers', to see that they hang on the register tree
set channel [open $::env(STAGE_DIR)/reports/cts.sram_clock.txt w]
set late {}
set early {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
}
puts $channel [format "registers: late %.1f to %.1f ps, early %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
foreach pin [get_pins -hierarchical *u_ram/clk] {
    puts $channel [format "%s: late %.1f ps, early %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $channel
