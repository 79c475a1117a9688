# ============================================================================
# spare_tracks.tcl  Free routing tracks around each spare set
# ============================================================================

source [file join [file dirname [info script]] spare_cells.tcl]

# Inputs
set def_file  $::env(SPARE_DEF)
set lef_files $::env(SPARE_LEFS)

# Rewiring one gate of a set takes four new nets, each over a vertical met2
# and a horizontal met3 track near the set. The largest spare gates (mux2_2,
# a21oi_2, o21ai_2) have three inputs and one output, and a spare flop
# rewired needs D, CLK, RESET_B and Q, its scan pins staying tied. Clock
# nets route on met3 and met4 only, so the flop's clock also needs one free
# vertical met4 track.
set minimum {{met2 V} 4 {met3 H} 4 {met4 V} 1}

proc minimum_text {} {
    set parts {}
    dict for {figure count} $::minimum { lappend parts "$count $figure" }
    return [join $parts {, }]
}

set layers        {met1 met2 met3 met4 met5}

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------
# The Tcl interface of the database gives no polygon geometry, so a LEF or
# DEF that holds polygons cannot be measured.
foreach file [concat $lef_files [list $def_file]] {
    if {![file isfile $file]} { error "spare_tracks: no file $file" }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[regexp {\mPOLYGON\M} $text]} { error "spare_tracks: $file holds polygons, which this check cannot read" }
}
unset text

foreach lef $lef_files { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set tech  [$block getTech]

# Planted input
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    puts "spare_tracks: planted input $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

# ----------------------------------------------------------------------------
# Layers and tracks
# ----------------------------------------------------------------------------
# A track is blocked where a shape on its layer comes closer to the track
# line than the layer's minimum spacing plus half its minimum width, so
# that a wire of minimum width on the track would break the spacing rule.
# V tracks are the DEF's TRACKS X of a layer, H tracks its TRACKS Y.
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "spare_tracks: no layer $name in the tech LEF" }
    set preferred($name) [$layer getDirection]
    if {[$layer getSpacing] <= 0 || [$layer getMinWidth] <= 0} {
        error "spare_tracks: $name has no minimum spacing or width"
    }
    set clearance($name) [expr {[$layer getSpacing] + [$layer getMinWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "spare_tracks: the DEF has no TRACKS of $name" }
    set patterns($name,V) {}
    set patterns($name,H) {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend patterns($name,V) [$grid getGridPatternX $index]
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend patterns($name,H) [$grid getGridPatternY $index]
    }
    if {![llength $patterns($name,V)] || ![llength $patterns($name,H)]} {
        error "spare_tracks: the DEF lacks TRACKS X or TRACKS Y of $name"
    }
}

# The minimum rests on the kit's preferred directions
if {$preferred(met2) ne "VERTICAL" || $preferred(met3) ne "HORIZONTAL"} {
    error "spare_tracks: met2 is $preferred(met2) and met3 $preferred(met3), not vertical and horizontal"
}

# Track lines of one direction from low to high, both ends included
proc track_lines {patterns low high} {
    set lines {}
    foreach pattern $patterns {
        lassign $pattern origin count step
        set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
        set last [expr {min($count - 1, ($high - $origin) / $step)}]
        for {set index $first} {$index <= $last} {incr index} {
            lappend lines [expr {$origin + $index * $step}]
        }
    }
    return [lsort -integer -unique $lines]
}

# ----------------------------------------------------------------------------
# Spare sets and their windows
# ----------------------------------------------------------------------------
# A window is the bounding box of a set's 15 cells grown on every side by
# one gcell of the global route grid, whose size is read from the DEF's
# GCELLGRID, clipped to the die.
proc gcell_step {lines axis} {
    if {[llength $lines] < 2} { error "spare_tracks: the DEF has no GCELLGRID $axis" }
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    for {set index 1} {$index < [llength $lines] - 1} {incr index} {
        if {[lindex $lines $index+1] - [lindex $lines $index] != $step} {
            error "spare_tracks: the GCELLGRID $axis is not uniform"
        }
    }
    return $step
}

# Global route grid
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} { error "spare_tracks: the DEF has no GCELLGRID" }
set gcell_x [gcell_step [$gcell_grid getGridX] X]
set gcell_y [gcell_step [$gcell_grid getGridY] Y]

# Cells by set
set set_size [expr {[llength $spare_kinds] + 1}]
set expected_sets 0
dict for {column count} $spare_sets { incr expected_sets $count }

set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(.+)_(\d+)_(?:tie|\d+_.+)$} $name -> column index]
            || ![dict exists $spare_sets $column] || $index >= [dict get $spare_sets $column]} {
        lappend strays $name
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "spare_tracks: $name is not placed" }
    set box [$inst getBBox]
    set key ${column}_$index
    if {![info exists cells($key)]} {
        set cells($key) 0
        set extent($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    incr cells($key)
    lassign $extent($key) x0 y0 x1 y1
    set extent($key) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# Windows
set die [$block getDieArea]
set sets [lsort -dictionary [array names cells]]
foreach key $sets {
    lassign $extent($key) x0 y0 x1 y1
    set window($key) [list [expr {max([$die xMin], $x0 - $gcell_x)}] [expr {max([$die yMin], $y0 - $gcell_y)}] \
        [expr {min([$die xMax], $x1 + $gcell_x)}] [expr {min([$die yMax], $y1 + $gcell_y)}]]
}

# ----------------------------------------------------------------------------
# Shapes near the windows
# ----------------------------------------------------------------------------
# Read are the wires and vias of every net, special wires and their vias,
# pin shapes and obstructions of every cell and macro, block pins, routing
# blockages and fill. A shape on met1 to met5 within the largest clearance
# of a window is kept by window and layer.

# Windows by bins of 20 um
set bin_size 20000
set reach 0
foreach name $layers { set reach [expr {max($reach, $clearance($name))}] }
foreach key $sets {
    lassign $window($key) x0 y0 x1 y1
    set near($key) [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    lassign $near($key) x0 y0 x1 y1
    for {set column [expr {$x0 / $bin_size}]} {$column <= $x1 / $bin_size} {incr column} {
        for {set row [expr {$y0 / $bin_size}]} {$row <= $y1 / $bin_size} {incr row} {
            lappend bins($column,$row) $key
        }
    }
    foreach name $layers { set shapes($key,$name) {} }
}
foreach name $layers { set measured($name) 1 }

# Windows near a box
proc windows_near {x0 y0 x1 y1} {
    global bin_size bins near
    set found {}
    for {set column [expr {$x0 / $bin_size}]} {$column <= $x1 / $bin_size} {incr column} {
        for {set row [expr {$y0 / $bin_size}]} {$row <= $y1 / $bin_size} {incr row} {
            if {![info exists bins($column,$row)]} continue
            foreach key $bins($column,$row) {
                lassign $near($key) nx0 ny0 nx1 ny1
                if {$x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0} { dict set found $key 1 }
            }
        }
    }
    return [dict keys $found]
}

# Shape kept by window
proc take {kind layer x0 y0 x1 y1} {
    global measured shapes read_count
    if {$layer eq "NULL"} { error "spare_tracks: a shape of $kind has no layer" }
    set name [$layer getName]
    if {![info exists measured($name)]} return
    foreach key [windows_near $x0 $y0 $x1 $y1] {
        lappend shapes($key,$name) [list $x0 $y0 $x1 $y1]
        dict incr read_count $kind
    }
}

foreach kind {wires special_wires cell_shapes block_pins blockages fills} { dict set read_count $kind 0 }

# Net wires and vias, through the database's wire shape iterator. A via
# comes as one shape, and its boxes are those of its tech or block via
# moved to the via's point.
proc via_boxes {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set via_cache($via) $boxes
    }
    return $via_cache($via)
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            take wires [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            continue
        }
        if {[set via [$shape getTechVia]] eq "NULL"} {
            set via [$shape getVia]
            if {$via eq "NULL"} { error "spare_tracks: a via of [$net getName] has no definition" }
            if {[$via getOrient] ne "R0"} { error "spare_tracks: via [$via getName] is turned [$via getOrient]" }
        }
        lassign [$shape getViaXY] x y
        foreach box [via_boxes $via] {
            lassign $box layer x0 y0 x1 y1
            take wires $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }
    }
}

# Special wires and their vias
foreach net [$block getNets] {
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                take special_wires [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set parts [$box getViaBoxes]
            if {![llength $parts]} { error "spare_tracks: a via of [$net getName] has no boxes" }
            foreach part $parts {
                take special_wires [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
            }
        }
    }
}

# Pin shapes and obstructions of every cell and macro near a window, from
# its master, moved by the instance's placement
proc master_boxes {master} {
    global master_cache
    if {[info exists master_cache($master)]} { return $master_cache($master) }
    set boxes {}
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend geometry {*}[$mpin getGeometry] }
    }
    foreach box $geometry {
        if {![$box isVia]} {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        set parts [$box getViaBoxes]
        if {![llength $parts]} { error "spare_tracks: a via of [$master getName] has no boxes" }
        foreach part $parts {
            lappend boxes [list [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        }
    }
    set master_cache($master) $boxes
    return $boxes
}

set rect [odb::Rect 0 0 0 0]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "spare_tracks: [$inst getName] is not placed" }
    set box [$inst getBBox]
    if {![llength [windows_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
    set transform [$inst getTransform]
    foreach part [master_boxes [$inst getMaster]] {
        lassign $part layer x0 y0 x1 y1
        $rect init $x0 $y0 $x1 $y1
        $transform apply $rect
        take cell_shapes $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Block pin shapes
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box isVia]} { error "spare_tracks: block pin [$bterm getName] is a via, which this check cannot read" }
            take block_pins [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Routing blockages of the DEF and metal fill. Placement blockages hold
# back cells, not wires, and are not read.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    take blockages [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach fill [$block getFills] {
    set box [$fill getRect]
    take fills [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts "spare_tracks: shapes read near the windows, [join [lmap {kind count} $read_count { list $kind $count }] {, }]"

# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------
# A track is free when no shape grown by the layer's clearance touches the
# track line anywhere along the window. The free share of track length is
# the part of all track lines in the window that no grown shape touches.
# Returns free tracks, all tracks and free share in percent.
proc free_tracks {key name direction} {
    global window extent shapes clearance patterns
    lassign $window($key) wx0 wy0 wx1 wy1
    lassign $extent($key) cx0 cy0 cx1 cy1
    if {$direction eq "V"} {
        lassign [list $wx0 $wx1 $wy0 $wy1 $cy0 $cy1] across_low across_high along_low along_high cells_low cells_high
    } else {
        lassign [list $wy0 $wy1 $wx0 $wx1 $cx0 $cx1] across_low across_high along_low along_high cells_low cells_high
    }
    set lines [track_lines $patterns($name,$direction) $across_low $across_high]
    set grow $clearance($name)
    array set blocked {}
    foreach box $shapes($key,$name) {
        lassign $box x0 y0 x1 y1
        if {$direction eq "V"} {
            lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
        } else {
            lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
        }
        set low [expr {$across0 - $grow}]
        set high [expr {$across1 + $grow}]
        set start [expr {max($along0 - $grow, $along_low)}]
        set end [expr {min($along1 + $grow, $along_high)}]
        if {$start >= $end} continue
        set index 0
        foreach line $lines {
            if {$line > $low && $line < $high} { lappend blocked($index) [list $start $end] }
            incr index
        }
    }

    # Blocked length by track. A track reaches the set from one side when
    # the margin between the window's edge and the cells is free on it.
    set length [expr {$along_high - $along_low}]
    set free 0
    set free_length 0
    set from_low 0
    set from_high 0
    set from_either 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {![info exists blocked($index)]} {
            incr free
            incr free_length $length
            incr from_low
            incr from_high
            incr from_either
            continue
        }
        set low_free 1
        set high_free 1
        foreach span $blocked($index) {
            lassign $span start end
            if {$start < $cells_low && $end > $along_low} { set low_free 0 }
            if {$start < $along_high && $end > $cells_high} { set high_free 0 }
        }
        incr from_low $low_free
        incr from_high $high_free
        if {$low_free || $high_free} { incr from_either }
        set covered 0
        set reached $along_low
        foreach span [lsort -integer -index 0 $blocked($index)] {
            lassign $span start end
            if {$end <= $reached} continue
            incr covered [expr {$end - max($start, $reached)}]
            set reached $end
        }
        incr free_length [expr {$length - $covered}]
    }
    set all [llength $lines]
    set share [expr {$all && $length > 0 ? 100.0 * $free_length / ($all * $length) : 0.0}]
    return [list $free $all $share $from_low $from_high $from_either]
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
puts [format "spare_tracks: DEF %s, gcell %.2f x %.2f um from its GCELLGRID, minimum free tracks %s" \
    $def_file [um $gcell_x] [um $gcell_y] [minimum_text]]
set heading [format "%-20s %-13s" set "window um"]
foreach name $layers {
    foreach direction {V H} { append heading [format "  %-13s" "$name $direction"] }
}
puts "spare_tracks: $heading  verdict"

# Sets against the minimum
set below {}
set lowest {}
foreach key $sets {
    lassign $window($key) x0 y0 x1 y1
    set line [format "%-20s %-13s" $key [format "%.1f x %.1f" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]]
    set short {}
    foreach name $layers {
        foreach direction {V H} {
            lassign [free_tracks $key $name $direction] free all share from_low from_high from_either
            if {[dict exists $minimum "$name $direction"]} {
                lappend sides($key) "$name $direction [expr {$direction eq {V} ? {S/N} : {W/E}}] $from_low/$from_high, either $from_either/$all"
            }
            append line [format "  %3d/%-3d %3.0f%%  " $free $all $share]
            if {[dict exists $minimum "$name $direction"]} {
                if {$free < [dict get $minimum "$name $direction"]} { lappend short "$name $direction $free/$all" }
                if {![dict exists $lowest "$name $direction"] || $free < [lindex [dict get $lowest "$name $direction"] 0]} {
                    dict set lowest "$name $direction" [list $free $key]
                }
            }
        }
    }
    if {$cells($key) != $set_size} { lappend short "$cells($key) cells, $set_size expected" }
    if {[llength $short]} { lappend below "$key [join $short {, }]" }
    puts "spare_tracks: $line  [expr {[llength $short] ? {FAIL} : {PASS}}]"
}

# Tracks that reach each set from one side, reported and not judged
foreach key $sets {
    puts [format "spare_tracks: from a side %-20s %s" $key [join $sides($key) {; }]]
}

# Verdict
set faults $below
if {[llength $sets] != $expected_sets} {
    set faults [linsert $faults 0 "[llength $sets] sets found, $expected_sets expected"]
}
if {[llength $strays]} {
    lappend faults "spare cells of no set [lrange $strays 0 3]"
}
if {[llength $faults]} {
    puts "spare_tracks: FAIL [llength $below] of [llength $sets] sets below the minimum ([minimum_text]) or short of cells: [join $faults {; }]"
    exit 1
}
set fewest {}
dict for {figure entry} $lowest { lappend fewest "$figure [lindex $entry 0] ([lindex $entry 1])" }
puts "spare_tracks: PASS [llength $sets] sets at or above the minimum ([minimum_text]), fewest [join $fewest {, }]"
