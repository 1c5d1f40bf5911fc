# rve_slice setup

set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl
source flow/scan.tcl

# Outline, frozen with the RTL: 427 rows of 3,204 sites (173.02 x 115.29 um)
set design rve_slice
set site asap7sc7p5t
set core_rows 427
set core_sites 3204
set utilization 0.53
set layout_growth 1.25
set aspect 1.5
set utilization_tolerance 0.04
set aspect_tolerance 0.05
set margin 0.540

# SRAM columns from the west, mirrored where the pins must face east
set column_orients {MY R0 MY R0}
set channel_share 0.35

# Pins on the edge that faces the spine; the east pair is mirrored at the top
set pin_edge east
set pin_layer M4
set supply_pin_layer M6
set routing_top M6

# The ECO's hold margin covers flat timing at the top, which reads hold inside a partition a few ps worse than alone
set eco_hold_margin 5

set tap_cell TAPCELL_ASAP7_75t_R
set scan_chains 4
set scan_first 0
