# rve_top views for chip integration

source flow/rve_top/setup.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
file mkdir $folder
source flow/views.tcl
rve_read_view_session $corner $::env(VIEW_STAGE) $::env(SDC)

write_timing_model -library_name rve_top_$corner $folder/rve_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/rve_top.lef
}
puts "views: wrote the $corner view of $design"
