# ============================================================================
# eco1_edit.tcl  Cone transfer, spares and site search on the database
# ============================================================================

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The database escapes the brackets of a netlist name.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc db_inst {name} {
    return [[block] findInst [db_name $name]]
}

set eco_count 0
proc eco_name {kind} {
    global eco_count
    incr eco_count
    return eco1_${kind}_$eco_count
}

# Cells that repeat their one input: buffers and delay cells
proc repeater {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]
}

proc supply_pin {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------
# A port leads to the net behind its input buffer, so that no port drives
# more than its buffer.
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco1: no port $name" }
    set net [$bterm getNet]
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} break
        set cell [[lindex $loads 0] getInst]
        if {![repeater $cell]} break
        set net [[$cell getFirstOutput] getNet]
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [eco_name net]]
        $iterm connect $net
    }
    return $net
}

# The database net that carries a netlist net of the new design: a leaf
# maps to its port, register or named cell, and a cone gate's output to the
# net made for it.
proc mapped_net {net} {
    global new_driver mapped added_cells
    if {[info exists mapped($net)]} { return $mapped($net) }
    set leaf [cone_leaf new $net]
    if {$leaf eq ""} {
        copy_cell [file dirname $new_driver($net)]
        return $mapped($net)
    }
    if {[string match port:* $leaf]} {
        set mapped($net) [port_net [string range $leaf 5 end]]
    } elseif {[string match tie:* $leaf]} {
        set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] [eco_name tie]]
        lappend added_cells $tie
        set mapped($net) [output_net $tie [string range $leaf 4 end]]
    } else {
        set source [string range $leaf 5 end]
        set cell [file dirname $source]
        set inst [db_inst $cell]
        if {$inst eq "NULL"} {
            copy_cell $cell
            set inst [db_inst $cell]
        }
        set mapped($net) [output_net $inst [file tail $source]]
    }
    return $mapped($net)
}

# A gate of the new netlist in the database: a generated gate under a new
# name, a named cell under its own. Its inputs are mapped first.
proc copy_cell {cell} {
    global new_cells new_pins mapped added_cells
    set master [[ord::get_db] findMaster $new_cells($cell)]
    set name [expr {[generated_cell $cell] ? [eco_name cell] : [db_name $cell]}]
    set inst [odb::dbInst_create [block] $master $name]
    lappend added_cells $inst
    foreach {pin net} $new_pins($cell) {
        set mterm [$master findMTerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
            set db_net [odb::dbNet_create [block] [eco_name net]]
            [$inst findITerm $pin] connect $db_net
            set mapped($net) $db_net
        }
    }
    foreach {pin net} [netlist_inputs new $cell] {
        [$inst findITerm $pin] connect [mapped_net $net]
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Cells without a load
# ----------------------------------------------------------------------------
proc unloaded {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 0 }
    }
    return $outputs
}

# Removes a combinational cell that drives nothing, and every cell above it
# that this leaves without a load; registers, macros, clock gates and
# spares stay. The sites it leaves are filled again at the end.
proc sweep {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match *sdlclkp* [$master getName]]
            || [string match spare_* [$inst getName]] || ![unloaded $inst]} {
        return 0
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        } elseif {![supply_pin $iterm]} {
            lappend inputs $net
        }
    }
    lappend ::removed_cells [$inst getName]
    lassign [$inst getLocation] x y
    lappend ::refill [list $y $x [expr {$x + [$master getWidth]}] [$inst getOrient]]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set count 1
    foreach net [lsort -unique $inputs] {
        if {[catch {$net getName}]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr count [sweep [$iterm getInst]] }
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Every gap of the release layout holds fill cells, so a new cell goes where
# a run of abutting fill cells is wide enough; the fill under it is removed
# and the rest of the run filled again. No other cell moves.
proc fill_runs {} {
    global runs_by_row
    array unset runs_by_row
    set fills {}
    foreach inst [[block] getInsts] {
        if {![string match *__fill_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend fills [list $y $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
    set fills [lsort -integer -index 0 [lsort -integer -index 1 $fills]]
    set run {}
    foreach fill $fills {
        lassign $fill y x0 x1 inst
        if {[llength $run] && [lindex $run 0] == $y && [lindex $run 2] == $x0} {
            lset run 2 $x1
            lset run 3 [concat [lindex $run 3] [list $inst]]
            continue
        }
        if {[llength $run]} { lappend runs_by_row([lindex $run 0]) $run }
        set run [list $y $x0 $x1 [list $inst] [$inst getOrient]]
    }
    if {[llength $run]} { lappend runs_by_row([lindex $run 0]) $run }
}

# Places a new cell in the run nearest (x, y), with pad sites kept free on
# each side, and returns the distance in um.
proc place_in_fill {inst x y {pad 0}} {
    global runs_by_row refill
    set site [dbu 0.46]
    set row [dbu 2.72]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad * $site}]
    set best ""
    set best_distance 1e12
    set rows [lsort -integer [array names runs_by_row]]
    foreach row_y $rows {
        set row_distance [expr {abs($row_y - $y)}]
        if {$row_distance >= $best_distance} continue
        foreach run $runs_by_row($row_y) {
            lassign $run ry x0 x1 fills
            if {$x1 - $x0 < $width} continue

            # The cell starts where a fill cell starts, so that only the
            # fill at its far end is cut
            set lefts [list $x0]
            foreach fill $fills { lappend lefts [lindex [$fill getLocation] 0] }
            foreach left $lefts {
                if {$left + $width > $x1} continue
                set distance [expr {$row_distance + abs($left + $width / 2 - $x)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $row_y $run $left]
                }
            }
        }
    }
    if {$best eq ""} { error "eco1: no free sites for [$inst getName]" }
    lassign $best row_y run left
    lassign $run ry x0 x1 fills orient

    # Fill under the cell comes out; the parts of the run on either side
    # stay as runs and are filled again at the end.
    set cell_left [expr {$left + $pad * $site}]
    set cell_right [expr {$cell_left + [[$inst getMaster] getWidth]}]
    foreach fill $fills {
        lassign [$fill getLocation] fx fy
        set fx1 [expr {$fx + [[$fill getMaster] getWidth]}]
        if {$fx1 <= $left || $fx >= $left + $width} continue
        lappend ::removed_fill [$fill getName]
        lappend refill [list $row_y $fx $fx1 $orient]
        odb::dbInst_destroy $fill
    }
    set kept {}
    foreach fill $fills {
        if {[catch {$fill getName}]} continue
        lappend kept $fill
    }
    set ::cut_spans($row_y) [concat [expr {[info exists ::cut_spans($row_y)] ? $::cut_spans($row_y) : {}}] \
        [list [list $cell_left $cell_right]]]
    set runs {}
    foreach other $runs_by_row($row_y) {
        if {$other ne $run} { lappend runs $other; continue }
        if {$left - $x0 > 0} { lappend runs [list $row_y $x0 $left [kept_in $kept $x0 $left] $orient] }
        if {$x1 - ($left + $width) > 0} { lappend runs [list $row_y [expr {$left + $width}] $x1 [kept_in $kept [expr {$left + $width}] $x1] $orient] }
    }
    set runs_by_row($row_y) $runs
    $inst setOrient $orient
    $inst setLocation $cell_left $row_y
    $inst setPlacementStatus PLACED
    set ::placed_span($inst) [list $row_y $cell_left $cell_right $orient]
    return [microns $best_distance]
}

# Gives back the sites of a placed new cell before it moves: they are
# filled again at the end.
# Gives back the sites of new cells that repair has removed
proc release_removed {} {
    set count 0
    foreach inst [array names ::placed_span] {
        if {![catch {$inst getName}]} continue
        release_span $inst
        incr count
    }
    return $count
}

proc release_span {inst} {
    global refill
    lassign $::placed_span($inst) y x x1 orient
    set spans {}
    foreach span $::cut_spans($y) {
        if {$span ne [list $x $x1]} { lappend spans $span }
    }
    set ::cut_spans($y) $spans
    lappend refill [list $y $x $x1 $orient]
    unset ::placed_span($inst)
}

proc kept_in {fills x0 x1} {
    set found {}
    foreach fill $fills {
        lassign [$fill getLocation] fx fy
        if {$fx >= $x0 && $fx < $x1} { lappend found $fill }
    }
    return $found
}

# Fill cells again over every removed stretch that no new cell covers
proc refill_gaps {} {
    global refill
    set masters {}
    foreach size {8 4 2 1} {
        lappend masters [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$size]
    }

    # Removed stretches of each row, joined where they touch or overlap
    array set stretches {}
    foreach stretch $refill {
        lassign $stretch y x0 x1 orient
        lappend stretches($y) [list $x0 $x1 $orient]
    }
    set added 0
    foreach y [array names stretches] {
        set joined {}
        foreach stretch [lsort -integer -index 0 $stretches($y)] {
            lassign $stretch x0 x1 orient
            if {[llength $joined] && $x0 <= [lindex $joined end 1]} {
                lset joined end 1 [expr {max($x1, [lindex $joined end 1])}]
            } else {
                lappend joined [list $x0 $x1 $orient]
            }
        }
        set spans [expr {[info exists ::cut_spans($y)] ? $::cut_spans($y) : {}}]
        foreach stretch $joined {
            lassign $stretch x0 x1 orient
            set x $x0
            while {$x < $x1} {
                set covered ""
                foreach span $spans {
                    lassign $span s0 s1
                    if {$x >= $s0 && $x < $s1} { set covered $s1 }
                }
                if {$covered ne ""} { set x $covered; continue }
                set limit $x1
                foreach span $spans {
                    lassign $span s0 s1
                    if {$s0 > $x && $s0 < $limit} { set limit $s0 }
                }
                foreach master $masters {
                    if {$x + [$master getWidth] <= $limit} break
                }
                set fill [odb::dbInst_create [block] $master [eco_name fill]]
                $fill setOrient $orient
                $fill setLocation $x $y
                $fill setPlacementStatus PLACED
                incr added
                set x [expr {$x + [$master getWidth]}]
            }
        }
    }
    return $added
}

# Mean location of the placed cells on a cell's nets, leaving out nets of
# more than 20 pins (clock, reset and scan enable trees) unless told
proc connection_centre {inst {limit 20}} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [supply_pin $iterm] || [llength [$net getITerms]] > $limit} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
            lassign [$cell getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { return "" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Stretches of a row that no cell covers, between two cells: each breaks
# the nwell's spacing rule unless a fill cell stands there.
proc row_gaps {} {
    array set cells {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend cells($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
    }
    set gaps {}
    foreach y [array names cells] {
        set previous ""
        foreach cell [lsort -integer -index 0 $cells($y)] {
            lassign $cell x0 x1 name
            if {$previous ne "" && $x0 > [lindex $previous 1] && $x0 - [lindex $previous 1] < [dbu 3.0]} {
                lappend gaps "[format %.2f [microns [lindex $previous 1]]] [format %.2f [microns $y]] after [lindex $previous 2]"
            }
            set previous $cell
        }
    }
    return $gaps
}

