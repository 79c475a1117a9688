# ============================================================================
# eco1_check.tcl  ECO layout against its start database and spare plan
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
load_stage $stage
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}

set failures 0
proc verdict {name fails detail} {
    global failures
    if {$fails} {
        puts "check $name: FAIL [string trimright $detail]"
        incr failures
    } else {
        puts "check $name: PASS [string trimright $detail]"
    }
}

proc supply_pin {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc is_fill {master_name} {
    return [regexp {__(fill|decap|tapvpwrvgnd)_} $master_name]
}

# Whether a net is driven from a port, through buffers and inverters
proc driven_from {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_\d+$} [[$driver getMaster] getName]]} { return 0 }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return 0 }
        set net $input
    }
    return 0
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
# Components of the start DEF by name: master, origin and orientation
set start_def $::env(ECO_START_DEF)
set def_orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
set start [dict create]
set channel [open $start_def r]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components} continue
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line \
            -> name master status x y orient]} {
        dict set start $name [list $master $x $y [dict get $def_orients $orient]]
    }
}
close $channel
if {![dict size $start]} {
    error "eco1_check: no placed component read from $start_def"
}

set moved {}
set removed_logic 0
set removed_fill 0
set removed_registers {}
dict for {name record} $start {
    lassign $record master x y orient
    set fill [is_fill $master]
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        if {$fill} {
            incr removed_fill
            continue
        }
        incr removed_logic
        set cell [[ord::get_db] findMaster $master]
        if {$cell ne "NULL" && [$cell isSequential]} { lappend removed_registers $name }
        continue
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
verdict start_cells_moved [llength $moved] \
    "[llength $moved] of [dict size $start] start cells moved [lrange $moved 0 4]"
verdict start_registers_kept [llength $removed_registers] \
    "$removed_logic logic cells and $removed_fill fill cells removed, registers among them: [llength $removed_registers] [lrange $removed_registers 0 4]"

# ----------------------------------------------------------------------------
# Spare cells by placement column
# ----------------------------------------------------------------------------
# Every placeable column holds spare gates and flops, about 1% of the
# cells in all, each input tied and each output open.
set die [[block] getDieArea]
set columns [plan_channels [microns [$die xMax]] [microns [$die yMax]]]
set spares_in [dict create]
set spare_flops_in [dict create]
dict for {name box} $columns {
    dict set spares_in $name 0
    dict set spare_flops_in $name 0
}
set loose {}
set spares 0
foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    incr spares
    lassign [$inst getLocation] x y
    set x [microns $x]
    set column ""
    dict for {name box} $columns {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1} { set column $name }
    }
    if {$column ne ""} {
        dict incr spares_in $column
        if {[[$inst getMaster] isSequential]} { dict incr spare_flops_in $column }
    }
    foreach iterm [$inst getITerms] {
        if {[supply_pin $iterm]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
            continue
        }
        if {$net eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                set tied 1
            }
        }
        if {!$tied} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
set empty {}
dict for {name count} $spares_in {
    if {$count < 8 || [dict get $spare_flops_in $name] < 1} { lappend empty $name }
}
# The specification's planned size is 19,500 cells
set wanted 195
verdict spare_cells [expr {$spares < $wanted || [llength $empty] > 0}] \
    "$spares spare cells against $wanted (1% of the 19,500 planned cells), by column: $spares_in, flops: $spare_flops_in, short: $empty"
verdict spare_pins [llength $loose] "[llength $loose] spare pins not tied or outputs not open [lrange $loose 0 4]"

# ----------------------------------------------------------------------------
# Added registers on the scan chains
# ----------------------------------------------------------------------------
set unscanned {}
set added_registers 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[dict exists $start [$inst getName]] || [string match spare_* [$inst getName]]} continue
    incr added_registers
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$enable eq "NULL" || $data eq "NULL" || [$enable getNet] eq "NULL" || [$data getNet] eq "NULL"
            || ![driven_from [$enable getNet] scan_en]} {
        lappend unscanned [$inst getName]
        continue
    }
    set driven 0
    set net [$data getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {[llength [$net getBTerms]]} { set driven 1 }
    if {!$driven} { lappend unscanned [$inst getName] }
}
verdict added_registers_scanned [llength $unscanned] \
    "$added_registers registers added, not on a chain: [llength $unscanned] [lrange $unscanned 0 4]"

if {$failures} {
    error "eco1_check: $failures items failed"
}
