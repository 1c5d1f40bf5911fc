# Row fill

# Fill the rows with decap cells, and with plain fillers where no decap fits, ahead of the router
# Decap cells carry first-metal obstructions, which can sit too close to wires routed before them.
# Each threshold voltage has its own implant layers, so every flavor of each cell is offered.
proc rve_fill_rows {} {
    set fill_cells {}
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_*
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
