# rve_slice placement

source flow/rve_slice/setup.tcl
rve_read_libraries slow
read_db $::env(STAGE_DIR)/floorplan.odb
rve_read_constraints $::env(SDC)

# Place globally with timing, stitch the chains by place, then place again
set density 0.60
global_placement -timing_driven -density $density
scan_stitch $scan_chains $scan_first $::env(STAGE_DIR)/scan_chains.tsv
global_placement -timing_driven -incremental -density $density
rve_save_stage place_global
rve_report_timing place_global

# Buffer the inputs, so that no port drives logic directly (core_rst_n feeds gates)
buffer_ports -inputs

# Repair slew, load and fanout, and legalize
estimate_parasitics -placement
rve_repair_design
detailed_placement
check_placement -verbose
rve_check_stage
rve_save_stage place
rve_report_timing place
