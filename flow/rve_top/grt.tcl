# rve_top global route

source flow/rve_top/setup.tcl
rve_read_libraries {slow fast}
read_db $::env(STAGE_DIR)/cts.odb
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Route globally on M2 to M7, with a quarter of each layer kept back for the detailed router
set routing_adjustment 0.25
set_routing_layers -signal M2-$routing_top -clock M2-$routing_top
set_global_routing_layer_adjustment M2-$routing_top $routing_adjustment
file mkdir $::env(STAGE_DIR)/reports
global_route -congestion_report_file $::env(STAGE_DIR)/reports/grt.congestion.rpt -verbose
rve_report_timing grt_initial global

# Repair slew, setup and hold on the routed wires, then legalize and route the changed nets again
set hold_margin 10
global_route -start_incremental
rve_repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/grt.congestion.rpt
check_placement -verbose
rve_check_stage

rve_save_stage grt
rve_report_timing grt global
rve_report_partition_clock grt
