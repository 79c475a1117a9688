# ============================================================================
# macro_place.tcl  Turned SRAM slots and corridor blockages
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set slots [plan_slots $die_width $die_height]


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro goes to the slot of its group and generate index. Of the four
# quarter turns, the one is kept that faces dout1 into the group's read
# channel and the read controls (csb1) into the middle corridor.
set placed 0
foreach macro [sram_instances] {
    set name [plain_name $macro]
    if {![regexp {g_ram\[(\d+)\]} $name -> index]} {
        error "macro_place: $name has no generate index"
    }
    if {[string match u_segment_store.* $name]} {
        set slot store_$index
    } elseif {[string match u_energy_accumulator.* $name]} {
        set slot accumulator_$index
    } else {
        error "macro_place: $name belongs to no macro group"
    }
    lassign [dict get $slots $slot] llx lly urx ury column row
    set read_face [plan_read_face $column]
    set control_face [expr {$row eq "south" ? "north" : "south"}]
    set chosen ""
    foreach orientation {R90 R270 MXR90 MYR90} {
        $macro setPlacementStatus PLACED
        place_macro -macro_name [$macro getName] -location [list $llx $lly] -orientation $orientation -exact
        if {[pin_face $macro dout1\[0\]] eq $read_face && [pin_face $macro csb1] eq $control_face} {
            set chosen $orientation
            break
        }
    }
    if {$chosen eq ""} {
        error "macro_place: no quarter turn faces $name as planned"
    }
    $macro setPlacementStatus FIRM
    puts "macro_place: $name in $column ($row), $chosen at ($llx, $lly), dout1 $read_face, csb1 $control_face"
    incr placed
}
if {$placed != 8} {
    error "macro_place: found $placed SRAM macros, the plan holds 8"
}

# ----------------------------------------------------------------------------
# Corridors
# ----------------------------------------------------------------------------
# Every macro column is a hard blockage over the core's height. The strips
# above, between and below its macros carry the control wires and every
# net that crosses the column.
foreach box [plan_corridors $die_width $die_height] {
    create_blockage -region $box
}

# ----------------------------------------------------------------------------
# Write channel mouths
# ----------------------------------------------------------------------------
# Where the middle corridor opens into a write channel, the write data of
# the four macros beside it turn north and south along the faces and need
# every vertical track. Soft blockages keep global placement out of each
# write channel over the corridor's height and a margin beyond it;
# legalization and repair may still use them.
set layout [plan_layout $die_width $die_height]
lassign [dict get $layout corridor_middle] low high
set margin 200.0
dict for {name box} [plan_channels $die_width $die_height] {
    if {![string match write_* $name]} continue
    lassign $box x0 y0 x1 y1
    create_blockage -region [list $x0 [expr {$low - $margin}] $x1 [expr {$high + $margin}]] -soft
}

save_stage 2_macros
