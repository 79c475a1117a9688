# ============================================================================
# eco1_netlist.tcl  Synthesized netlists and register cones for the ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# A netlist is kept in arrays under a prefix: cells (name to master), pins
# (name to pin and net pairs), driver (net to cell/pin or port:name) and
# loads (net to cell/pin list). Escaped names lose their backslash and the
# space that ends them.
proc netlist_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
    return $text
}

proc read_netlist {prefix path} {
    upvar #0 ${prefix}_cells cells ${prefix}_pins pins ${prefix}_driver driver ${prefix}_loads loads
    array unset cells
    array unset pins
    array unset driver
    array unset loads
    set channel [open $path r]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {$cell eq ""} {
            if {[regexp {^\s+(sky130_\S+|sg13g2_\S+|RM_\S+)\s+(\S+)\s*\($} $line -> master name]} {
                set cell [netlist_name $name]
                set cells($cell) $master
                set pins($cell) {}
            } elseif {[regexp {^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction - high low port]} {
                if {$high eq ""} {
                    set names [list $port]
                } else {
                    set names {}
                    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$port\[$bit\]" }
                }
                foreach name $names {
                    if {$direction eq "input"} { set driver($name) port:$name } else { lappend loads($name) port:$name }
                }
            }
            continue
        }
        if {[regexp {^\s+\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
            lappend pins($cell) $pin [netlist_name $net]
        } elseif {[regexp {^\s+\);} $line]} {
            set cell ""
        }
    }
    close $channel
    foreach cell [array names cells] {
        set master [[ord::get_db] findMaster $cells($cell)]
        foreach {pin net} $pins($cell) {
            if {$net eq ""} continue
            set output 0
            if {$master ne "NULL"} {
                set mterm [$master findMTerm $pin]
                if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} { set output 1 }
            }
            if {$output} { set driver($net) $cell/$pin } else { lappend loads($net) $cell/$pin }
        }
    }
}

# A cell whose name synthesis made up (_0123_) can differ between two
# netlists; every other cell is a register or an instance that the RTL
# names, and keeps its name in the database.
proc generated_cell {cell} {
    return [regexp {(^|\.)_\d+_$} $cell]
}

proc netlist_master {prefix cell} {
    upvar #0 ${prefix}_cells cells
    return [[ord::get_db] findMaster $cells($cell)]
}

proc netlist_pin_net {prefix cell pin} {
    upvar #0 ${prefix}_pins pins
    foreach {name net} $pins($cell) {
        if {$name eq $pin} { return $net }
    }
    return ""
}

# Logic inputs of a cell: every input pin but the supplies
proc netlist_inputs {prefix cell} {
    upvar #0 ${prefix}_pins pins
    set master [netlist_master $prefix $cell]
    set found {}
    foreach {pin net} $pins($cell) {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend found $pin $net
    }
    return $found
}

proc netlist_registers {prefix} {
    upvar #0 ${prefix}_cells cells
    set found {}
    foreach cell [array names cells] {
        set master [netlist_master $prefix $cell]
        if {$master ne "NULL" && [$master isSequential] && ![$master isBlock]
                && ![string match *dlclkp* [$master getName]]} {
            lappend found $cell
        }
    }
    return [lsort $found]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# A leaf of a cone is a net driven by a port, a register, a macro, a tie
# cell or a cell that the RTL names; every generated gate in between
# belongs to the cone.
proc cone_leaf {prefix net} {
    upvar #0 ${prefix}_driver driver
    if {![info exists driver($net)]} { return "none" }
    set source $driver($net)
    if {[string match port:* $source]} { return $source }
    set cell [file dirname $source]
    set master [netlist_master $prefix $cell]
    if {[$master isSequential] || [$master isBlock] || ![generated_cell $cell]
            || [string match *conb* [$master getName]]} {
        if {[string match *conb* [$master getName]]} { return "tie:[file tail $source]" }
        return "cell:$source"
    }
    return ""
}

# Value of a net over 2,048 random patterns, as one integer. Each leaf gets
# patterns of its own name, so a leaf has the same patterns in both
# netlists, and each gate computes its Liberty function bit by bit. A
# quarter of the patterns hold a leaf mostly low and a quarter mostly high,
# so that wide decodes such as an address compare are reached too.
set pattern_mask [expr {(1 << 2048) - 1}]

proc leaf_patterns {name} {
    global pattern_mask
    set hash 2166136261
    foreach character [split $name ""] {
        scan $character %c code
        set hash [expr {(($hash ^ $code) * 16777619) & 0xFFFFFFFF}]
    }
    set state [expr {$hash | 1}]
    set value 0
    for {set word 0} {$word < 32} {incr word} {
        set draws {}
        for {set draw 0} {$draw < 3} {incr draw} {
            set state [expr {(6364136223846793005 * $state + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
            lappend draws [expr {$state ^ ($state >> 29)}]
        }
        lassign $draws first second third
        switch [expr {$word % 4}] {
            1 { set bits [expr {$first & $second & $third}] }
            2 { set bits [expr {$first | $second | $third}] }
            default { set bits $first }
        }
        set value [expr {($value << 64) | $bits}]
    }
    return [expr {$value & $pattern_mask}]
}

# A pin's Liberty function as a Tcl expression over array v
proc pin_function {master pin} {
    global function_memo
    set key $master/$pin
    if {[info exists function_memo($key)]} { return $function_memo($key) }
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set text [get_property $lib_pin function]
    if {$text eq ""} { error "eco1_netlist: $master/$pin has no function" }
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)} text
    set text [string map {* & + | ! ~} $text]
    set function_memo($key) $text
    return $text
}

proc net_value {prefix net} {
    upvar #0 ${prefix}_value memo ${prefix}_driver driver ${prefix}_cells cells
    global pattern_mask
    if {[info exists memo($net)]} { return $memo($net) }
    set leaf [cone_leaf $prefix $net]
    if {$leaf eq "tie:HI"} {
        set memo($net) $pattern_mask
    } elseif {$leaf eq "tie:LO" || $leaf eq "none"} {
        set memo($net) 0
    } elseif {[string match cell:*/Q_N $leaf]} {
        set memo($net) [expr {~[leaf_patterns [string range $leaf 0 end-2]] & $pattern_mask}]
    } elseif {$leaf ne ""} {
        set memo($net) [leaf_patterns $leaf]
    } else {
        set source $driver($net)
        set cell [file dirname $source]
        array set v {}
        foreach {pin input} [netlist_inputs $prefix $cell] {
            set v($pin) [net_value $prefix $input]
        }
        set memo($net) [expr "([pin_function $cells($cell) [file tail $source]]) & \$pattern_mask"]
    }
    return $memo($net)
}

# Generated gates in the cone of a net, in the order to create them
proc cone_cells {prefix net {seen_name ""}} {
    upvar #0 ${prefix}_driver driver
    if {$seen_name eq ""} {
        set seen_name ${prefix}_cone_seen
        upvar #0 $seen_name seen
        array unset seen
    }
    upvar #0 $seen_name seen
    if {[cone_leaf $prefix $net] ne ""} { return {} }
    set cell [file dirname $driver($net)]
    if {[info exists seen($cell)]} { return {} }
    set seen($cell) 1
    set found {}
    foreach {pin input} [netlist_inputs $prefix $cell] {
        lappend found {*}[cone_cells $prefix $input $seen_name]
    }
    lappend found $cell
    return $found
}

# Register inputs that a cone drives: data, reset and set, not the clock
proc register_inputs {prefix cell} {
    set found {}
    foreach {pin net} [netlist_inputs $prefix $cell] {
        if {$pin in {CLK CLK_N GATE GATE_N}} continue
        lappend found $pin $net
    }
    return $found
}

# Registers of the touched units whose inputs changed or which are new
proc changed_registers {units} {
    global old_cells
    set found {}
    foreach cell [netlist_registers new] {
        set touched 0
        foreach unit $units {
            if {[string match $unit $cell]} { set touched 1 }
        }
        if {!$touched} continue
        if {![info exists old_cells($cell)]} {
            lappend found $cell new
            continue
        }
        foreach {pin net} [register_inputs new $cell] {
            set old_net [netlist_pin_net old $cell $pin]
            if {$old_net eq "" || [net_value new $net] != [net_value old $old_net]} {
                lappend found $cell changed
                break
            }
        }
    }
    return $found
}
