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

# Utilization and region density are targets of the placed netlist. A
# routed stage also holds the clock tree and the repair and hold buffers,
# so there the two figures are printed and not judged.
set placed_stage [expr {$stage in {8_scan_stitch 9_place}}]

proc verdict {name fails detail} {
    global failures placed_stage
    set detail [string trimright $detail]
    if {!$placed_stage && $name in {utilization region_density}} {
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
set utilization [expr {$cell_area / $free_area}]
verdict utilization [expr {abs($utilization - $plan(utilization)) > 0.01}] \
    [format "%.1f%% (%.0f um2 of cells and taps over %.0f um2 free core, plan %.0f um2), target %.0f%% within one point" \
        [expr {100 * $utilization}] $cell_area $free_area [plan_free_area $die_width $die_height] [expr {100 * $plan(utilization)}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline that the plan computes from the placed netlist; taps stay
# out of the area, since the plan adds their share.
set netlist_area [netlist_area]
lassign [plan_outline $netlist_area] plan_width plan_height
set aspect [expr {$die_width / $die_height}]
set width_error [expr {$die_width / $plan_width - 1}]
set height_error [expr {$die_height / $plan_height - 1}]
set off {}
if {abs($aspect - $plan(aspect)) > 0.02} { lappend off [format "aspect off %.2f" $plan(aspect)] }
if {abs($width_error) > 0.02} { lappend off [format "width %+.1f%%" [expr {100 * $width_error}]] }
if {abs($height_error) > 0.02} { lappend off [format "height %+.1f%%" [expr {100 * $height_error}]] }
verdict outline [llength $off] \
    [format "die %.2f x %.2f um, %.0f um2, aspect %.3f; computed %.2f x %.2f um for %.0f um2 of cells at %.0f%% and %.2f %s" \
        $die_width $die_height [expr {$die_width * $die_height}] $aspect $plan_width $plan_height \
        $netlist_area [expr {100 * $plan(utilization)}] $plan(aspect) [join $off {, }]]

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
# Spare flops of an ECO stand outside the chains until a change uses them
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
