# ============================================================================
# floorplan_damage.tcl  Layout faults that the floorplan check must find
# ============================================================================
# Sourced by check_floorplan.tcl after the stage database is loaded. All
# faults are made unless FLOORPLAN_DAMAGE names some of them (quarter_turn,
# sample_port, read_register, outline). The outline comes first, so that
# the port stands on the east edge of the damaged outline.

set damage {outline quarter_turn sample_port read_register}
if {[info exists ::env(FLOORPLAN_DAMAGE)] && $::env(FLOORPLAN_DAMAGE) ne ""} {
    set damage $::env(FLOORPLAN_DAMAGE)
}

# ----------------------------------------------------------------------------
# Outline 5% larger than planned
# ----------------------------------------------------------------------------
# 2.5% more in each dimension than the outline that the plan computes
# from the placed netlist, the lower left corner kept
if {"outline" in $damage} {
    lassign [plan_outline [netlist_area]] planned_width planned_height
    [block] setDieArea [odb::Rect 0 0 [dbu [expr {$planned_width * 1.025}]] [dbu [expr {$planned_height * 1.025}]]]
}

# ----------------------------------------------------------------------------
# Macro in the wrong quarter turn
# ----------------------------------------------------------------------------
# The first quarter turn other than its own, at the same lower left corner
if {"quarter_turn" in $damage} {
    set macro [lindex [sram_instances] 0]
    set corner [[$macro getBBox] getBox]
    foreach orientation {R90 R270 MXR90 MYR90} {
        if {$orientation eq [$macro getOrient]} continue
        $macro setPlacementStatus PLACED
        place_macro -macro_name [$macro getName] -orientation $orientation -exact \
            -location [list [microns [$corner xMin]] [microns [$corner yMin]]]
        break
    }
}

# ----------------------------------------------------------------------------
# Sample port on the east edge
# ----------------------------------------------------------------------------
if {"sample_port" in $damage} {
    set die_right [microns [[[block] getDieArea] xMax]]
    place_pin -pin_name sample_valid -layer met3 -location [list $die_right 700.0] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Read register away from its pin
# ----------------------------------------------------------------------------
# Bit 0 of the last macro, 74 rows (201 um) along its channel, so that it
# keeps its row orientation and stays out of the macro columns
if {"read_register" in $damage} {
    set flop [dict get [read_registers [lindex [sram_instances] end]] 0]
    lassign [$flop getLocation] x y
    set step [dbu [expr {74 * $plan(row_height)}]]
    if {$y > [[[block] getDieArea] yMax] / 2} { set step [expr {-$step}] }
    $flop setPlacementStatus PLACED
    $flop setLocation $x [expr {$y + $step}]
}
