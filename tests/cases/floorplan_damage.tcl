# ============================================================================
# floorplan_damage.tcl  Layout faults that the floorplan check must find
# ============================================================================
# Sourced by check_floorplan.tcl after the stage database is loaded. The
# first four faults are made unless FLOORPLAN_DAMAGE names some of them
# (outline, quarter_turn, sample_port, read_register, bare_column,
# untied_spare, supply_moved, pin_moved, unlisted_spare_used,
# listed_spare_tied). The outline comes first, so that the port stands on
# the east edge of the damaged outline.

set damage {outline quarter_turn sample_port read_register}
if {[info exists ::env(FLOORPLAN_DAMAGE)] && $::env(FLOORPLAN_DAMAGE) ne ""} {
    set damage $::env(FLOORPLAN_DAMAGE)
}

# ----------------------------------------------------------------------------
# Outline 5% larger than planned
# ----------------------------------------------------------------------------
# 2.5% more in each dimension than the fixed outline, the lower left
# corner kept
if {"outline" in $damage} {
    [block] setDieArea [odb::Rect 0 0 [dbu [expr {$plan(die_width) * 1.025}]] [dbu [expr {$plan(die_height) * 1.025}]]]
}

# ----------------------------------------------------------------------------
# Macro in the wrong quarter turn
# ----------------------------------------------------------------------------
# The first quarter turn other than its own, at the same lower left corner
if {"quarter_turn" in $damage} {
    set macro [lindex [sram_instances] 0]
    set corner [[$macro getBBox] getBox]
    foreach orientation {R90 R270 MXR90 MYR90} {
        if {$orientation eq [$macro getOrient]} continue
        $macro setPlacementStatus PLACED
        place_macro -macro_name [$macro getName] -orientation $orientation -exact \
            -location [list [microns [$corner xMin]] [microns [$corner yMin]]]
        break
    }
}

# ----------------------------------------------------------------------------
# Sample port on the east edge
# ----------------------------------------------------------------------------
if {"sample_port" in $damage} {
    set die_right [microns [[[block] getDieArea] xMax]]
    place_pin -pin_name sample_valid -layer met3 -location [list $die_right 700.0] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Read register away from its pin
# ----------------------------------------------------------------------------
# Bit 0 of the last macro, 74 rows (201 um) along its channel, so that it
# keeps its row orientation and stays out of the macro columns
if {"read_register" in $damage} {
    set flop [dict get [read_registers [lindex [sram_instances] end]] 0]
    lassign [$flop getLocation] x y
    set step [dbu [expr {74 * $plan(row_height)}]]
    if {$y > [[[block] getDieArea] yMax] / 2} { set step [expr {-$step}] }
    $flop setPlacementStatus PLACED
    $flop setLocation $x [expr {$y + $step}]
}

# ----------------------------------------------------------------------------
# Placeable column without spare cells
# ----------------------------------------------------------------------------
# The spare cells of the east write channel move into the correlator
# column in the same rows, so that the total stays and one column is bare.
if {"bare_column" in $damage} {
    set die [[block] getDieArea]
    set channels [plan_channels [microns [$die xMax]] [microns [$die yMax]]]
    lassign [dict get $channels write_east] x0 y0 x1 y1
    lassign [dict get $channels correlator] target_x0
    foreach inst [[block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {[microns $x] < $x0 || [microns $x] >= $x1} continue
        $inst setLocation [expr {$x - [dbu $x0] + [dbu $target_x0]}] $y
    }
}

# ----------------------------------------------------------------------------
# Spare flop with its clock pin open
# ----------------------------------------------------------------------------
if {"untied_spare" in $damage} {
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 0
            [$inst findITerm CLK] disconnect
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Block pin moved along its edge
# ----------------------------------------------------------------------------
# sym_clk, three met2 tracks east on the north edge, away from its
# neighbour sym_rst_n, so that its edge, layer and order stay
if {"pin_moved" in $damage} {
    set bterm [[block] findBTerm sym_clk]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set step [expr {3 * [$layer getPitchX]}]
    set shape [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$shape
    $pin setPlacementStatus $status
}

# ----------------------------------------------------------------------------
# Supply pin shape moved
# ----------------------------------------------------------------------------
# The first met5 shape of vccd1, one row north
if {"supply_moved" in $damage} {
    set bterm [[block] findBTerm vccd1]
    set pin [lindex [$bterm getBPins] 0]
    set shapes {}
    foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    set step [dbu $plan(row_height)]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$shape eq [lindex $shapes 0]} {
            incr y0 $step
            incr y1 $step
        }
        odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    }
    $pin setPlacementStatus $status
}

# ----------------------------------------------------------------------------
# Spares against the list of a change in metal
# ----------------------------------------------------------------------------
# Rows of the edits file that SPARE_USES names (instance, pin, release net,
# new net), none without it
proc listed_uses {} {
    set rows {}
    if {![info exists ::env(SPARE_USES)] || $::env(SPARE_USES) eq ""} { return $rows }
    if {[catch {open $::env(SPARE_USES) r} channel]} { return $rows }
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 4} { lappend rows $fields }
    }
    close $channel
    return $rows
}

proc spare_set_of {name} {
    regsub {_\d+_[a-z0-9]+_\d+$} $name {} set
    return $set
}

# An input of a spare that the list does not name, in the set of the first
# listed spare (spare_store_read_2 without a list), moves onto the first
# listed spare input's new net (net3092). Any unlisted spare gate and any
# net driven by logic serve where those are missing.
if {"unlisted_spare_used" in $damage} {
    set listed {}
    set used_set spare_store_read_2
    set target ""
    foreach row [listed_uses] {
        lassign $row instance pin release_net new_net
        if {![string match spare_* $instance]} continue
        if {$instance ni $listed} { lappend listed $instance }
        if {[llength $listed] == 1} { set used_set [spare_set_of $instance] }
        if {$target eq "" && $release_net ne "-" && $new_net ne "-" && [[block] findNet $new_net] ne "NULL"} {
            set target [[block] findNet $new_net]
        }
    }
    if {$target eq ""} { set target [[block] findNet net3092] }
    if {$target eq "NULL"} {
        set target ""
        foreach inst [[block] getInsts] {
            if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "SIGNAL"} {
                set target [$output getNet]
                break
            }
        }
    }
    set choices {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || $name in $listed} continue
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
        set rank [expr {[spare_set_of $name] eq $used_set ? ([string match *_nand2_* $name] ? 0 : 1) : 2}]
        lappend choices [list $rank $name $inst]
    }
    # Nearest kind first, then by name
    set choices [lsort -integer -index 0 [lsort -dictionary -index 1 $choices]]
    if {$target eq "" || ![llength $choices]} {
        puts "floorplan_damage: unlisted_spare_used found no spare or no signal net"
    } else {
        set inst [lindex $choices 0 2]
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { set iterm $candidate; break }
        }
        $inst setDoNotTouch 0
        $target setDoNotTouch 0
        $iterm disconnect
        $iterm connect $target
        puts "floorplan_damage: unlisted_spare_used puts [$inst getName]/[[$iterm getMTerm] getName] on [$target getName]"
    }
}

# The first listed spare input goes back to its release net, its set's
# tie net where that net is missing
if {"listed_spare_tied" in $damage} {
    set done 0
    foreach row [listed_uses] {
        lassign $row instance pin release_net new_net
        if {![string match spare_* $instance] || $release_net eq "-"} continue
        set inst [[block] findInst $instance]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
        set net [[block] findNet $release_net]
        if {$net eq "NULL"} {
            set tie [[block] findInst [spare_set_of $instance]_tie]
            if {$tie eq "NULL" || [[$tie findITerm LO] getNet] eq "NULL"} continue
            set net [[$tie findITerm LO] getNet]
        }
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        puts "floorplan_damage: listed_spare_tied puts $instance/$pin on [$net getName]"
        set done 1
        break
    }
    if {!$done} { puts "floorplan_damage: listed_spare_tied found no listed spare input" }
}
