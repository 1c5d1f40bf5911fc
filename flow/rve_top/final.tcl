# rve_top final database

source flow/rve_top/setup.tcl
rve_read_libraries {slow fast}
read_db $::env(STAGE_DIR)/route.odb
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Connect every supply pin, fill included
global_connect
check_placement -verbose
rve_check_stage

# Save before extraction, which drops the router's patches
rve_save_stage final

# Check the routed wires
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
drt::check_drc -output_file $reports/final.drc.rpt
set antennas [check_antennas -report_file $reports/final.antenna.rpt]
puts "final: [rve_count_violations $reports/final.drc.rpt] routing violations, $antennas antenna violations"

# Extract and time both corners on the routed wires
rve_extract $::env(STAGE_DIR)/final.spef
rve_report_timing final extracted
report_clock_skew -digits 1 > $reports/final.skew.txt
rve_report_partition_clock final
