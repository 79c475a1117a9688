# ============================================================================
# eco1_damage.tcl  Deliberate damage: a moved start cell, one column bare
# ============================================================================

# One start register one site east, and every spare cell of the correlator
# column removed. The ECO check must fail both items.
set die [[block] getDieArea]
set columns [plan_channels [microns [$die xMax]] [microns [$die yMax]]]
lassign [dict get $columns correlator] x0 y0 x1 y1

foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        if {[microns $x] >= $x0 && [microns $x] < $x1} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
}

foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [dbu 0.46]}] $y
        break
    }
}
