# rve_slice views for the top

source flow/rve_slice/setup.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(STAGE_DIR)/views
source flow/views.tcl
rve_read_view_session $corner $::env(VIEW_STAGE) $::env(SDC)

# Write the flops' mean early and late clock latency, which the top balances its own flops against
set early 0.0
set late 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
    }
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
}
set channel [open $folder/rve_slice.$corner.clock w]
puts $channel [format "early_mean_latency_ps %.1f\nlate_mean_latency_ps %.1f\nregisters %d" [expr {$early / $count}] \
    [expr {$late / $count}] $count]
close $channel

# Write one corner's timing model, and the abstract with the slow one
write_timing_model -library_name rve_slice_$corner $folder/rve_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/rve_slice.lef
    # The abstract states no symmetry, so a mirrored copy (the east pair) would be illegal at the top: allow X and Y
    set channel [open $folder/rve_slice.lef]
    set text [read $channel]
    close $channel
    set count [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]
    if {$count != 1} {
        error "views: no CLASS BLOCK line in the abstract"
    }
    set channel [open $folder/rve_slice.lef w]
    puts -nonewline $channel $text
    close $channel
}
puts "views: wrote the $corner view of $design"
