# ============================================================================
# spare_tracks_blocked.tcl  Wires over one spare set for the track check
# ============================================================================
# Sourced by spare_tracks.tcl after the DEF is read. One net gets a met2
# wire on every vertical met2 track and a met3 wire on every horizontal met3
# track over accumulator_read_2, its cells grown by two gcells, so that the
# set keeps no free met2 or met3 track.

# Track lines of the first pattern
proc blocked_lines {pattern low high} {
    lassign $pattern origin count step
    set lines {}
    for {set index 0} {$index < $count} {incr index} {
        set line [expr {$origin + $index * $step}]
        if {$line >= $low && $line <= $high} { lappend lines $line }
    }
    return $lines
}

proc block_spare_set {prefix reach} {
    set block [ord::get_db_block]
    set tech [$block getTech]

    # Extent of the set
    set extent {}
    foreach inst [$block getInsts] {
        if {![string match ${prefix}* [$inst getName]]} continue
        set box [$inst getBBox]
        if {![llength $extent]} {
            set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        lassign $extent x0 y0 x1 y1
        set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    if {![llength $extent]} { error "spare_tracks_blocked: no cells named ${prefix}*" }
    lassign $extent x0 y0 x1 y1
    set x0 [expr {$x0 - $reach}]
    set y0 [expr {$y0 - $reach}]
    set x1 [expr {$x1 + $reach}]
    set y1 [expr {$y1 + $reach}]

    # Blocking wires
    set met2 [$tech findLayer met2]
    set met3 [$tech findLayer met3]
    set net [odb::dbNet_create $block spare_tracks_blocked]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach x [blocked_lines [[$block findTrackGrid $met2] getGridPatternX 0] $x0 $x1] {
        $encoder newPath $met2 ROUTED
        $encoder addPoint $x $y0
        $encoder addPoint $x $y1
    }
    foreach y [blocked_lines [[$block findTrackGrid $met3] getGridPatternY 0] $y0 $y1] {
        $encoder newPath $met3 ROUTED
        $encoder addPoint $x0 $y
        $encoder addPoint $x1 $y
    }
    $encoder end
    puts "spare_tracks_blocked: met2 and met3 wires over ${prefix}*"
}

block_spare_set spare_accumulator_read_2_ 13800
