# ============================================================================
# spare_cells.tcl  Spare gates and flops for changes in metal
# ============================================================================

# ----------------------------------------------------------------------------
# Sets by column
# ----------------------------------------------------------------------------
# The share and spread of release 1.1. Sixteen sets of 14 gates and flops
# give 224 cells, over 1% of the 19,500 planned cells, and each set has a
# tie cell of its own. The correlator column, the widest, takes four sets
# and every other channel three, spread over the height.
set spare_kinds {
    nand2_2 nand2_2 nor2_2 nor2_2 inv_2 and2_2 or2_2 xor2_1 mux2_2 a21oi_2 o21ai_2 buf_4
    sdfrtp_1 sdfxtp_1
}
set spare_sets {correlator 4 store_read 3 write_middle 3 accumulator_read 3 write_east 3}
set spare_tie sky130_fd_sc_hd__conb_1

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare_cells: no master $name" }
    return $master
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Area of every set, tie cells included
proc spare_area {} {
    global spare_kinds spare_sets spare_tie
    set area [master_area [spare_master $spare_tie]]
    foreach kind $spare_kinds {
        set area [expr {$area + [master_area [spare_master sky130_fd_sc_hd__$kind]]}]
    }
    set sets 0
    dict for {column count} $spare_sets { incr sets $count }
    return [expr {$sets * $area}]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Every input is tied low, reset and set pins high, and every output is
# left open, so the flops' clock pins are tied as well and the spares are
# on no clock tree and no scan chain. The placed netlist is locked while
# legalization puts the spares into free sites near their set's target,
# so that no logic cell moves.
proc place_spare_cells {} {
    global spare_kinds spare_sets spare_tie
    set die [[block] getDieArea]
    set columns [plan_channels [microns [$die xMax]] [microns [$die yMax]]]
    dict for {column box} $columns {
        if {![dict exists $spare_sets $column]} { error "spare_cells: no spare sets for the column $column" }
    }
    set core [[block] getCoreArea]

    # Netlist held
    set held {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }

    set spares {}
    dict for {column sets} $spare_sets {
        lassign [dict get $columns $column] x0 y0 x1 y1
        set x [dbu [expr {($x0 + $x1) / 2.0}]]
        for {set index 0} {$index < $sets} {incr index} {
            set y [expr {round([$core yMin] + ([$core yMax] - [$core yMin]) * ($index + 0.5) / $sets)}]
            set prefix spare_${column}_$index
            set tie [odb::dbInst_create [block] [spare_master $spare_tie] ${prefix}_tie]
            set low [odb::dbNet_create [block] ${prefix}_low]
            set high [odb::dbNet_create [block] ${prefix}_high]
            [$tie findITerm LO] connect $low
            [$tie findITerm HI] connect $high
            lappend spares $tie $x $y

            set number 0
            foreach kind $spare_kinds {
                set inst [odb::dbInst_create [block] [spare_master sky130_fd_sc_hd__$kind] ${prefix}_[incr number]_$kind]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                    $iterm connect [expr {[$mterm getName] in {RESET_B SET_B} ? $high : $low}]
                }
                lappend spares $inst $x $y
            }
        }
    }

    foreach {inst x y} $spares {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    global_connect
    detailed_placement

    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Distance of each spare from its set's target
    set farthest 0.0
    foreach {inst x y} $spares {
        lassign [$inst getLocation] px py
        set farthest [expr {max($farthest, [microns [expr {abs($px - $x) + abs($py - $y)}]])}]
    }
    puts [format "spare_cells: %d cells in %d columns, the farthest %.1f um from its set's target" \
        [expr {[llength $spares] / 3}] [dict size $spare_sets] $farthest]
}
