# rve_top detailed route

source flow/rve_top/setup.tcl
source flow/fill.tcl
set_thread_count $::env(FLOW_ROUTE_THREADS)
rve_read_libraries {slow fast}
read_db $::env(STAGE_DIR)/grt.odb
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Fill the rows ahead of the router
rve_fill_rows

# Route signals and clocks on M2 to M7, reaching the cell pins on M1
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
