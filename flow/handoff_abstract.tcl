# ============================================================================
# handoff_abstract.tcl  LEF abstract of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)
read_libraries
read_db $flow_dir/$::env(HANDOFF_STAGE).odb

set abstract_lef $handoff_dir/work/occupied.lef
write_abstract_lef -bloat_occupied_layers $abstract_lef

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The abstract blocks every layer that the block uses over the whole die.
# Only the signal layers keep that obstruction: met5 belongs to the top
# apart from the supply pins and the straps over the macros (below), and
# the top routes neither li1 nor the wells.
# The signal pins lie on the die edge, where the router reaches them through
# the obstruction.
set kept_layers {met1 met2 met3 met4}
set channel [open $abstract_lef r]
set lines [split [read $channel] \n]
close $channel

set text {}
set in_obstruction 0
set keep 1
set obstructed {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $kept_layers}]
        if {$keep} { lappend obstructed $layer }
    }
    if {$keep} { lappend text $line }
}

if {[lsort $obstructed] ne $kept_layers} {
    error "handoff_abstract: obstructions on [lsort $obstructed], expected $kept_layers"
}
foreach supply {vccd1 vssd1} {
    set pin [[block] findBTerm $supply]
    if {$pin eq "NULL"} { error "handoff_abstract: no supply pin $supply" }
    set layers {}
    foreach bpin [$pin getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    if {[lsort -unique $layers] ne "met5"} {
        error "handoff_abstract: $supply has pins on [lsort -unique $layers], expected met5 only"
    }
}

# The met5 straps that run north-south over the turned macros belong to
# the supply nets but are not pins, and met5 obstructions were left out
# above; each such strap becomes an obstruction on met5, so that the chip
# top's met5 keeps clear of it.
set units [[block] getDbUnitsPerMicron]
set straps {}
foreach supply {vccd1 vssd1} {
    foreach swire [[[block] findNet $supply] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            set box [$shape getBox]
            if {[$box dy] <= [$box dx]} continue
            lappend straps [format "      RECT %.3f %.3f %.3f %.3f ;" \
                [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        }
    }
}
if {![llength $straps]} {
    error "handoff_abstract: no north-south met5 strap over the macros"
}
set position [lsearch -regexp $text {^\s*OBS\s*$}]
if {$position < 0} { error "handoff_abstract: the abstract has no obstruction section" }
set text [linsert $text [expr {$position + 1}] "    LAYER met5 ;" {*}$straps]

set channel [open $handoff_dir/$design_top.lef.tmp w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $handoff_dir/$design_top.lef.tmp $handoff_dir/$design_top.lef
puts "handoff_abstract: $handoff_dir/$design_top.lef, obstructions on [join $kept_layers {, }] and [llength $straps] met5 straps"
