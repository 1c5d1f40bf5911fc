# Timing view sessions

# Read one corner's libraries, the handed-on stage and its parasitics, and the constraints as the views want them
# The port drivers stay out (::rve_views), because the model would count the clock port's driver into every arc.
proc rve_read_view_session {corner stage sdc} {
    rve_read_libraries $corner
    read_db $::env(STAGE_DIR)/$stage.odb
    set ::rve_views 1
    set ::clock_tree_built 1
    rve_read_constraints $sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(STAGE_DIR)/$stage.spef
}
