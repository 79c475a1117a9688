# ============================================================================
# config.tcl  Floorplan figures, scan plan and placement limits
# ============================================================================

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------
# The macros stand turned a quarter, so each is 416.54 um across (east to
# west) and 683.1 um along (south to north).
set plan(macro_master)   sky130_sram_2kbyte_1rw1r_32x512_8
set plan(macro_across)   416.54
set plan(macro_along)    683.1
set plan(aspect)         1.4
set plan(utilization)    0.45
set plan(site_width)     0.46
set plan(row_height)     2.72
set plan(core_margin)    {5.44 5.44 4.6 4.6}

# No placement halo in front of the data faces, so that the read
# registers can stand within a few um of dout1.
set plan(halo_x)         0.0

# The turned macros' met4 data pins all lie 0.19 um off a multiple of
# 0.68 um along the face, so a bottom edge 0.15 um above a multiple of
# 0.68 um puts every one of them on a met3 track.
set plan(track_pitch_y)  0.68
set plan(track_offset_y) 0.15

# The router's grid cells are 6.9 um square from the die origin. A data
# face that lies just inside a cell leaves that cell's tracks to the pins:
# a west face 1.38 um short of a cell edge puts the east face 1.16 um past
# one, each more than the 1.06 um pin depth.
set plan(gcell)          6.9
set plan(gcell_offset_x) 5.52
set plan(face_inside)    0.8

# Columns from west to east. A macro column holds two macros, one in each
# row, with hard-blocked routing corridors above, between and below them.
# The correlator column takes the width that the channels leave.
#   read channels   two dout1 faces, 64 read register bits and the unit
#                   that reads them (transform, or accumulator and peak
#                   search)
#   write channels  two write faces, 80 din0 and address pins fed from
#                   the corridors and run north-south along the faces
set plan(columns) {
    correlator        channel  {}
    store_west        macros   {store 0 1}
    store_read        channel  112.0
    store_east        macros   {store 2 3}
    write_middle      channel  62.0
    accumulator_west  macros   {accumulator 0 1}
    accumulator_read  channel  112.0
    accumulator_east  macros   {accumulator 2 3}
    write_east        channel  34.0
}

# Corridor heights as shares of what the two macro rows leave: the middle
# corridor serves the read control faces of both rows, each edge corridor
# the write control faces of one row.
set plan(corridor_shares) {south 0.25 middle 0.5 north 0.25}

# Each macro faces dout1 into its group's read channel and its read
# controls (csb1, addr1) into the middle corridor; the write controls and
# clk0 face the edge corridor.
set plan(read_face) {store_west east store_east west accumulator_west east accumulator_east west}

# Repair at placement adds buffers at the ports and on long or heavily
# loaded nets. The floorplan estimates the cell area at placement as the
# netlist's area after the scan swap times this figure.
set plan(placement_growth) 1.13

# Density limits at placement, before the tree adds 7 to 10 points
set plan(density_limit)            0.62
set plan(correlator_density_limit) 0.62

# One tap (0.46 um wide) every 28 um of row, with taps 14 um apart in
# alternate rows, takes 1.6% of the free area.
set plan(tap_distance)   14.0
set plan(tap_share)      [expr {0.46 / (2 * 14.0)}]

# ----------------------------------------------------------------------------
# Scan plan
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on the symbol clock and chain 7 on the APB clock.
set plan(chains) {sym_clk {0 1 2 3 4 5 6} apb_pclk {7}}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Release 2.0 is a drop-in for release 1.1, so the die is that release's
# outline, which release 1.0 fixed at RTL freeze from 45% utilization.
# Utilization is now a result of the netlist in this outline.
set plan(die_width)      2155.56
set plan(die_height)     1539.52

# Free core is every column but the four macro columns, whose macros,
# halos and corridors are blocked over the core's full height.
proc plan_free_area {width height} {
    global plan
    lassign $plan(core_margin) bottom top left right
    set blocked [expr {4 * ($plan(macro_across) + 2 * $plan(halo_x))}]
    return [expr {($width - $left - $right - $blocked) * ($height - $bottom - $top)}]
}

# ----------------------------------------------------------------------------
# Columns, slots and corridors
# ----------------------------------------------------------------------------
# Returns a dict keyed by column name, each {x0 x1 kind}, plus the row
# bottoms (row_south, row_north), the corridors {south middle north} as
# {y0 y1} and the slot of every macro as {column row}.
proc plan_layout {width height} {
    global plan
    lassign $plan(core_margin) bottom top left right
    set site $plan(site_width)
    set fixed 0.0
    foreach {name kind size} $plan(columns) {
        if {$kind eq "macros"} {
            set fixed [expr {$fixed + $plan(macro_across) + 2 * $plan(halo_x)}]
        } elseif {$size ne ""} {
            set fixed [expr {$fixed + $size}]
        }
    }
    set correlator [expr {$width - $left - $right - $fixed}]
    set result [dict create]
    set x $left
    foreach {name kind size} $plan(columns) {
        if {$kind eq "macros"} {
            set x [expr {round(($x - $plan(gcell_offset_x)) / $plan(gcell)) * $plan(gcell) + $plan(gcell_offset_x)}]
            dict set result [lindex [dict keys $result] end] \
                [lreplace [lindex [dict values $result] end] 1 1 $x]
            set span [expr {$plan(macro_across) + 2 * $plan(halo_x)}]
        } elseif {$size ne ""} {
            set span $size
        } else {
            set span $correlator
        }
        set x1 [expr {round(($x + $span) / $site) * $site}]
        if {$name eq [lindex $plan(columns) end-2]} { set x1 [expr {$width - $right}] }
        dict set result column_$name [list $x $x1 $kind]
        set x $x1
    }

    # Row bottoms on the pin track grid, with the corridors in their shares.
    # Of the track positions within 7 um of the planned one, each row takes
    # the one whose face toward the middle corridor lies nearest 0.8 um
    # inside a router cell, as the first floorplan's macro faces that routed.
    set core_top [expr {$height - $top}]
    set spare [expr {$core_top - $bottom - 2 * $plan(macro_along)}]
    set south [expr {$bottom + [dict get $plan(corridor_shares) south] * $spare}]
    set north [expr {$core_top - [dict get $plan(corridor_shares) north] * $spare - $plan(macro_along)}]
    set south [plan_row_bottom $south north]
    set north [plan_row_bottom $north south]
    dict set result row_south $south
    dict set result row_north $north
    dict set result corridor_south [list $bottom $south]
    dict set result corridor_middle [list [expr {$south + $plan(macro_along)}] $north]
    dict set result corridor_north [list [expr {$north + $plan(macro_along)}] $core_top]
    return $result
}

# A row bottom on the pin track grid near the planned one, with the given
# face 0.8 um inside a router cell
proc plan_row_bottom {planned face} {
    global plan
    set pitch $plan(track_pitch_y)
    set best ""
    for {set step -10} {$step <= 10} {incr step} {
        set bottom [expr {(round(($planned - $plan(track_offset_y)) / $pitch) + $step) * $pitch + $plan(track_offset_y)}]
        if {$face eq "north"} {
            set inside [expr {fmod($bottom + $plan(macro_along), $plan(gcell))}]
        } else {
            set inside [expr {$plan(gcell) - fmod($bottom, $plan(gcell))}]
        }
        set error [expr {abs($inside - $plan(face_inside))}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $bottom] }
    }
    return [lindex $best 1]
}

# Macro slots as a dict: name ({group}_{index}) to {llx lly urx ury column row}
proc plan_slots {width height} {
    global plan
    set layout [plan_layout $width $height]
    set slots [dict create]
    foreach {name kind size} $plan(columns) {
        if {$kind ne "macros"} continue
        lassign $size group south_index north_index
        lassign [dict get $layout column_$name] x0 x1
        set llx [expr {$x0 + $plan(halo_x)}]
        foreach row {south north} index [list $south_index $north_index] {
            set lly [dict get $layout row_$row]
            dict set slots ${group}_$index [list $llx $lly \
                [expr {$llx + $plan(macro_across)}] [expr {$lly + $plan(macro_along)}] $name $row]
        }
    }
    return $slots
}

# Columns of one kind as a dict: name to {x0 0 x1 height}
proc plan_columns {width height kind} {
    global plan
    set layout [plan_layout $width $height]
    set boxes [dict create]
    foreach {name column_kind size} $plan(columns) {
        if {$column_kind ne $kind} continue
        lassign [dict get $layout column_$name] x0 x1
        dict set boxes $name [list $x0 0.0 $x1 $height]
    }
    return $boxes
}

# Hard blockages: each macro column over the core's full height, halos
# included, so that the corridors above, between and below the macros
# hold no cell.
proc plan_corridors {width height} {
    return [dict values [plan_columns $width $height macros]]
}

# Placeable columns as a dict: name to {x0 y0 x1 y1}
proc plan_channels {width height} {
    return [plan_columns $width $height channel]
}

# The side of the macro that faces each way, by orientation. A quarter
# turn counter-clockwise (R90) takes the south face east; the mirrors
# follow from R90 and R270.
proc plan_read_face {slot_column} {
    global plan
    return [dict get $plan(read_face) $slot_column]
}
