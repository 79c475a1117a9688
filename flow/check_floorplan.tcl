# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
load_stage $stage
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

set failures 0
# A miss that signoff/pending lists under floorplan_NAME is printed with
# its row and does not fail the run, so that work can land with it listed.
proc pending_row {name} {
    if {![file exists signoff/pending]} { return "" }
    set channel [open signoff/pending r]
    set rows [split [read $channel] "\n"]
    close $channel
    foreach row $rows {
        if {[lindex $row 0] eq "floorplan_$name"} { return [string trim $row] }
    }
    return ""
}

# Region density is a target of the placed netlist. A routed stage also
# holds the clock tree and the repair and hold buffers, so there the
# figure is printed and not judged.
set placed_stage [expr {$stage in {8_scan_stitch 9_place}}]

proc verdict {name fails detail} {
    global failures placed_stage
    set detail [string trimright $detail]
    if {!$placed_stage && $name eq "region_density"} {
        puts "check $name: NOT JUDGED after placement $detail"
    } elseif {!$fails} {
        puts "check $name: PASS $detail"
    } elseif {[set row [pending_row $name]] ne ""} {
        puts "check $name: FAIL $detail (pending: $row)"
    } else {
        puts "check $name: FAIL $detail"
        incr failures
    }
}

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set slots [plan_slots $die_width $die_height]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0.001 && $height > 0.001 ? $width * $height : 0.0}]
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Cells by box, without fill or decap; taps and scan flops count
set cells {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    lappend cells [box_um [$inst getBBox]]
}
set rows {}
foreach row [[block] getRows] {
    lappend rows [box_um [$row getBBox]]
}

proc area_in {boxes region} {
    set total 0.0
    foreach box $boxes { set total [expr {$total + [overlap $box $region]}] }
    return $total
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Free core is the core outside the macros, their halos and the hard
# blockages, measured on the layout as the union of those boxes.
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set total 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $total
}

proc clip {box region} {
    lassign $box x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    return [list [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]]
}

set core [box_um [[block] getCoreArea]]
set blocked {}
foreach macro [sram_instances] {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set box [list [expr {$x0 - $plan(halo_x)}] $y0 [expr {$x1 + $plan(halo_x)}] $y1]
    if {[overlap $box $core] > 0} { lappend blocked [clip $box $core] }
}
set hard_boxes {}
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [box_um [$blockage getBBox]]
    lappend hard_boxes $box
    if {[overlap $box $core] > 0} { lappend blocked [clip $box $core] }
}
lassign $core cx0 cy0 cx1 cy1
set free_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $blocked]}]
set cell_area [area_in $cells [list 0 0 $die_width $die_height]]

# The outline is release 1.1's, so utilization is a result, given with
# the cell area by kind: taps, spare cells, scan flops and other logic.
set kinds [dict create logic 0.0 scan 0.0 spare 0.0 tap 0.0]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {fill|decap} [$master getName]]} continue
    if {[string match *tapvpwrvgnd* [$master getName]]} {
        set kind tap
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        set kind scan
    } else {
        set kind logic
    }
    dict set kinds $kind [expr {[dict get $kinds $kind] + [area_in [list [box_um [$inst getBBox]]] [list 0 0 $die_width $die_height]]}]
}
set derivation [format "%.0f um2 of cells (logic %.0f, scan flops %.0f, spares %.0f, taps %.0f) over %.0f um2 of free core (plan %.0f um2)" \
    $cell_area {*}[dict values $kinds] $free_area [plan_free_area $die_width $die_height]]
if {$free_area <= 0 || $cell_area <= 0} {
    verdict utilization 1 "not measured, $derivation"
} else {
    puts [format "check utilization: REPORTED %.1f%%, %s, release 1.0 fixed the outline at %.0f%%" \
        [expr {100 * $cell_area / $free_area}] $derivation [expr {100 * $plan(utilization)}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set aspect [expr {$die_width / $die_height}]
set off {}
if {abs($die_width - $plan(die_width)) > 0.0005 || abs($die_height - $plan(die_height)) > 0.0005} {
    lappend off [format "fixed outline %.2f x %.2f um" $plan(die_width) $plan(die_height)]
}
if {abs($aspect - $plan(aspect)) > 0.02} { lappend off [format "aspect off %.2f" $plan(aspect)] }
verdict outline [llength $off] \
    [format "die %.2f x %.2f um, %.0f um2, aspect %.3f %s" \
        $die_width $die_height [expr {$die_width * $die_height}] $aspect [join $off {, }]]

# ----------------------------------------------------------------------------
# Macros: slots and faces
# ----------------------------------------------------------------------------

# Slot by group and generate index, as the macro placement takes it
set wrong {}
set macros [sram_instances]
if {[llength $macros] != 8} { lappend wrong "[llength $macros] macros, the plan holds 8" }
foreach macro $macros {
    set name [plain_name $macro]
    if {![regexp {g_ram\[(\d+)\]} $name -> index]} {
        lappend wrong "$name has no generate index"
        continue
    }
    if {[string match u_segment_store.* $name]} {
        set slot store_$index
    } elseif {[string match u_energy_accumulator.* $name]} {
        set slot accumulator_$index
    } else {
        lappend wrong "$name in no macro group"
        continue
    }
    if {![dict exists $slots $slot]} {
        lappend wrong "$name has no slot $slot"
        continue
    }
    lassign [dict get $slots $slot] llx lly urx ury column row
    set box [box_um [$macro getBBox]]
    set orient [$macro getOrient]
    foreach actual $box planned [list $llx $lly $urx $ury] {
        if {abs($actual - $planned) > 0.01} {
            lappend wrong [format "%s %s at (%.2f, %.2f), %s at (%.2f, %.2f)" $name $orient {*}[lrange $box 0 1] $slot $llx $lly]
            break
        }
    }
    set read_face [plan_read_face $column]
    set control_face [expr {$row eq "south" ? "north" : "south"}]
    set faces {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set face [pin_face $macro dout1\[$bit\]]
        if {$face ne $read_face} { dict lappend faces $face dout1\[$bit\] }
    }
    dict for {face pins} $faces {
        lappend wrong "$name $orient [llength $pins] dout1 pins on the $face face, planned $read_face"
    }
    set face [pin_face $macro csb1]
    if {$face ne $control_face} { lappend wrong "$name $orient csb1 on the $face face, planned $control_face" }
}
verdict macros [llength $wrong] "[llength $macros] macros at their slots, dout1 to the read channel, csb1 to the middle corridor [lrange $wrong 0 7]"

# ----------------------------------------------------------------------------
# Corridors
# ----------------------------------------------------------------------------
# Every corridor box lies under hard blockages, and no cell overlaps one
set corridors [plan_corridors $die_width $die_height]
set uncovered {}
foreach box $corridors {
    set covered {}
    foreach hard $hard_boxes {
        if {[overlap $hard $box] > 0} { lappend covered [clip $hard $box] }
    }
    set open [expr {[overlap $box $box] - [union_area $covered]}]
    if {$open > 0.1} {
        lappend uncovered [format "x %.2f to %.2f with %.1f um2 open" [lindex $box 0] [lindex $box 2] $open]
    }
}
set intruders {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [box_um [$inst getBBox]]
    foreach box $corridors {
        if {[overlap $cell $box] > 0} { lappend intruders [plain_name $inst]; break }
    }
}
verdict corridors [expr {[llength $uncovered] + [llength $intruders]}] \
    "[llength $corridors] macro columns, [llength $uncovered] not fully under hard blockages, [llength $intruders] cells inside [lrange $uncovered 0 3] [lrange $intruders 0 3]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc edge_of {bterm width height} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    if {$y1 >= $height - 0.01} { return [list top [expr {($x0 + $x1) / 2}]] }
    if {$y0 <= 0.01} { return [list bottom [expr {($x0 + $x1) / 2}]] }
    if {$x0 <= 0.01} { return [list left [expr {($y0 + $y1) / 2}]] }
    if {$x1 >= $width - 0.01} { return [list right [expr {($y0 + $y1) / 2}]] }
    return [list inside 0]
}
set rules [list \
    {sym_clk sym_rst_n}                        top    [expr {$die_width - 200.0}] $die_width \
    {apb_*}                                    top    0 [expr {$die_width / 2}] \
    {sample_*}                                 left   [expr {$die_height / 2 - 100}] [expr {$die_height / 2 + 100}] \
    {result_* detect_strobe}                   right  0 $die_height \
    {scan_* test_mode}                         bottom 0 $die_width]
# Ports on a wrong edge or span are listed before ports off the die edge
set misplaced {}
set off_edge {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach {patterns edge low high} $rules {
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
        if {!$hit} continue
        lassign [edge_of $bterm $die_width $die_height] side place
        if {$side eq "inside"} {
            lappend off_edge $name
        } elseif {$side ne $edge || $place < $low || $place > $high} {
            lappend misplaced [format "%s on %s at %.1f" $name $side $place]
        }
        break
    }
}
verdict pin_sides [expr {[llength $misplaced] + [llength $off_edge]}] \
    "[llength [[block] getBTerms]] ports, [llength $misplaced] on a wrong edge or span, [llength $off_edge] off the die edge [lrange $misplaced 0 7] [lrange $off_edge 0 3]"

# ----------------------------------------------------------------------------
# Drop-in for release 1.1
# ----------------------------------------------------------------------------
# The outline, every block pin (edge, position, layer, order along the
# edge) and the met5 supply pins equal those of release 1.1's final DEF,
# as flow/dropin_table.tcl tabulates them. Each mismatch names its pin.
set table_file [file join [file dirname [info script]] release_1_1_pins.txt]
set release_outline {}
set release_pins [dict create]
set release_supplies [dict create]
set unread {}
if {[file readable $table_file]} {
    set channel [open $table_file r]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        set values {}
        foreach value [lrange $fields end-3 end] {
            if {[string is double -strict $value]} { lappend values [dbu $value] }
        }
        if {[llength $values] != 4} {
            lappend unread $line
            continue
        }
        switch -- [lindex $fields 0] {
            outline {
                if {[llength $fields] != 5} { lappend unread $line; continue }
                set release_outline $values
            }
            pin {
                if {[llength $fields] != 11} { lappend unread $line; continue }
                lassign $fields kind name direction edge place order layer
                dict set release_pins $name [list $edge [dbu $place] $order $layer {*}$values]
            }
            supply {
                if {[llength $fields] != 8} { lappend unread $line; continue }
                dict lappend release_supplies [lindex $fields 1] [list [lindex $fields 3] {*}$values]
            }
            default { lappend unread $line }
        }
    }
    close $channel
} else {
    lappend unread "no table $table_file"
}
if {[llength $unread] || [llength $release_outline] != 4 || ![dict size $release_pins] || ![dict size $release_supplies]} {
    verdict dropin_table 1 "[file tail $table_file] not read: [llength $unread] lines unread [lrange $unread 0 2]"
}

# Shapes of a block pin in database units, and its edge and position
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}
proc pin_edge {x0 y0 x1 y1} {
    set die [[block] getDieArea]
    if {$y1 == [$die yMax]} { return [list top [expr {($x0 + $x1) / 2.0}]] }
    if {$y0 == [$die yMin]} { return [list bottom [expr {($x0 + $x1) / 2.0}]] }
    if {$x0 == [$die xMin]} { return [list left [expr {($y0 + $y1) / 2.0}]] }
    if {$x1 == [$die xMax]} { return [list right [expr {($y0 + $y1) / 2.0}]] }
    return [list inside 0]
}
proc um_list {values} {
    return [join [lmap value $values {format %.3f [microns $value]}]]
}

# Outline
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
verdict dropin_outline [expr {$outline ne $release_outline}] \
    "die [um_list $outline] um, release 1.1 [um_list $release_outline] um"

# Block pins, in order along each edge
set signal_pins [dict create]
set along {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes [pin_shapes $bterm]
    set name [$bterm getName]
    if {[llength $shapes] != 1} {
        dict set signal_pins $name [list "[llength $shapes] shapes" 0 0 {} 0 0 0 0]
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    lassign [pin_edge $x0 $y0 $x1 $y1] edge place
    dict set signal_pins $name [list $edge [expr {round($place)}] 0 $layer $x0 $y0 $x1 $y1]
    lappend along [list $name $edge $place]
}
foreach edge {top bottom left right} {
    set order 0
    foreach entry [lsort -real -index 2 [lsearch -all -inline -index 1 $along $edge]] {
        set name [lindex $entry 0]
        dict set signal_pins $name [lreplace [dict get $signal_pins $name] 2 2 [incr order]]
    }
}
set moved {}
dict for {name release} $release_pins {
    if {![dict exists $signal_pins $name]} {
        lappend moved $name
        puts "check dropin_pins: FAIL $name missing"
        continue
    }
    lassign [dict get $signal_pins $name] edge place order layer x0 y0 x1 y1
    lassign $release release_edge release_place release_order release_layer
    set differences {}
    if {$edge ne $release_edge} {
        lappend differences "edge $edge, release 1.1 $release_edge"
    } elseif {$place != $release_place} {
        lappend differences [format "position %.3f um, release 1.1 %.3f um" [microns $place] [microns $release_place]]
    }
    if {$order != $release_order} { lappend differences "order $order, release 1.1 $release_order" }
    if {$layer ne $release_layer} { lappend differences "layer $layer, release 1.1 $release_layer" }
    if {![llength $differences] && [list $x0 $y0 $x1 $y1] ne [lrange $release 4 7]} {
        lappend differences "shape [um_list [list $x0 $y0 $x1 $y1]] um, release 1.1 [um_list [lrange $release 4 7]] um"
    }
    if {[llength $differences]} {
        lappend moved $name
        puts "check dropin_pins: FAIL $name [join $differences {, }]"
    }
}
dict for {name pin} $signal_pins {
    if {[dict exists $release_pins $name]} continue
    lappend moved $name
    puts "check dropin_pins: FAIL $name not a pin of release 1.1"
}
verdict dropin_pins [llength $moved] \
    "[dict size $signal_pins] block pins against [dict size $release_pins] of release 1.1, differing: [llength $moved] [lrange $moved 0 7]"

# Supply pins, shape by shape
set differing {}
set supply_shapes 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $release_supplies $name]} {
        lappend differing $name
        puts "check dropin_supply: FAIL $name not a supply pin of release 1.1"
    }
}
dict for {name release} $release_supplies {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend differing $name
        puts "check dropin_supply: FAIL $name missing"
        continue
    }
    set shapes [lsort [pin_shapes $bterm]]
    set release [lsort $release]
    incr supply_shapes [llength $shapes]
    set missing {}
    foreach shape $release {
        if {[lsearch -exact -sorted $shapes $shape] < 0} { lappend missing $shape }
    }
    set extra {}
    foreach shape $shapes {
        if {[lsearch -exact -sorted $release $shape] < 0} { lappend extra $shape }
    }
    if {[llength $missing] || [llength $extra]} {
        lappend differing $name
        set first [lindex [concat $missing $extra] 0]
        puts [format "check dropin_supply: FAIL %s %d of %d release 1.1 shapes missing, %d not in release 1.1, first %s %s um" \
            $name [llength $missing] [llength $release] [llength $extra] [lindex $first 0] [um_list [lrange $first 1 4]]]
    }
}
verdict dropin_supply [llength $differing] \
    "$supply_shapes supply pin shapes against those of [dict size $release_supplies] supply nets of release 1.1, differing nets: [llength $differing] $differing"

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
set worst 0.0
set far {}
set counted 0
foreach macro [sram_instances] {
    set registers [read_registers $macro]
    if {[dict size $registers] != 32} { lappend far "[plain_name $macro] has [dict size $registers] read register bits" }
    dict for {bit flop} $registers {
        lassign [box_um [[$macro findITerm dout1\[$bit\]] getBBox]] px0 py0 px1 py1
        lassign [box_um [$flop getBBox]] fx0 fy0 fx1 fy1
        set distance [expr {abs(($px0 + $px1 - $fx0 - $fx1) / 2) + abs(($py0 + $py1 - $fy0 - $fy1) / 2)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > 50.0} { lappend far "[plain_name $flop] [format %.0f $distance] um" }
        incr counted
    }
}
verdict read_registers [llength $far] [format "%d bits, farthest %.1f um from dout1 (limit 50), %d over the limit %s" $counted $worst [llength $far] [lrange $far 0 3]]

# ----------------------------------------------------------------------------
# Region density
# ----------------------------------------------------------------------------
# Cell area over row area in each channel; the correlator column has a
# limit of its own.
set channels [plan_channels $die_width $die_height]
set dense {}
set figures {}
dict for {name box} $channels {
    set free [area_in $rows $box]
    if {$free <= 0} continue
    set density [expr {[area_in $cells $box] / $free}]
    set limit [expr {$name eq "correlator" ? $plan(correlator_density_limit) : $plan(density_limit)}]
    lappend figures [format "%s %.0f%%" $name [expr {100 * $density}]]
    if {$density > $limit} { lappend dense [format "%s %.0f%% over %.0f%%" $name [expr {100 * $density}] [expr {100 * $limit}]] }
}
verdict region_density [llength $dense] "[join $figures {, }] $dense"

# ----------------------------------------------------------------------------
# Correlator column
# ----------------------------------------------------------------------------
# The slices, the input stage, the coarse detector and the segment store's
# logic lie in the correlator column; the store's macros do not count.
set column [dict get $channels correlator]
set inside 0.0
set total 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^(g_slice|u_sample_input|u_coarse_detector|u_segment_store)} [plain_name $inst]]} continue
    set box [box_um [$inst getBBox]]
    set total [expr {$total + [overlap $box $box]}]
    set inside [expr {$inside + [overlap $box $column]}]
}
set share [expr {$total > 0 ? $inside / $total : 0.0}]
verdict correlator_column [expr {$share < 0.8}] \
    [format "%.1f%% of the correlator units' cell area (%.0f um2) in the correlator column (least 80%%)" [expr {100 * $share}] $total]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every placeable column holds spare gates and flops, 1% of the 19,500
# planned cells or more in all, each input tied to a tie cell and each
# output open.
set planned_cells 19500
set wanted [expr {int(ceil(0.01 * $planned_cells))}]
set spare_gates [dict create]
set spare_flops [dict create]
dict for {name box} $channels {
    dict set spare_gates $name 0
    dict set spare_flops $name 0
}
set spares 0
set outside {}
set loose {}

# A change in metal lists the pins it rewires in the file that SPARE_USES
# names (instance, pin, release net, new net, '-' for none). Its spare pins
# must sit on their new nets, the other pins of those spares keep their
# own set's tie or stay open, and a tie net gains only the listed loads.
set uses [dict create]
set uses_file ""
if {[info exists ::env(SPARE_USES)] && $::env(SPARE_USES) ne ""} {
    set uses_file $::env(SPARE_USES)
    if {[catch {open $uses_file r} channel]} {
        lappend loose "edits file $uses_file not readable"
    } else {
        foreach line [split [read $channel] "\n"] {
            set line [string trim $line]
            if {$line eq "" || [string match "#*" $line]} continue
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] != 4} {
                lappend loose "edits row not read: $line"
                continue
            }
            lassign $fields instance pin release_net new_net
            if {[dict exists $uses $instance $pin]} {
                lappend loose "$instance/$pin listed twice"
                continue
            }
            dict set uses $instance $pin $new_net
        }
        close $channel
        if {![dict size $uses]} { lappend loose "edits file $uses_file lists no pin" }
    }
}

proc net_name {net} {
    if {$net eq "NULL"} { return "-" }
    return [string map {\\ {}} [$net getName]]
}

# Set of a spare from its name, cell number and kind, so cell 6 of
# spare_store_read_2 for spare_store_read_2_6_and2_2
proc spare_set {inst} {
    regsub {^.*__} [[$inst getMaster] getName] {} kind
    regsub "_\\d+_$kind\$" [$inst getName] {} set
    return $set
}

set kept 0
foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} continue
    incr spares
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set column ""
    dict for {name box} $channels {
        if {$x >= [lindex $box 0] && $x < [lindex $box 2]} { set column $name }
    }
    if {$column eq ""} {
        lappend outside [$inst getName]
    } elseif {[$master isSequential]} {
        dict incr spare_flops $column
    } else {
        dict incr spare_gates $column
    }

    set listed [dict exists $uses [$inst getName]]
    set tie [spare_set $inst]_tie
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        # Listed pins are held to their new nets below
        if {$listed && [dict exists $uses [$inst getName] [$mterm getName]]} continue
        set net [$iterm getNet]
        set pin [$inst getName]/[$mterm getName]
        if {[$mterm getIoType] ne "INPUT"} {
            if {$net ne "NULL"} {
                lappend loose "$pin drives [$net getName]"
            } elseif {$listed} {
                incr kept
            }
            continue
        }
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"
                    && (!$listed || [[$driver getInst] getName] eq $tie)} { set tied 1 }
            }
        }
        if {!$tied} {
            lappend loose [expr {$listed ? "$pin not tied to $tie" : "$pin not tied"}]
        } elseif {$listed} {
            incr kept
        }
    }
}

# Listed pins on their new nets, spares and the logic they join alike
set checked 0
set used_spares {}
set used_ties {}
dict for {instance pins} $uses {
    set inst [[block] findInst $instance]
    if {$inst eq "NULL"} { set inst [[block] findInst [string map {[ \\[ ] \\]} $instance]] }
    if {$inst eq "NULL"} {
        lappend loose "$instance listed, not in the layout"
        continue
    }
    if {[string match spare_* $instance]} { lappend used_spares "$instance [join [dict keys $pins] /]" }
    dict for {pin planned} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            lappend loose "$instance/$pin listed, no such pin"
            continue
        }
        incr checked
        set actual [net_name [$iterm getNet]]
        if {$actual ne [string map {\\ {}} $planned]} { lappend loose "$instance/$pin on $actual, planned $planned" }
    }
}

# A tie net of a spare set gains no load but the listed ones
if {$uses_file ne ""} {
    foreach inst [[block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            set gained {}
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[string match spare_* [$cell getName]]} continue
                set pin [[$load getMTerm] getName]
                if {[dict exists $uses [$cell getName] $pin] && [string map {\\ {}} [dict get $uses [$cell getName] $pin]] eq [net_name $net]} {
                    lappend gained [$cell getName]/$pin
                } else {
                    lappend loose "[net_name $net] of [$inst getName] reaches [$cell getName]/$pin, not listed"
                }
            }
            foreach bterm [$net getBTerms] { lappend loose "[net_name $net] of [$inst getName] reaches port [$bterm getName]" }
            if {[llength $gained]} { lappend used_ties "[$inst getName] [[$iterm getMTerm] getName] to [join $gained { }]" }
        }
    }
}

set bare {}
dict for {name count} $spare_gates {
    if {$count == 0 || [dict get $spare_flops $name] == 0} { lappend bare $name }
}
verdict spare_cells [expr {$spares < $wanted || [llength $bare] + [llength $outside] > 0}] \
    "$spares spare gates and flops against $wanted (1% of $planned_cells planned cells), gates by column: $spare_gates, flops: $spare_flops, columns without both: [llength $bare] $bare, outside the columns: [llength $outside] [lrange $outside 0 3]"
if {$uses_file eq ""} {
    verdict spare_pins [llength $loose] "[llength $loose] spare pins with an input not tied or an output not open [lrange $loose 0 4]"
} else {
    if {![llength $used_spares]} { set used_spares none }
    if {![llength $used_ties]} { set used_ties none }
    verdict spare_pins [llength $loose] \
        "[llength $loose] pins off the plan of [file tail $uses_file], $checked listed pins checked, used spares [join $used_spares {, }], used ties [join $used_ties {, }], $kept other pins of the used spares tied to their set or open [lrange $loose 0 4]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through scan data pins and
# outputs to its scan_out port.
set expected {}
foreach {clock chains} $plan(chains) {
    foreach chain $chains { lappend expected $chain $clock }
}
set expected [lsort -stride 2 -integer -index 0 $expected]
set scan_flops 0
# Spare flops stand outside the chains until a change in metal uses them
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"} { incr scan_flops }
}
# Repair may have put buffers, delay cells or inverter pairs into a chain:
# the trace follows a net through them to the next scan data pin or to the
# scan_out port.
proc chain_step {net} {
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            foreach bterm [$net getBTerms] {
                if {!$inverted && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
            }
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                set master [[$cell getMaster] getName]
                if {[regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
                    set flip $inverted
                } elseif {[regexp {__(inv|clkinv)_\d+$} $master]} {
                    set flip [expr {!$inverted}]
                } else {
                    continue
                }
                set output [[$cell getFirstOutput] getNet]
                if {$output ne "NULL"} { lappend next [list $output $flip] }
            }
        }
        set frontier $next
    }
    return {}
}

set faults {}
set stitched 0
set lengths {}
foreach {chain clock} $expected {
    set net [[[block] findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL"} {
        lassign [chain_step $net] kind next
        if {$kind eq "port"} {
            set reached [expr {$next eq "scan_out\[$chain\]"}]
            break
        }
        if {$kind ne "flop"} break
        if {[clock_source $next] ne $clock} { lappend faults "chain $chain has [plain_name $next] on [clock_source $next]" }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$length > 100000} break
    }
    if {!$reached || $length == 0} {
        lappend faults "chain $chain does not reach scan_out\[$chain\]"
        continue
    }
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL"} {
        foreach iterm [$data getITerms] {
            if {![$iterm isOutputSignal]} continue
            set source [$iterm getInst]
            if {[$source findITerm SCD] ne "NULL" && [clock_source $source] ne $clock} {
                lappend faults "chain $chain ends on the synchronizer stage [plain_name $last]"
            }
        }
    }
    incr stitched $length
    lappend lengths $length
}
if {$stitched != $scan_flops} { lappend faults "$stitched of $scan_flops scan flops on chains" }
# scan_en must reach every scan flop through a buffer tree, not straight
# from the port.
set enable_loads [llength [[[[block] findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 64} { lappend faults "scan_en drives $enable_loads pins unbuffered" }
verdict scan_chains [llength $faults] "[llength $lengths] chains of $lengths flops, scan_en port drives $enable_loads pins [lrange $faults 0 5]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set high_pins {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    set special [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$special && $layer ne "met5"} { lappend high_pins "[$bterm getName] supply pin on $layer" }
            if {!$special && $layer in {met5}} { lappend high_pins "[$bterm getName] on $layer" }
        }
    }
}
set top_layer [[[[ord::get_db] getTech] findRoutingLayer [[block] getMaxRoutingLayer]] getName]
if {$top_layer ne "met4"} { lappend high_pins "signal routing up to $top_layer" }
verdict routing_layers [llength $high_pins] "signals up to $top_layer, supply pins on met5 [lrange $high_pins 0 5]"

if {$failures} {
    error "check_floorplan: $failures checks failed on $stage"
}
