# rve_slice floorplan

source flow/rve_slice/setup.tcl
rve_read_libraries slow
read_verilog $::env(NETLIST)
link_design $design
rve_read_constraints $::env(SDC)

# Swap flops for scan flops first, so that the outline counts their area
scan_swap_flops scan_en
scan_enable_clock_gates scan_en

# Report the planned utilization in the frozen outline
# Taps, the clock tree, repair and hold buffers grow the scan netlist's cell area by about a quarter, so the core
# was sized at RTL freeze for 53 % of the grown area at 1.5:1; the SRAMs keep theirs. Both grades keep that
# outline, although their netlists differ by a few cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}
set area [expr {$cell_area * $layout_growth + $sram_area}]
initialize_floorplan -rows $core_rows -sites $core_sites -core_space $margin -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts "floorplan: cells [format %.0f $cell_area] um2 (grown [format %.0f [expr {$cell_area * $layout_growth}]]), SRAMs [format %.0f $sram_area] um2, core [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um, [format %.1f [expr {100 * $area / $core_area}]] % planned"

# Place the SRAMs in four columns of two, pin edges facing across two bank channels
# The macro's pins lie on its west edge, so columns 0 and 2 are mirrored (MY) to face columns 1 and 3.
# From the west: column 0, channel, column 1, column 2 back to back with it, channel, column 3, then
# the command and snapshot logic along the east edge, where the pins are.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
    error "floorplan: expected 8 SRAMs, found [llength $srams]"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set spare [expr {$core_x1 - $core_x0 - 4 * $sram_width}]
set channel [expr {$channel_share * $spare}]
set column_x [list $core_x0 \
    [expr {$core_x0 + $sram_width + $channel}] \
    [expr {$core_x0 + 2 * $sram_width + $channel}] \
    [expr {$core_x0 + 3 * $sram_width + 2 * $channel}]]
# Keep the two SRAMs of a column apart, to let M2 and M4 cross each column at the middle, where the traffic between
# the east edge and the bank channels runs; over the SRAMs only M6 is free for it. The upper SRAM's lowest pin
# (rd_out[0]), 48 nm above its edge, can't be reached beside an abutting SRAM either.
set sram_gap 4.32
set stack_y0 [expr {($core_y0 + $core_y1 - $sram_gap) / 2 - $sram_height}]
for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index / 2}]
    set y [expr {$stack_y0 + ($index % 2) * ($sram_height + $sram_gap)}]
    place_macro -macro_name [lindex $srams $index] -location [list [lindex $column_x $column] $y] \
        -orientation [lindex $column_orients $column]
}
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
}

# Cut rows around the SRAMs and place taps
set halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo \
    -row_min_width 14

# Put every pin on the middle of the east edge, which faces the spine
set height [expr {$core_y1 + $margin}]
set pin_region "right:[expr {0.15 * $height}]-[expr {0.85 * $height}]"
set_io_pin_constraint -direction input -region $pin_region
set_io_pin_constraint -direction output -region $pin_region
if {[info exists ::env(PINS_FROM)]} {
    rve_place_pins_from $::env(PINS_FROM) [lmap port [get_ports *] {get_name $port}]
} else {
    place_pins -hor_layers $pin_layer -ver_layers M5
}

# Route signals on M2 to M6 only
set_routing_layers -signal M2-$routing_top -clock M2-$routing_top

source flow/rve_slice/pdn.tcl

rve_save_stage floorplan
