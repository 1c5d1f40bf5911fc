# rve_top clock tree

source flow/rve_top/setup.tcl
rve_read_libraries {slow fast}
read_db $::env(STAGE_DIR)/place.odb
rve_read_constraints $::env(SDC)

# Build the tree on M5's resistance, balanced against each partition's own latency from its timing view
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_max_diameter 40 -max_skew 20
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Delay each partition's clock pin until its flops meet the top's on average
# The tree builder balances each pin against the view's latest register, which the partition's flops on average
# reach about 10 ps sooner, so the means are compared here, as flat timing does. Whole buffers step by about
# 20 ps, so the last one is then sized to the smallest gap.
set partition_latency [rve_partition_latency slow]
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set partition_clock_tolerance 5.0
proc partition_clock_gap {name latency} {
    estimate_parasitics -placement
    return [lindex [dict get [lindex [rve_partition_clock_gaps $latency] 1] $name] 1]
}
proc partition_clock_last {name} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/core_clk]] -filter "direction == output"]
    set last [get_cells -of_objects $driver]
    if {[llength $last] != 1 || ![string match ${name}_clock_delay_* [get_full_name $last]]} {
        error "cts: no delay buffer in front of $name"
    }
    return $last
}

# Size the last buffer in front of a partition to the smallest gap, and give the size and the gap
proc partition_clock_size {name latency sizes} {
    set last [partition_clock_last $name]
    set best {}
    foreach size $sizes {
        replace_cell $last $size
        set gap [partition_clock_gap $name $latency]
        if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
            set best [list $size $gap]
        }
    }
    replace_cell $last [lindex $best 0]
    return $best
}

foreach inst [get_cells -filter "ref_name == $partition"] {
    set name [get_full_name $inst]
    set added 0
    set gap [partition_clock_gap $name $partition_latency]
    while {$gap < -$partition_clock_tolerance && $added < 4} {
        set buffer ${name}_clock_delay_$added
        insert_buffer -buffer_cell $partition_clock_buffer -load_pins [list [get_pins $name/core_clk]] \
            -buffer_name $buffer -net_name ${buffer}_net
        set gap [partition_clock_gap $name $partition_latency]
        incr added
    }

    # Size the last buffer, and try one buffer fewer, sized too, where the last overshoots
    set size none
    if {$added > 0} {
        lassign [partition_clock_size $name $partition_latency $partition_clock_sizes] size gap
        if {$gap > $partition_clock_tolerance} {
            remove_buffers [partition_clock_last $name]
            incr added -1
            if {$added > 0} {
                lassign [partition_clock_size $name $partition_latency $partition_clock_sizes] fewer_size fewer_gap
            } else {
                set fewer_size none
                set fewer_gap [partition_clock_gap $name $partition_latency]
            }
            if {abs($fewer_gap) < abs($gap)} {
                set size $fewer_size
                set gap $fewer_gap
            } else {
                insert_buffer -buffer_cell $size -load_pins [list [get_pins $name/core_clk]] \
                    -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_${added}_net
                incr added
                set gap [partition_clock_gap $name $partition_latency]
            }
        }
    }
    puts [format "cts: %s clock pin delayed by %d buffers, the last %s, flops %+.1f ps after the top's" $name $added \
        $size $gap]
}

# Repair slew and load behind the tree, setup at the slow corner and hold at both, then legalize
rve_repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
rve_save_stage cts
rve_report_timing cts
report_clock_skew -digits 1 > $::env(STAGE_DIR)/reports/cts.skew.txt

# Report the partitions' flops against the top's
rve_report_partition_clock cts
