# rve_slice views for the top

source flow/rve_slice/setup.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(STAGE_DIR)/views
rve_read_libraries $corner
read_db $::env(STAGE_DIR)/place.odb

# Read the constraints without port drivers, which the model would count into every arc
set ::rve_views 1
rve_read_constraints $::env(SDC)
estimate_parasitics -placement

# Write one corner's timing model, and the abstract with the slow one
write_timing_model -library_name rve_slice_$corner $folder/rve_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/rve_slice.lef
}
puts "views: wrote the $corner view of $design"
