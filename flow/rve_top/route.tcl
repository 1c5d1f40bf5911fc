# rve_top detailed route

source flow/rve_top/setup.tcl
set_thread_count $::env(FLOW_ROUTE_THREADS)
rve_read_libraries {slow fast}
read_db $::env(STAGE_DIR)/grt.odb
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Fill the rows with decap cells, and with plain fillers where no decap fits, ahead of the router
# Decap cells carry first-metal obstructions, which can sit too close to wires routed before them.
# Each threshold voltage has its own implant layers, so every flavor of each cell is offered.
set fill_cells {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_*
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route signals and clocks on M2 to M6, reaching the cell pins on M1
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
detailed_route -bottom_routing_layer M2 -top_routing_layer $routing_top -output_drc $reports/route.drc.rpt -verbose 1

# Cure antenna violations, if the technology's rules find any, and route the changed nets again
set antennas [check_antennas -report_file $reports/route.antenna.rpt]
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
    detailed_route -bottom_routing_layer M2 -top_routing_layer $routing_top -output_drc $reports/route.drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/route.antenna.rpt]
}
puts "route: [rve_count_violations $reports/route.drc.rpt] routing violations, $antennas antenna violations"

rve_save_stage route
