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

# Hold margin of the ECO on sign-off's extraction
# Global routing reads the tree's upper branches up to 40 ps slower than the routed wires, and not alike on both
# sides of a short scan hop, so the repair there passes hops that the extraction finds near 0.
set eco_hold_margin 10

set tap_cell TAPCELL_ASAP7_75t_R
set scan_chains 4
set scan_first 0

# Add the partition's abstract and timing views to the libraries
set views $::env(SLICE_VIEWS_DIR)
set ::env(FLOW_LEFS) "$::env(FLOW_LEFS) $views/$partition.lef"
foreach corner {slow fast typical} {
    set ::env(FLOW_LIBS_[string toupper $corner]) "$::env(FLOW_LIBS_[string toupper $corner]) $views/${partition}_$corner.lib"
}

# Mean late clock arrival over the top's own flops, and over each partition's flops from its pin and the mean late
# latency that the partition's views record
# Late arrivals alone, because with both corners loaded the early arrival is the fast corner's.
proc rve_partition_clock_gaps {latency} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set top_mean [expr {$total / $count}]
    set gaps {}
    foreach pin [get_pins -hierarchical */core_clk] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::partition} {
            continue
        }
        set pin_mean [get_property $pin arrival_max_rise]
        dict set gaps [get_full_name [get_cells -of_objects $pin]] [list $pin_mean [expr {$pin_mean + $latency - $top_mean}]]
    }
    return [list $top_mean $gaps]
}

# Read a partition's mean late register latency at one corner from its views
proc rve_partition_latency {corner} {
    set channel [open $::env(SLICE_VIEWS_DIR)/$::partition.$corner.clock]
    set text [read $channel]
    close $channel
    if {![regexp {late_mean_latency_ps ([0-9.]+)} $text -> latency]} {
        error "no late_mean_latency_ps in the partition's $corner clock view"
    }
    return $latency
}

# Report each partition's flops against the top's, at the slow corner, to the stage's reports
proc rve_report_partition_clock {stage} {
    set latency [rve_partition_latency slow]
    lassign [rve_partition_clock_gaps $latency] top_mean gaps
    file mkdir $::env(STAGE_DIR)/reports
    set channel [open $::env(STAGE_DIR)/reports/$stage.partition_clock.txt w]
    puts $channel [format "%s, slow corner: late arrival, top flops mean %.1f ps; partition mean latency %.1f ps" $stage $top_mean $latency]
    dict for {inst values} $gaps {
        lassign $values pin_mean gap
        puts $channel [format "%s: pin mean %.1f ps, flops mean %.1f ps, %+.1f ps after the top's" $inst $pin_mean \
            [expr {$pin_mean + $latency}] $gap]
    }
    close $channel
    puts "$stage: partition clock [format %.1f $top_mean] ps at the top's flops, partitions [join [lmap {inst values} $gaps {format %+.1f [lindex $values 1]}] { }] ps"
}
