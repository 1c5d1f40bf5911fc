# rve_top setup

set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl
source flow/scan.tcl

# Die around four partitions and the spine
set design rve_top
set partition rve_slice
set site asap7sc7p5t
set margin 0.540
set edge_channel 2.0
set spine_channel 6.0
set middle_channel 10.0
set spine_width 72.0

# Partition orientations in the order north-west, north-east, south-west, south-east
set partition_orients {R0 MY R0 MY}
set sram_orients {MY R0}

# The monitor's keep-out, centred in the spine, its south edge this far north of the die's centre
set keepout_size 30.0
set keepout_north_of_centre 21.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Descriptor pins alternate between two vertical layers on the north edge
set north_layers {M3 M5}
set north_ports {q_valid q_ready q_desc* core_clk core_rst_n r_desc* r_ready r_valid}
set south_ports {v_* scan_en test_mode scan_in* scan_out*}
set supply_pin_layer M9
set routing_top M7

set tap_cell TAPCELL_ASAP7_75t_R
set scan_chains 4
set scan_first 0

# Add the partition's abstract and timing views to the libraries
set views $::env(SLICE_VIEWS_DIR)
set ::env(FLOW_LEFS) "$::env(FLOW_LEFS) $views/$partition.lef"
foreach corner {slow fast typical} {
    set ::env(FLOW_LIBS_[string toupper $corner]) "$::env(FLOW_LIBS_[string toupper $corner]) $views/${partition}_$corner.lib"
}
