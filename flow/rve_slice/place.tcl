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

# Repair slew, load and fanout, and legalize
# scan_en is held low in this mode, so -case_ports is needed to give it a buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose
rve_check_stage
rve_save_stage place
rve_report_timing place
