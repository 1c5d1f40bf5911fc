# rve_slice views for the top

source flow/rve_slice/setup.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(STAGE_DIR)/views
source flow/views.tcl
rve_read_view_session $corner $::env(VIEW_STAGE) $::env(SDC)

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
