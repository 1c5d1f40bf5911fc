# rve_slice clock tree

source flow/rve_slice/setup.tcl
rve_read_libraries {slow fast}
read_db $::env(STAGE_DIR)/place.odb
rve_read_constraints $::env(SDC)

# Build the tree on M5's resistance, which is a third of the platform's clock estimate
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable -max_skew 20
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_nets

# Repair slew and load behind the tree, setup at the slow corner and hold at both, then legalize
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
rve_save_stage cts
rve_report_timing cts
report_worst_slack -min -digits 1 >> $::env(STAGE_DIR)/reports/cts.wns.txt
report_clock_skew -digits 1 > $::env(STAGE_DIR)/reports/cts.skew.txt
