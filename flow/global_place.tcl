# ============================================================================
# global_place.tcl  Read registers, fences, global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan_swap

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set site [dbu $plan(site_width)]

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
# dout1 may drive only 27.6 fF, so each bit of the wrapper's read register
# is placed by script in the rows in front of its own pin, within 50 um,
# and held there. The gate that holds the register between reads, where
# synthesis put one before its data pin, stands beside it.
proc hold_gate {flop} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set gate [$iterm getInst]
        if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock] || [$gate isFixed]} { return "" }
        return $gate
    }
    return ""
}

proc row_spans {row} {
    set box [$row getBBox]
    set spans {}
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced]} continue
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell yMin] != [$box yMin]} continue
        lappend spans [list [$cell xMin] [$cell xMax]]
    }
    return $spans
}

proc find_free {spans x width low high step} {
    for {set shift 0} {$shift < 400} {incr shift} {
        foreach candidate [list [expr {$x + $shift * $step}] [expr {$x - $shift * $step}]] {
            if {$candidate < $low || $candidate + $width > $high} continue
            set clear 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {$clear} { return $candidate }
        }
    }
    return ""
}

set rows [[block] getRows]
set held 0
foreach macro [sram_instances] {
    set bbox [$macro getBBox]
    set registers [read_registers $macro]
    set first [[$macro findITerm dout1\[0\]] getBBox]
    set facing_east [expr {[$first xMin] > ([$bbox xMin] + [$bbox xMax]) / 2}]

    # Row segments that start or end at the read face
    set front {}
    foreach row $rows {
        set box [$row getBBox]
        if {$facing_east && abs([$box xMin] - [$bbox xMax]) < [dbu 5.0]} {
            lappend front $row
        } elseif {!$facing_east && abs([$box xMax] - [$bbox xMin]) < [dbu 5.0]} {
            lappend front $row
        }
    }
    if {[llength $front] < 32} {
        error "global_place: too few rows in front of [plain_name $macro]"
    }
    set occupied [dict create]
    foreach row $front { dict set occupied $row [row_spans $row] }

    # Each bit goes to the free place nearest its pin, rows nearest in y
    # first, starting at the face and working into the channel.
    foreach bit [lsort -integer [dict keys $registers]] {
        set flop [dict get $registers $bit]
        set cells [list $flop]
        set gate [hold_gate $flop]
        if {$gate ne ""} { lappend cells $gate }
        set pin [[$macro findITerm dout1\[$bit\]] getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width 0
        foreach cell $cells { incr width [[$cell getMaster] getWidth] }
        set ranked {}
        foreach row $front {
            set box [$row getBBox]
            lappend ranked [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
        }
        set placed 0
        foreach item [lrange [lsort -integer -index 0 $ranked] 0 5] {
            set row [lindex $item 1]
            set box [$row getBBox]
            set start [expr {$facing_east ? [$box xMin] : [$box xMax] - $width}]
            set x [find_free [dict get $occupied $row] $start $width [$box xMin] [$box xMax] $site]
            if {$x eq ""} continue
            if {abs($x - $start) > [dbu 20.0]} continue
            dict lappend occupied $row [list $x [expr {$x + $width}]]
            if {!$facing_east} { set cells [lreverse $cells] }
            foreach cell $cells {
                $cell setOrient [$row getOrient]
                $cell setLocation $x [$box yMin]
                $cell setPlacementStatus FIRM
                incr x [[$cell getMaster] getWidth]
            }
            set placed 1
            incr held
            break
        }
        if {!$placed} {
            error "global_place: no room for [plain_name $flop] in front of its pin"
        }
    }
}
puts "global_place: $held read register bits held in front of dout1"

# ----------------------------------------------------------------------------
# Strobe port register
# ----------------------------------------------------------------------------
# Buffers that synthesis put on a port are passed to find its register.
# The result port registers are left to the placer: held in front of
# their pins at the east edge, they split the record buffer's logic across
# the east accumulator column, which then carried 136 nets instead of 73,
# and the global routes overflowed at the east edge (run 139).
proc port_register {port} {
    set net [[[block] findBTerm $port] getNet]
    for {set step 0} {$step < 4} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        if {![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The strobe's port copy takes the compare from the correlator column at
# the west edge and drives the pin at the east edge, 2.1 mm apart. It is
# held halfway, in the middle write channel at the pin's height, so that
# the wire is split between the compare's cycle and the port's 3.6 ns.
set strobe_port [[block] findBTerm detect_strobe]
set flop [port_register detect_strobe]
if {$flop eq ""} {
    error "global_place: no register drives detect_strobe"
}
lassign [dict get [plan_channels $die_width $die_height] write_middle] x0 y0 x1 y1
set pin [[lindex [$strobe_port getBPins] 0] getBBox]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set width [[$flop getMaster] getWidth]
set ranked {}
foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] > [dbu $x0] || [$box xMax] < [dbu $x1]} continue
    lappend ranked [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
}
set placed 0
foreach item [lrange [lsort -integer -index 0 $ranked] 0 9] {
    set row [lindex $item 1]
    set box [$row getBBox]
    set middle [expr {([dbu $x0] + [dbu $x1]) / 2 / $site * $site}]
    set x [find_free [row_spans $row] $middle $width [dbu $x0] [dbu $x1] $site]
    if {$x eq ""} continue
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$box yMin]
    $flop setPlacementStatus FIRM
    set placed 1
    break
}
if {!$placed} {
    error "global_place: no room for [plain_name $flop] in the middle write channel"
}
puts [format "global_place: strobe port copy held at (%.1f, %.1f) um" [microns $x] [microns [$box yMin]]]

# ----------------------------------------------------------------------------
# Correlator fence
# ----------------------------------------------------------------------------
# The input stage, the slices, the coarse detector and the store's write
# side are fenced into the correlator column for global placement, with
# the top-level cells that synthesis left between them. Left to its wiring
# the placer spreads a third of the slices into the store read channel,
# and the detector's cells follow them. The other units settle by their
# wiring next to the macro faces that they use.
# The detector's port copy of the strobe is left free, so that the placer
# puts it between the threshold compare and the pin on the east edge.
set correlator_units {g_slice u_sample_input u_coarse_detector u_segment_store}
set pattern "^([join $correlator_units |])"
proc in_column {name} {
    global pattern
    return [expr {[regexp $pattern $name] && ![string match u_coarse_detector.port_strobe* $name]}]
}
set fenced {}
foreach inst [[block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set name [plain_name $inst]
    if {[in_column $name]} {
        lappend fenced $inst
        continue
    }
    if {[regexp {^(u_|g_)} $name]} continue
    set near 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[in_column [plain_name [$other getInst]]]} { set near 1 }
        }
    }
    if {$near} { lappend fenced $inst }
}
lassign [dict get [plan_channels $die_width $die_height] correlator] x0 y0 x1 y1
set region [odb::dbRegion_create [block] correlator]
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
set group [odb::dbGroup_create $region correlator]
foreach inst $fenced { $group addInst $inst }
puts "global_place: [llength $fenced] cells fenced in the correlator column"


# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# At lower target densities the placer spreads small units thinly, and
# their paths grow long (first floorplan, runs 7 to 14). At 0.62, with one
# free site kept on each side of every cell, the dense units leave room
# for their own wires. The cells of the correlator column keep no free
# sites, so that the column holds them.
set density 0.62
set_placement_padding -global -left 1 -right 1
set slot_cells {}
foreach inst [[block] getInsts] {
    if {[regexp {^(g_slice|u_sample_input|u_coarse_detector|u_segment_store)} [plain_name $inst]]} { lappend slot_cells [plain_name $inst] }
}
set_placement_padding -instances [get_cells $slot_cells] -left 0 -right 0

# The scan enable reaches every flop from one port. Buffered by the
# placer's timing repair, its tree grows from the port at the centre of
# the south edge and its branches fill the write channel there and cross
# every macro column. It is kept out of that repair and distributed below.
set scan_enable [[[block] findBTerm scan_en] getNet]
set_dont_touch [get_nets [$scan_enable getName]]
global_placement -timing_driven -density $density
unset_dont_touch [get_nets [$scan_enable getName]]

# ----------------------------------------------------------------------------
# Scan enable distribution
# ----------------------------------------------------------------------------
# One buffer at the south end of each placeable column takes that
# column's scan flops; the port net runs along the south corridor to the
# five buffers, and repair builds each column's tree locally.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set columns [plan_channels $die_width $die_height]
set loads [dict create]
foreach iterm [$scan_enable getITerms] {
    set x [microns [lindex [[$iterm getInst] getLocation] 0]]
    set home ""
    dict for {name box} $columns {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1} { set home $name }
    }
    if {$home eq ""} {
        set nearest ""
        dict for {name box} $columns {
            lassign $box x0 y0 x1 y1
            set distance [expr {min(abs($x - $x0), abs($x - $x1))}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set home $name }
        }
    }
    dict lappend loads $home $iterm
}
dict for {name iterms} $loads {
    lassign [dict get $columns $name] x0 y0 x1 y1
    set net [odb::dbNet_create [block] scan_enable_$name]
    set buffer [odb::dbInst_create [block] $buffer_master scan_enable_buffer_$name]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    set row [lindex $plan(core_margin) 0]
    $buffer setLocation [dbu [expr {round((($x0 + $x1) / 2) / $plan(site_width)) * $plan(site_width)}]] [dbu [expr {$row + $plan(row_height)}]]
    $buffer setPlacementStatus PLACED
    puts "global_place: scan enable buffer of the $name column drives [llength $iterms] flops"
}
global_connect

save_stage 7_global_place
