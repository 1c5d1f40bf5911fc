# Constraint, macro and supply check

set block_name $::env(CHECK_BLOCK)
source flow/$block_name/setup.tcl
rve_read_libraries slow
set layout $::env(CHECK_LAYOUT)
set sdc $::env(CHECK_SDC)
puts "check: $block_name in $layout against $sdc"
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name faults} {
    global passed failed
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name: [llength $faults] faults"
        foreach fault [lrange $faults 0 9] {
            puts "    $fault"
        }
    } else {
        incr passed
        puts "PASS $name"
    }
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# Read the constraints with every object query recorded
# A query that finds nothing only warns, and the command around it then quietly does nothing, so the
# queries are wrapped while the file is read. Queries with -quiet are the tool's own probes and are let through.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
    rename $query ::check_query_$query
    proc $query {args} [string map [list @ $query] {
        set found [::check_query_@ {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            set frame [info frame -1]
            set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : "@ $args"}]
            lappend ::unmatched "@ $args matches nothing (in: [string range $text 0 120])"
        }
        return $found
    }]
}
set faults {}
if {[catch {read_sdc $sdc} message]} {
    lappend faults "the constraints stop with an error: $message"
}
foreach query $queries {
    rename $query {}
    rename ::check_query_$query $query
}
source $::env(PLATFORM_DIR)/setRC.tcl
check constraints_match [concat $faults $unmatched]

# Find unconstrained endpoints, unclocked registers and ports without delays
with_output_to_variable gaps {check_setup -verbose}
set faults {}
foreach line [split $gaps "\n"] {
    if {[string trim $line] ne ""} {
        lappend faults [string trim $line]
    }
}
check constrained $faults

# Check the standard cells' placement
set faults {}
if {[catch {check_placement -verbose} message]} {
    lappend faults "illegal placement: $message"
}
check placement $faults

# Check macros: fixed, inside the core, on the grid, in a legal orientation, clear of each other and of cells
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} {
    set grid 1
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
if {![llength $macros]} {
    lappend faults "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name at ([um [$box xMin]], [um [$box yMin]]) leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name at ([um $x], [um $y]) is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} {
        lappend allowed MX
    }
    if {[$master getSymmetryY]} {
        lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend allowed R180
    }
    if {[$master getSymmetryR90]} {
        lappend allowed R90 R270 MXR90 MYR90
    }
    if {$orient ni $allowed} {
        lappend faults "$name is $orient, which its abstract does not allow"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [lindex $macros $first]
        set b [lindex $macros $second]
        if {[overlaps [$a getBBox] [$b getBBox]]} {
            lappend faults "[$a getName] overlaps [$b getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    foreach macro $macros {
        if {[overlaps [$inst getBBox] [$macro getBBox]]} {
            lappend faults "cell [$inst getName] lies on [$macro getName]"
        }
    }
}
check macros $faults

# Check that every supply pin is on a supply net of its kind, and that each supply net is in one piece
set faults {}
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {![llength $supplies]} {
    lappend faults "no supply net found"
}
set open 0
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        set kind [$mterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
            if {$open <= 10} {
                lappend faults "[$inst getName]/[$mterm getName] is on no $kind net"
            }
        }
    }
}
if {$open > 10} {
    lappend faults "... [expr {$open - 10}] more supply pins on no supply net"
}
foreach net $supplies {
    if {![llength [$net getBTerms]]} {
        lappend faults "supply net [$net getName] has no port"
    }
    if {[catch {check_power_grid -net [$net getName]} joined] || !$joined} {
        lappend faults "supply net [$net getName] is not connected in one piece"
    }
}
check supplies $faults

puts "check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
