# ============================================================================
# eco.tcl  Last setup, hold, slew and antenna repairs on the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_scenes 13_finish

set report_dir $flow_dir/reports
file mkdir $report_dir
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------------
# Violations on the extracted wires
# ----------------------------------------------------------------------------
proc violations {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits 0
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach check {max_slew max_capacitance max_fanout} {
            with_output_to_variable text { report_check_types -$check -violators -scene $scene }
            incr limits [regexp -all -line {\(VIOLATED\)} $text]
        }
    }
    with_output_to_variable text { check_antennas }
    regexp {Found (\d+) net violations} $text -> antennas
    return [dict create setup $setup hold $hold limits $limits antennas $antennas]
}

extract_scenes 13_finish
set before [violations]
puts "eco: before [dict get $before setup] ns setup, [dict get $before hold] ns hold, [dict get $before limits] limit violations, [dict get $before antennas] antenna nets"
set needed [expr {[dict get $before setup] < 0 || [dict get $before hold] < 0
    || [dict get $before limits] > 0 || [dict get $before antennas] > 0}]

# ----------------------------------------------------------------------------
# Port register leaves
# ----------------------------------------------------------------------------
# The tree stage balanced the port registers' leaves on the placement's
# estimate, which read the clock there 0.07 to 0.16 ns early against the
# routed wires (run 147). On the extracted wires each leaf takes the size
# that brings every register's arrival at the slow corner nearest release
# 2.0's in the clock report's table, judged by the largest miss, since a
# leaf's middle on its mean target left one register 0.15 ns late (run
# 156). A leaf 0.06 ns or more early on the mean gets a delay cell ahead
# of it, up to three, and its size is chosen again. A leaf 0.06 ns or
# more late loses the delay cells of this stage ahead of it, which the
# first round can leave late once routed (run 160), and is then fed from
# the net ahead of its driver, up to twice and never above a clock gate,
# since registers fed from above their gate load in every cycle (run
# 158); its size is chosen again each time. The timer lacks a new
# branch's wire until the routes are extracted again, so the repair round
# places and routes what changed and a second round on its extracted
# wires sizes the leaves again, since a leaf fed from further up came
# 0.12 ns late once routed (run 155).
set port_table [file join [file dirname [info script]] release_2_0_port_clocks.txt]
set port_target [dict create]
set channel [open $port_table]
foreach line [split [read $channel] \n] {
    if {[regexp {^register\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line -> name slow]} {
        regsub {\$_[A-Z0-9_]+_$} $name {} key
        dict set port_target $key $slow
    }
}
close $channel
set port_sizes {
    buffer {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
            sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
    gate   {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}

# Misses of a leaf's registers against their own targets: the mean, and
# the largest in size
proc misses {pins targets} {
    set sum 0.0
    set largest 0.0
    foreach pin $pins target $targets {
        set arrival [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
        set miss [expr {$target - $arrival}]
        set sum [expr {$sum + $miss}]
        if {abs($miss) > abs($largest)} { set largest $miss }
    }
    return [list [expr {$sum / [llength $pins]}] $largest]
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max])}]
    }
    return $worst
}

# The buffer that a gate copy may drive in place of its registers, and
# the register clock pins below a leaf, through that buffer if any
proc after_buffer {leaf} {
    set loads [lmap load [[[$leaf getFirstOutput] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load
    }]
    if {[llength $loads] == 1 && [string match clock_port_after_* [[[lindex $loads 0] getInst] getName]]} {
        return [[lindex $loads 0] getInst]
    }
    return ""
}

proc leaf_loads {leaf} {
    set after [after_buffer $leaf]
    set driver [expr {$after eq "" ? $leaf : $after}]
    return [lmap load [[[$driver getFirstOutput] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load
    }]
}

# The port register clock pins below a leaf, and their targets
proc leaf_targets {leaf} {
    global port_target
    set pins {}
    set targets {}
    foreach load [leaf_loads $leaf] {
        regsub {\$_[A-Z0-9_]+_$} [plain_name [$load getInst]] {} key
        if {![dict exists $port_target $key]} continue
        lappend pins $load
        lappend targets [dict get $port_target $key]
    }
    return [list $pins $targets]
}

# Size of a leaf, and of the delay cell of this stage ahead of it if any,
# that brings its registers nearest their targets, judged by the largest
# miss, and the mean miss at that size. A delay cell of one size swung a
# leaf from 0.15 ns early to 0.15 ns late (run 161). A size whose slew
# at its registers passes 0.25 ns at the slow corner is not taken:
# clkbuf_1 on ten registers gave 0.88 ns (run 153), and 0.3 ns let 11
# registers pass sign-off's 0.15 ns at the typical corner (run 158).
set feed_slew_limit ""
proc best_size {leaf pins targets} {
    global port_sizes feed_slew_limit
    set kind [expr {[string match *__sdlclkp_* [[$leaf getMaster] getName]] ? "gate" : "buffer"}]
    set input [expr {$kind eq "gate" ? [$leaf findITerm CLK] : [$leaf findITerm A]}]
    set output [[$input getNet] getFirstOutput]
    set pad ""
    set pad_sizes {""}
    if {$output ne "NULL" && [string match clock_port_delay_* [[$output getInst] getName]]} {
        set pad [$output getInst]
        $pad setDoNotTouch 0
        set pad_sizes [dict get $port_sizes buffer]
    }
    set after [after_buffer $leaf]
    set after_sizes {""}
    if {$after ne ""} {
        $after setDoNotTouch 0
        set after_sizes [dict get $port_sizes buffer]
    }
    set best ""
    foreach pad_size $pad_sizes {
        if {$pad ne ""} { $pad swapMaster [[ord::get_db] findMaster $pad_size] }
        foreach after_size $after_sizes {
            if {$after ne ""} { $after swapMaster [[ord::get_db] findMaster $after_size] }
            foreach size [dict get $port_sizes $kind] {
                $leaf swapMaster [[ord::get_db] findMaster $size]
                if {$best ne "" && [worst_slew $pins] > 0.25} continue
                if {$feed_slew_limit ne "" && $pad ne "" && $pad_size ne [lindex [dict get $port_sizes buffer] end]
                    && [worst_slew [list [$pad findITerm A]]] > $feed_slew_limit} continue
                lassign [misses $pins $targets] mean largest
                if {$best eq "" || abs($largest) < abs([lindex $best 1])} {
                    set best [list $mean $largest $size $pad_size $after_size]
                }
            }
        }
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    if {$pad ne ""} {
        $pad swapMaster [[ord::get_db] findMaster [lindex $best 3]]
        $pad setDoNotTouch 1
    }
    if {$after ne ""} {
        $after swapMaster [[ord::get_db] findMaster [lindex $best 4]]
        $after setDoNotTouch 1
    }
    return [lrange $best 0 1]
}

# A delay cell of the given master between a leaf and its feed
proc add_delay_cell {leaf master} {
    set input [expr {[string match *__sdlclkp_* [[$leaf getMaster] getName]] ? [$leaf findITerm CLK] : [$leaf findITerm A]}]
    set pad [odb::dbInst_create [block] [[ord::get_db] findMaster $master] clock_port_delay_[incr ::port_pad_count]]
    set net [odb::dbNet_create [block] clock_port_delay_${::port_pad_count}_net]
    $net setSigType CLOCK
    set feed [$input getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    [$pad findITerm A] connect $feed
    $feed setDoNotTouch $held
    [$pad findITerm X] connect $net
    $input disconnect
    $input connect $net
    $pad setLocation {*}[$leaf getLocation]
    $pad setPlacementStatus PLACED
    $pad setDoNotTouch 1
}

# A leaf that hangs on a region's tap and no size brings within reach is
# helped by the delay cell that balances the tap: that cell takes the size
# that brings the registers of every port leaf on the tap nearest their
# targets, judged by the largest miss. A copy of the tap fed from between
# two of its delay cells slowed every branch of the tap by loading the
# weak cell ahead (run 201), and fed from the trunk ahead of them it came
# 0.48 ns early and swung back and forth over the following rounds (run
# 202). Returns 1 where the cell changed size.
set tap_pad_sizes {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
                   sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1
                   sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
proc size_tap_pad {tap} {
    global tap_pad_sizes
    set ahead [[[$tap findITerm A] getNet] getFirstOutput]
    if {$ahead eq "NULL" || ![string match clock_pad_* [[$ahead getInst] getName]]} { return 0 }
    set pad [$ahead getInst]
    set pins {}
    set targets {}
    foreach load [[[$tap getFirstOutput] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set leaf [$load getInst]
        if {![regexp {^clock_port_\d+(_split_\d+)?$} [$leaf getName]]} continue
        lassign [leaf_targets $leaf] leaf_pins leaf_goals
        lappend pins {*}$leaf_pins
        lappend targets {*}$leaf_goals
    }
    if {![llength $pins]} { return 0 }
    set before [[$pad getMaster] getName]
    $pad setDoNotTouch 0
    set best ""
    foreach size $tap_pad_sizes {
        $pad swapMaster [[ord::get_db] findMaster $size]
        lassign [misses $pins $targets] mean largest
        if {$best eq "" || abs($largest) < abs([lindex $best 1])} { set best [list $size $largest] }
    }
    $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $pad setDoNotTouch 1
    puts [format "eco: delay cell %s ahead of %s from %s to %s, worst %+.3f ns on its port leaves" \
        [$pad getName] [$tap getName] $before [lindex $best 0] [lindex $best 1]]
    return [expr {[lindex $best 0] ne $before}]
}

# Sizes, feeds and delay cells of every port leaf; returns the number of
# changes, the worst miss and the number of leaves fed from further up. A
# leaf whose mean miss is at or below raise_limit is fed from further up,
# and none with an empty limit. With above_taps set, the delay cell ahead
# of a tap is sized for a late leaf on it.
set port_pad_count 0
proc trim_port_leaves {{raise_limit -0.06} {above_taps 0}} {
    set port_changes 0
    set port_pads 0
    set port_raised 0
    set port_removed 0
    set port_worst 0.0
    set port_taps 0
    set sized_taps [dict create]
    set leaves [lmap inst [[block] getInsts] {
        if {![regexp {^clock_port_\d+(_split_\d+)?$} [$inst getName]]} continue
        set inst
    }]
    foreach leaf $leaves {
        lassign [leaf_targets $leaf] pins targets
        if {![llength $pins]} continue
        set before [[$leaf getMaster] getName]
        $leaf setDoNotTouch 0
        lassign [best_size $leaf $pins $targets] missing largest
        while {$missing <= -0.06} {
            set input [expr {[string match *__sdlclkp_* [[$leaf getMaster] getName]] ? [$leaf findITerm CLK] : [$leaf findITerm A]}]
            set output [[$input getNet] getFirstOutput]
            if {$output eq "NULL" || ![string match clock_port_delay_* [[$output getInst] getName]]} break
            if {[llength [[$input getNet] getITerms]] != 2} break
            set pad [$output getInst]
            set net [$input getNet]
            set feed [[$pad findITerm A] getNet]
            $input disconnect
            $pad setDoNotTouch 0
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            set held [$feed isDoNotTouch]
            $feed setDoNotTouch 0
            $input connect $feed
            $feed setDoNotTouch $held
            lassign [best_size $leaf $pins $targets] missing largest
            incr port_removed
        }
        set raised 0
        while {$raise_limit ne "" && $missing <= $raise_limit && $raised < 2} {
            set input [expr {[string match *__sdlclkp_* [[$leaf getMaster] getName]] ? [$leaf findITerm CLK] : [$leaf findITerm A]}]
            set output [[$input getNet] getFirstOutput]
            if {$output ne "NULL" && $above_taps && [string match clock_tap_* [[$output getInst] getName]]} {
                set tap [$output getInst]
                if {[dict exists $sized_taps [$tap getName]]} break
                dict set sized_taps [$tap getName] 1
                if {![size_tap_pad $tap]} break
                lassign [best_size $leaf $pins $targets] missing largest
                incr port_taps
                break
            }
            if {$output eq "NULL" || [regexp {^clock_(trunk|tap)_} [[$output getInst] getName]]} break
            set above [$output getInst]
            if {[string match *__sdlclkp_* [[$above getMaster] getName]]} break
            set upper [[expr {[string match *__sdlclkp_* [[$above getMaster] getName]] ? [$above findITerm CLK] : [$above findITerm A]}] getNet]
            if {$upper eq "NULL" || [llength [$upper getBTerms]]} break
            set held [$upper isDoNotTouch]
            $upper setDoNotTouch 0
            $input disconnect
            $input connect $upper
            $upper setDoNotTouch $held
            lassign [best_size $leaf $pins $targets] missing largest
            incr raised
            incr port_raised
        }
        set padded 0
        while {$missing >= 0.06 && $padded < 3} {
            add_delay_cell $leaf sky130_fd_sc_hd__clkbuf_1
            lassign [best_size $leaf $pins $targets] missing largest
            incr port_pads
            incr padded
        }

        # A gate copy still off its target drives a buffer in place of its
        # registers, without the delay cells ahead of it, and the sizes of
        # all three are chosen again. Where that misses by more, the gate
        # copy is put back as it was: a late copy at the east edge went from
        # 0.075 to 0.233 ns late with the buffer (run 189).
        if {abs($largest) > 0.06 && [string match *__sdlclkp_* [[$leaf getMaster] getName]] && [after_buffer $leaf] eq ""} {
            set leaf_size [[$leaf getMaster] getName]
            set removed_pads {}
            set input [$leaf findITerm CLK]
            while {1} {
                set output [[$input getNet] getFirstOutput]
                if {$output eq "NULL" || ![string match clock_port_delay_* [[$output getInst] getName]]} break
                if {[llength [[$input getNet] getITerms]] != 2} break
                set pad [$output getInst]
                set net [$input getNet]
                set feed [[$pad findITerm A] getNet]
                lappend removed_pads [[$pad getMaster] getName]
                $input disconnect
                $pad setDoNotTouch 0
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $net
                set held [$feed isDoNotTouch]
                $feed setDoNotTouch 0
                $input connect $feed
                $feed setDoNotTouch $held
                incr port_removed
            }
            set leaf_net [[$leaf getFirstOutput] getNet]
            set held [$leaf_net isDoNotTouch]
            $leaf_net setDoNotTouch 0
            set after [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clock_port_after_[incr ::port_pad_count]]
            set net [odb::dbNet_create [block] [$after getName]_net]
            $net setSigType CLOCK
            [$after findITerm X] connect $net
            foreach pin $pins {
                $pin disconnect
                $pin connect $net
            }
            [$after findITerm A] connect $leaf_net
            $leaf_net setDoNotTouch $held
            $after setLocation {*}[$leaf getLocation]
            $after setPlacementStatus PLACED
            $after setDoNotTouch 1
            lassign [best_size $leaf $pins $targets] trial_missing trial_largest
            if {abs($trial_largest) < abs($largest)} {
                set missing $trial_missing
                set largest $trial_largest
                incr port_pads
            } else {
                $leaf_net setDoNotTouch 0
                foreach pin $pins {
                    $pin disconnect
                    $pin connect $leaf_net
                }
                $leaf_net setDoNotTouch $held
                $after setDoNotTouch 0
                odb::dbInst_destroy $after
                odb::dbNet_destroy $net
                foreach master [lreverse $removed_pads] {
                    add_delay_cell $leaf $master
                }
                incr port_removed -[llength $removed_pads]
                $leaf swapMaster [[ord::get_db] findMaster $leaf_size]
                lassign [misses $pins $targets] missing largest
            }
        }
        $leaf setDoNotTouch 1
        if {[[$leaf getMaster] getName] ne $before} { incr port_changes }
        if {abs($largest) > abs($port_worst)} { set port_worst $largest }
    }
    puts [format "eco: %d port leaves resized, %d fed from further up, %d delay cells added and %d removed, worst %+.3f ns from release 2.0 at the slow corner" \
        $port_changes $port_raised $port_pads $port_removed $port_worst]
    return [list [expr {$port_changes + $port_pads + $port_raised + $port_removed + $port_taps}] $port_worst $port_raised]
}

# Worst miss of any port register against its target, with no edit
proc port_leaf_worst {} {
    set worst 0.0
    foreach inst [[block] getInsts] {
        if {![regexp {^clock_port_\d+(_split_\d+)?$} [$inst getName]]} continue
        lassign [leaf_targets $inst] pins targets
        if {![llength $pins]} continue
        lassign [misses $pins $targets] mean largest
        if {abs($largest) > abs($worst)} { set worst $largest }
    }
    return $worst
}

# A leaf whose registers span more than 150 um, or whose slew at them
# passes 0.25 ns at the slow corner, gets a copy for the half of them
# furthest along its longer side, fed from its own feed, in both rounds,
# and each of the two moves to the middle of its registers. A gate copy
# drove a register 250 um from its ten others with 0.27 ns of slew at the
# typical corner (run 164), and one split left 0.21 ns (run 168). Split in the tree stage, the leaves overflowed the global routes
# (run 167).
proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set split_count 0
proc split_wide_leaves {} {
    global split_count
    set port_splits 0
    foreach leaf [lmap inst [[block] getInsts] {
        if {![regexp {^clock_port_\d+(_split_\d+)?$} [$inst getName]]} continue
        set inst
    }] {
        set loads [lmap load [[[$leaf getFirstOutput] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load
        }]
        if {[llength $loads] < 2} continue
        set xs [lmap load $loads {lindex [location_of $load] 0}]
        set ys [lmap load $loads {lindex [location_of $load] 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {max($width, $height) <= 150.0 && [worst_slew $loads] <= 0.25} continue
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -real -index 0 [lmap load $loads {list [lindex [location_of $load] $axis] $load}]]
        set moved [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $item 1}]
        set gate [string match *__sdlclkp_* [[$leaf getMaster] getName]]
        regsub {_split_\d+$} [$leaf getName] {} base
        set copy [odb::dbInst_create [block] [$leaf getMaster] ${base}_split_[incr split_count]]
        if {$gate} {
            foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$leaf findITerm $pin] getNet] }
            set feed [[$leaf findITerm CLK] getNet]
            set input [$copy findITerm CLK]
        } else {
            set feed [[$leaf findITerm A] getNet]
            set input [$copy findITerm A]
        }
        set held [$feed isDoNotTouch]
        $feed setDoNotTouch 0
        $input connect $feed
        $feed setDoNotTouch $held
        set net [odb::dbNet_create [block] [$copy getName]_net]
        $net setSigType CLOCK
        [$copy getFirstOutput] connect $net
        set leaf_net [[$leaf getFirstOutput] getNet]
        set held [$leaf_net isDoNotTouch]
        $leaf_net setDoNotTouch 0
        foreach load $moved {
            $load disconnect
            $load connect $net
        }
        $leaf_net setDoNotTouch $held
        set kept [lmap item [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] {lindex $item 1}]
        foreach {cell group} [list $copy $moved $leaf $kept] {
            set xs [lsort -real [lmap load $group {lindex [location_of $load] 0}]]
            set ys [lsort -real [lmap load $group {lindex [location_of $load] 1}]]
            set middle [expr {[llength $xs] / 2}]
            $cell setDoNotTouch 0
            $cell setLocation [dbu [lindex $xs $middle]] [dbu [lindex $ys $middle]]
            $cell setPlacementStatus PLACED
            $cell setDoNotTouch 1
        }
        incr port_splits
    }
    puts "eco: $port_splits port leaves split"
    return $port_splits
}

# A half can still span too far, so the split repeats, up to four times
proc split_all {} {
    set total 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set splits [split_wide_leaves]
        if {!$splits} break
        incr total $splits
    }
    return $total
}

if {[split_all]} { set needed 1 }

lassign [trim_port_leaves] port_edits port_worst
if {$port_edits} { set needed 1 }

# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------
# The read leaves take every register from some leaves of the tree
# builder and from some copies of the accumulator's clock gate, and
# repair can leave a buffer behind. Every buffer, inverter, delay cell or
# clock gate without a load comes out, and any cell above it left without
# a load after it, delay cells on trunk nets included; a net that loses a
# pin is routed again. The spare cells keep their open outputs.
proc idle_cells {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {![regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        lappend found $inst
    }
    return $found
}
set idle [llength [idle_cells]]
puts "eco: $idle cells drive nothing"
if {$idle} { set needed 1 }

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Each net whose pins changed or moved loses its wires and is routed again
# from incremental global routes; all other wires stay.
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

proc repair_round {} {
    global report_dir fill_cells antenna_options route_options
    remove_fillers
    set old_pins [net_pins]
    global_route -start_incremental
    set removed 0
    while {[llength [set idle [idle_cells]]]} {
        foreach inst $idle {
            set net [[$inst getFirstOutput] getNet]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "eco: $removed cells without a load removed"
    repair_design -case_ports
    repair_timing -setup -hold -hold_margin 0.05
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $pins} continue
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 {*}$antenna_options
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report_dir/eco_drc.rpt -verbose 1 {*}$route_options
    filler_placement $fill_cells
    global_connect
    puts "eco: $touched nets rerouted"
}

if {$needed} {
    repair_round

    # Second round of the port leaves on the wires just routed. A leaf
    # still later than the 0.1 ns limit on its mean is fed from further up
    # here too, and a third round sizes it again on its new wires. The
    # APB enable register stayed 0.11 ns late on sizes alone (run 191).
    extract_scenes 14_eco
    set port_splits [split_all]
    lassign [trim_port_leaves -0.1] port_edits port_worst port_raised
    if {$port_edits || $port_splits} { repair_round }
    if {$port_raised} {
        extract_scenes 14_eco
        lassign [trim_port_leaves ""] port_edits port_worst
        if {$port_edits} { repair_round }
    }

    # The last round's own edits are routed but not measured again. Where
    # they leave a register outside 0.1 ns of its target on the extracted
    # wires, up to three more rounds treat the leaves as the second round
    # does, and the delay cell ahead of a tap is sized for the leaves on
    # it: three delay cells added in the third round left a leaf 0.18 ns
    # late, and a gate copy at its largest size on a tap stayed 0.13 ns
    # late on sizes alone (runs 198 and 199). A leaf's own delay cell takes
    # no size that brings the slew at its input above 0.6 ns at the slow
    # corner, other than the smallest: two cells of strength 16 and one of
    # 8 on a tap's balancing cell broke the 0.75 ns limit (run 203).
    set feed_slew_limit 0.6
    for {set extra 0} {$extra < 3} {incr extra} {
        extract_scenes 14_eco
        set port_worst [port_leaf_worst]
        puts [format "eco: port leaves measured on the routed wires, worst %+.3f ns from release 2.0 at the slow corner" $port_worst]
        if {abs($port_worst) <= 0.1} break
        lassign [trim_port_leaves -0.1 1] port_edits port_worst
        if {!$port_edits} break
        repair_round
    }
} else {
    puts "eco: nothing to repair"
}

# Every cell but the spares must drive a load; the final netlist keeps
# none that does not.
set unloaded {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set loaded 1 }
    }
    if {$outputs && !$loaded} { lappend unloaded [$inst getName] }
}
puts "eco: [llength $unloaded] cells without a load [lrange $unloaded 0 9]"
if {[llength $unloaded]} {
    error "eco: cells without a load remain"
}

save_stage 14_eco

if {$needed} {
    extract_scenes 14_eco
    set after [violations]
    puts "eco: after [dict get $after setup] ns setup, [dict get $after hold] ns hold, [dict get $after limits] limit violations, [dict get $after antennas] antenna nets"
}
