# rve_top floorplan

source flow/rve_top/setup.tcl
rve_read_libraries slow
read_verilog $::env(NETLIST)
link_design $design
rve_read_constraints $::env(SDC)

# Swap flops for scan flops
scan_swap_flops scan_en
scan_enable_clock_gates scan_en

# Size the die around the four partitions and the spine
# From the west: edge channel, partition, spine channel, spine, spine channel, partition, edge channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition} {
        lappend partitions [$inst getName]
    } elseif {[$master isBlock]} {
        lappend srams [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
set srams [lsort -dictionary $srams]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
    error "floorplan: expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
}
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set row_height 0.270
set site_width 0.054
set die_width [expr {2 * ($edge_channel + $partition_width + $spine_channel) + $spine_width}]
set die_height [expr {2 * ($edge_channel + $partition_height) + $middle_channel}]
set sites [expr {int(ceil(($die_width - 2 * $margin) / $site_width))}]
set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set spine_x0 [expr {$edge_channel + $partition_width + $spine_channel}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, spine x [format %.2f $spine_x0] to [format %.2f $spine_x1]"

# Place the partitions, p = 0 to 3 as north-west, north-east, south-west, south-east; the east pair is mirrored
for {set index 0} {$index < 4} {incr index} {
    set east [expr {$index % 2}]
    set south [expr {$index / 2}]
    set x [expr {$east ? $spine_x1 + $spine_channel : $edge_channel}]
    set y [expr {$south ? $edge_channel : $die_height - $edge_channel - $partition_height}]
    place_macro -macro_name [lindex $partitions $index] -location [list $x $y] -orientation [lindex $partition_orients $index]
}

# Place the retry SRAMs south of the centre at the spine's sides, pins facing across the retry logic
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_y [expr {$die_height / 2 - 8.0 - $sram_height}]
place_macro -macro_name [lindex $srams 0] -location [list $spine_x0 $sram_y] -orientation [lindex $sram_orients 0]
place_macro -macro_name [lindex $srams 1] -location [list [expr {$spine_x1 - $sram_width}] $sram_y] -orientation [lindex $sram_orients 1]
foreach name [concat $partitions $srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep cells out of the monitor's 30 x 30 um square, centred in the spine north of the centre
set keepout_x0 [expr {($spine_x0 + $spine_x1 - $keepout_size) / 2}]
set keepout_y0 [expr {$die_height / 2 + $keepout_north_of_centre}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Cut the rows that cross the keep-out, so that no cell or tap lands in it
set cut_x0 [expr {round($keepout_x0 * $dbu)}]
set cut_x1 [expr {round($keepout_x1 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($keepout_y0 * $dbu) || [$box yMin] >= round($keepout_y1 * $dbu)} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x0 - $x0) / $step}]
    set east_start [expr {$x0 + (($cut_x1 - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x1 - $east_start) / $step}]
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $step
}
puts "floorplan: keep-out x [format %.2f $keepout_x0] to [format %.2f $keepout_x1], y [format %.2f $keepout_y0] to [format %.2f $keepout_y1]"

# Cut rows around the macros, drop the pieces too short for a tap, and place taps
set halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo \
    -row_min_width 14

# Place the north-edge pins, alternating between M3 and M5
# 773 pins share 68 um of the spine's north edge, one per 88 nm, more than one vertical layer holds with a free
# track between pins. Query stream to the west, response stream to the east, clock and reset between them.
set north_pins {}
foreach pattern $north_ports {
    lappend north_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set north_x0 [expr {$spine_x0 + 2.0}]
set pitch [expr {($spine_width - 4.0) / ([llength $north_pins] - 1)}]
set index 0
foreach pin $north_pins {
    set layer [lindex $north_layers [expr {$index % 2}]]
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set x_target [expr {round(($north_x0 + $index * $pitch) * $dbu)}]
    set best ""
    foreach x [$tracks getGridX] {
        if {$best eq "" || abs($x - $x_target) < abs($best - $x_target)} {
            set best $x
        }
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {$best / double($dbu)}] $die_height] -force_to_die_boundary
    incr index
}
puts "floorplan: placed $index pins on the north edge"

# Put the verdict, scan and test pins on the spine's south edge where the released layout has them
# The pin placer follows the netlist, so chip integration would see them move with every RTL change.
set south_pins [lmap port [get_ports $south_ports] {get_name $port}]
if {[info exists ::env(PINS_FROM)]} {
    rve_place_pins_from $::env(PINS_FROM) $south_pins
} else {
    set pin_table flow/rve_top/south_pins.txt
    set shapes [dict create]
    set channel [open $pin_table]
    foreach line [split [read $channel] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 7} {
            error "cannot read the line '$line' of $pin_table"
        }
        dict set shapes [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    if {[lsort $south_pins] ne [lsort [dict keys $shapes]]} {
        error "$pin_table does not hold exactly the south pins of the design"
    }
    foreach name $south_pins {
        lassign [dict get $shapes $name] layer x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus $status
    }
    puts "floorplan: placed [llength $south_pins] pins as in $pin_table"
}

# Route signals on M2 to M7, and keep M8 and M9 for power
set_routing_layers -signal M2-$routing_top -clock M2-$routing_top

source flow/rve_top/pdn.tcl

# Keep signal wires on M1 to M7 out of the keep-out, but let the power straps cross it
# The obstructions come after the grid and spare the supply nets, because pdngen cuts its straps at obstructions.
# Cut there, the rows along the keep-out's north edge were fed only from its sides.
foreach layer $keepout_layers {
    set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
    $obstruction setExceptPGNetsObstruction
}

# Drop the supply vias from M2 to M5, and their M3 and M4 pieces, on the keep-out's edge rows at a corner of it
# The router's checker keeps an end-of-line zone round an obstruction's corner for supply wires too, and an M5
# strap runs along the keep-out's east edge, so its via onto the rail on the north edge breaks that zone. The rails
# of the rows that the keep-out cuts lie inside it and keep their vias.
set corner_reach [expr {round(0.1 * $dbu)}]
set edge_x [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_x1 * $dbu)}]]
set edge_y0 [expr {round($keepout_y0 * $dbu)}]
set edge_y1 [expr {round($keepout_y1 * $dbu)}]
set corner_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$wire getTechLayer] getName]
                if {$layer eq "M2"} {
                    continue
                }
            }
            if {[lsearch -exact {M2 M3 M4} $layer] < 0} {
                continue
            }
            set box [$wire getBox]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$centre_y > $edge_y0 && $centre_y < $edge_y1} {
                continue
            }
            if {$centre_y < $edge_y0 - $corner_reach || $centre_y > $edge_y1 + $corner_reach} {
                continue
            }
            foreach x $edge_x {
                if {[$box xMin] - $corner_reach < $x && [$box xMax] + $corner_reach > $x} {
                    odb::dbSBox_destroy $wire
                    incr corner_vias
                    break
                }
            }
        }
    }
}
puts "floorplan: $corner_vias supply vias and pieces dropped at the keep-out's corners"

rve_save_stage floorplan
