# ============================================================================
# power_grid.tcl  Rails, straps and turned macro connections
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 4_taps

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The block's supplies take the macros' names, vccd1 and vssd1.
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# met1 rails, met4 straps north-south and met5 straps east-west, with the
# block's supply pins on met5. met4 stops at the macros. A turned macro's
# met4 ring sides run east-west, so met5 is kept off the macros by a
# temporary obstruction and crosses them north-south below.
set met5 [[[ord::get_db] getTech] findLayer met5]
set covers {}
foreach macro [sram_instances] {
    set box [$macro getBBox]
    lappend covers [odb::dbObstruction_create [block] $met5 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}
pdngen

foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

# ----------------------------------------------------------------------------
# Straps over the turned macros
# ----------------------------------------------------------------------------
# Over each macro, met5 straps run north-south at the core pitch, the
# supplies alternating. Each strap ends on the nearest east-west strap
# beyond the macro edge, on the side where that strap is of its own net,
# so that it crosses no strap of the other net. That needs the nearest
# straps beyond a macro's two edges to be of opposite nets, which the
# core pitch and offset give for the planned row heights; a strap for
# which neither side's nearest strap is its own stops the stage.
set width [dbu 1.60]
set via [[[ord::get_db] getTech] findVia M4M5_PR]

# East-west met5 straps of both supplies as {yMin yMax xMin xMax net}
set crossing {}
foreach name {vccd1 vssd1} {
    foreach swire [[[block] findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $met5} continue
            set box [$shape getBox]
            if {[$box dx] <= [$box dy]} continue
            lappend crossing [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $name]
        }
    }
}

# Nearest east-west strap that spans x, beyond y on the given side
proc nearest_strap {crossing x half y side} {
    set best ""
    foreach strap $crossing {
        lassign $strap low high left right
        if {$left > $x - $half || $right < $x + $half} continue
        if {$side eq "north" && $low >= $y} {
            if {$best eq "" || $low < [lindex $best 0]} { set best $strap }
        } elseif {$side eq "south" && $high <= $y} {
            if {$best eq "" || $high > [lindex $best 1]} { set best $strap }
        }
    }
    return $best
}

set drawn 0
set left_out 0
set vias 0
foreach macro [sram_instances] {
    set box [$macro getBBox]
    set transform [$macro getTransform]

    # The macro's met4 ring sides by supply
    set bars [dict create vccd1 {} vssd1 {}]
    foreach name {vccd1 vssd1} {
        foreach mpin [[[$macro getMaster] findMTerm $name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} continue
                set rect [$shape getBox]
                $transform apply $rect
                dict lappend bars $name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }

    set pitch [dbu 27.20]
    set first [expr {[$box xMin] + [dbu 13.60]}]
    for {set x $first; set index 0} {$x + $width < [$box xMax]} {incr x [expr {$pitch / 2}]; incr index} {
        set name [expr {$index % 2 ? "vssd1" : "vccd1"}]
        set north [nearest_strap $crossing $x [expr {$width / 2}] [$box yMax] north]
        set south [nearest_strap $crossing $x [expr {$width / 2}] [$box yMin] south]
        if {$north ne "" && [lindex $north 4] eq $name} {
            set low [$box yMin]
            set high [lindex $north 1]
        } elseif {$south ne "" && [lindex $south 4] eq $name} {
            set low [lindex $south 0]
            set high [$box yMax]
        } else {
            incr left_out
            continue
        }
        set swire [odb::dbSWire_create [[block] findNet $name] ROUTED]
        odb::dbSBox_create $swire $met5 [expr {$x - $width / 2}] $low [expr {$x + $width / 2}] $high STRIPE
        incr drawn
        foreach bar [dict get $bars $name] {
            lassign $bar bar_left bar_low bar_right bar_high
            if {$bar_left > $x - $width / 2 || $bar_right < $x + $width / 2} continue
            odb::dbSBox_create $swire $via $x [expr {($bar_low + $bar_high) / 2}] STRIPE
            incr vias
        }
    }
}
puts "power_grid: $drawn north-south straps over the macros with $vias vias to their rings, $left_out left out"
if {$left_out || $drawn < 8 * 2 * 10} {
    error "power_grid: $left_out straps over the macros find no strap of their own net"
}

save_stage 5_power_grid
