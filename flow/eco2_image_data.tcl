# ============================================================================
# eco2_image_data.tcl  Tables for the picture of the ECO 2 nets
# ============================================================================

proc fail {message} {
    puts "eco2_image_data: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

set platform_dir [setting PLATFORM_DIR]
set sram_lef     [setting SRAM_LEF]
set def_file     [setting IMAGE_DEF]
set nets_file    [setting IMAGE_NETS]
set out_dir      [setting IMAGE_OUT]
set margin       [setting IMAGE_MARGIN 8]
if {![string is double -strict $margin] || $margin < 0} { fail "IMAGE_MARGIN must be um, not '$margin'" }

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach file [list $tech_lef $cell_lef $sram_lef $def_file $nets_file] {
    if {![file readable $file]} { fail "missing $file" }
}

# Net list
set channel [open $nets_file]
set names {}
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength [split $line]] != 1} { fail "unparsed line $number of $nets_file: $line" }
    lappend names $line
}
close $channel
if {![llength $names]} { fail "$nets_file lists no net" }
if {[llength [lsort -unique $names]] != [llength $names]} { fail "$nets_file lists a net twice" }

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$def_file gave no block" }
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# ----------------------------------------------------------------------------
# Wires and vias of the listed nets
# ----------------------------------------------------------------------------
# Vias by the hull of their cuts
proc via_cut {via} {
    global cut_cache
    if {[info exists cut_cache($via)]} { return $cut_cache($via) }
    set cut ""
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
        if {$cut eq ""} {
            set cut [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        lassign $cut name x0 y0 x1 y1
        set cut [list $name [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    if {$cut eq ""} { fail "via [$via getName] has no cut" }
    set cut_cache($via) $cut
    return $cut
}

set nets {}
set wire_rows {}
set hull {}
proc widen {x0 y0 x1 y1} {
    global hull
    if {![llength $hull]} {
        set hull [list $x0 $y0 $x1 $y1]
        return
    }
    lassign $hull hx0 hy0 hx1 hy1
    set hull [list [expr {min($hx0, $x0)}] [expr {min($hy0, $y0)}] [expr {max($hx1, $x1)}] [expr {max($hy1, $y1)}]]
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "no net $name in $def_file" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "net $name has no wire in $def_file" }
    lappend nets $net
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        incr count
        if {![$shape isVia]} {
            set layer [[$shape getTechLayer] getName]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend wire_rows [list $name wire $layer - {*}$box]
            widen {*}$box
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
            if {$via eq "NULL"} { fail "a via of $name has no definition" }
        }
        lassign [$shape getViaXY] x y
        lassign [via_cut $via] layer x0 y0 x1 y1
        set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        lappend wire_rows [list $name via $layer [$via getName] {*}$box]
        widen {*}$box
    }
    if {!$count} { fail "net $name has an empty wire in $def_file" }
    set wire_count($name) $count
}

# ----------------------------------------------------------------------------
# Pins of the listed nets
# ----------------------------------------------------------------------------
# A tie cell has no signal input. Spare cells' inputs on its net are
# tie-offs, not uses.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc is_tie_cell {inst} {
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { return 0 }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$outputs > 0}]
}

set pin_rows {}
set used [dict create]
set changed [dict create]
foreach net $nets {
    set name [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { fail "net $name has no driving cell" }
    set tie_net [is_tie_cell $driver]

    # A net that a spare cell drives carries a new term, the set's tie net
    # included. A functional cell on one is a changed cell.
    set spare_driven [is_spare $driver]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set box [$iterm getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        widen {*}$corners
        set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        lappend pin_rows [list $name [plain [$inst getName]] $pin $direction {*}$corners]
        if {[is_spare $inst]} {
            if {!($tie_net && $direction eq "input")} { dict set used [$inst getName] 1 }
        } elseif {$spare_driven} {
            dict set changed [$inst getName] 1
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            widen {*}$corners
            lappend pin_rows [list $name port [$bterm getName] [string tolower [$bterm getIoType]] {*}$corners]
        }
    }
}
if {![dict size $used]} { fail "no spare cell has a pin on a listed net" }
if {![dict size $changed]} { fail "no functional cell has a pin on a net that a spare cell drives" }

# First flops after a changed cell
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc register_of {inst} {
    set front [list $inst]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        set flops {}
        foreach cell $front {
            set net [output_net $cell]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isSequential]} {
                    lappend flops [plain [$load getName]]
                } else {
                    lappend next $load
                }
            }
        }
        if {[llength $flops]} { return [join [lsort -unique $flops] ,] }
        set front [lsort -unique $next]
    }
    return "-"
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
# Hull of pins and wires
set margin_dbu [expr {round($margin * $dbu)}]
lassign $hull x0 y0 x1 y1
set window [list [expr {$x0 - $margin_dbu}] [expr {$y0 - $margin_dbu}] [expr {$x1 + $margin_dbu}] [expr {$y1 + $margin_dbu}]]
lassign $window window_x0 window_y0 window_x1 window_y1

# ----------------------------------------------------------------------------
# Cells in the window
# ----------------------------------------------------------------------------
# Fill and tap cells kept for a faint background
set classes [dict create]
set cell_rows {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} continue
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set class macro
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        set class fill
    } elseif {[dict exists $used $name]} {
        set class used_spare
    } elseif {[is_spare $inst]} {
        set class unused_spare
    } elseif {[dict exists $changed $name]} {
        set class changed
    } elseif {[string match u_apb_registers.* $name]} {
        set class apb
    } else {
        set class other
    }
    dict incr classes $class
    set register [expr {$class eq "changed" ? [register_of $inst] : "-"}]
    lappend cell_rows [list [plain $name] [$master getName] $class $register [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Used spares and changed cells inside
foreach name [concat [dict keys $used] [dict keys $changed]] {
    if {[lsearch -exact -index 0 $cell_rows [plain $name]] < 0} { fail "cell $name lies outside the window" }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
file mkdir $out_dir
proc table {file header rows {box_from 0}} {
    set channel [open $file w]
    puts $channel [join $header \t]
    foreach row $rows {
        set fields [lrange $row 0 [expr {$box_from - 1}]]
        foreach value [lrange $row $box_from end] { lappend fields [um $value] }
        puts $channel [join $fields \t]
    }
    close $channel
}
table $out_dir/window.tsv {x0 y0 x1 y1} [list $window] 0
table $out_dir/cells.tsv {name master class register x0 y0 x1 y1} $cell_rows 4
table $out_dir/wires.tsv {net kind layer via x0 y0 x1 y1} $wire_rows 4
table $out_dir/pins.tsv {net instance pin direction x0 y0 x1 y1} $pin_rows 4

puts [format "eco2_image_data: window %s %s to %s %s um, margin %s um" \
    [um $window_x0] [um $window_y0] [um $window_x1] [um $window_y1] $margin]
foreach name $names {
    set pins [llength [lsearch -all -exact -index 0 $pin_rows $name]]
    puts [format "eco2_image_data: net %-28s %3d pins %4d wire shapes and vias" $name $pins $wire_count($name)]
}
foreach class {used_spare unused_spare changed apb other fill macro} {
    set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    puts [format "eco2_image_data: %-13s %5d cells" $class $count]
}
puts "eco2_image_data: used spares [lsort [lmap name [dict keys $used] {plain $name}]]"
foreach row [lsort -index 0 $cell_rows] {
    if {[lindex $row 2] eq "changed"} { puts "eco2_image_data: changed cell [lindex $row 0] [lindex $row 1] to [lindex $row 3]" }
}
puts "eco2_image_data: tables in $out_dir"
