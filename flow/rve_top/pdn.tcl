# rve_top power grid

# Connect supply pins, the partitions' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build rails in the spine, straps on M5 to M7, and a mesh on M8 and M9 for the bumps
# Each partition feeds its current up from its M6 pins, so M7 pairs run at a pitch of 5.377 um, which puts one
# VSS and VDD pair astride the centre line of every partition, 258.096 um apart. M8 pairs run at 6.4 um to carry
# the current across to the bump columns. Each net's M9 bump straps lie 50 um apart, VSS 25 um east of VDD, so
# that every bump of the 50 um grid lands on a strap of its own net, and a second strap of each net runs 12.5 um
# east of each bump strap. The M8 and M9 straps run to the die's edge, or pdngen ends them at their last via,
# short of the outer rows of bumps.
# M6 to M7 vias get a cut pitch of 0.078 and M8 to M9 vias one of 0.114, because the default arrays break the
# deck's cut spacing there.
set m7_width 0.544
set m7_spacing 0.2
set m7_pitch 5.377
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set m7_offset [expr {fmod([lindex $centres 0] - ($m7_width + $m7_spacing) / 2.0 - $core_x0, $m7_pitch)}]
foreach centre $centres {
    set phase [expr {fmod($centre - ($m7_width + $m7_spacing) / 2.0 - $core_x0 - $m7_offset, $m7_pitch)}]
    if {$phase > 0.002 && $phase < $m7_pitch - 0.002} {
        error "pdn: the M7 pairs miss the centre line of a partition at [format %.3f $centre] um"
    }
}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 21.8 -pitch 50.0 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 21.8 -pitch 50.0 -offset 17.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each partition's M6 supply pins to the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition] -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the retry SRAMs' M4 supply pins to the M5 straps
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $partition} {
        lappend sram_cells [$master getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Keep the SRAM grid's vias clear of the SRAMs' signal pins (deck rule M4.S.2)
set sram_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_cells [[$inst getMaster] getName]] >= 0} {
        lappend sram_insts [$inst getName]
    }
}
rve_clear_macro_pin_vias $sram_insts

# Put the bumps on the M9 bump straps as supply pins, VDD on a 50 um grid and VSS on the same grid 25 um to the east
# Each pin is a 16 um length of its strap, centred on the bump. The west-most strap of each net is a bump strap.
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set bump_pitch [expr {round(50.0 * $dbu)}]
set pad_half [expr {round(8.0 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
                lappend straps $wire
            }
        }
    }
    set straps [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $straps]
    set first_x [[lindex $straps 0] xMin]

    # Drop the pins that pdngen puts where straps meet the die's edge, and keep only the bumps
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    } else {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bumps 0
    foreach wire $straps {
        if {([$wire xMin] - $first_x) % $bump_pitch != 0} {
            continue
        }
        for {set y [expr {$bump_pitch / 2}]} {$y + $pad_half <= [$die yMax]} {incr y $bump_pitch} {
            if {$y - $pad_half < [$wire yMin] || $y + $pad_half > [$wire yMax]} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [$wire xMin] [expr {$y - $pad_half}] [$wire xMax] [expr {$y + $pad_half}]
            $bpin setPlacementStatus FIRM
            incr bumps
        }
    }
    if {$bumps == 0} {
        error "pdn: no bump fits on a $net_name strap"
    }
    puts "pdn: $bumps bumps on $net_name"
}
