# rve_top views for chip integration: one corner's timing model a session, and the abstract with the slow one

source flow/rve_top/setup.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
file mkdir $folder
rve_read_libraries $corner
read_db $::env(STAGE_DIR)/$::env(VIEW_STAGE).odb

# Read the constraints without port drivers, which the model would count into every arc
set ::rve_views 1
set ::clock_tree_built 1
rve_read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_DIR)/$::env(VIEW_STAGE).spef

write_timing_model -library_name rve_top_$corner $folder/rve_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/rve_top.lef
}
puts "views: wrote the $corner view of $design"
