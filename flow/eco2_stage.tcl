# ============================================================================
# eco2_stage.tcl  ECO 2 connections on the release 2.1 database
# ============================================================================
# The release's routed database is edited in connections only: the pins of
# flow/eco2_edits.txt move to their new nets, and the wires of every net
# that gains or loses a pin are taken off, to be routed again in a scratch
# session. Before any edit the rows are held to the database: each pin must
# sit on its release net, each functional cell in the next-state cone of an
# ID bit that changes, and the spare set must be the nearest one with its
# used cells still tied. Cells and places are not touched.

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $::env(RELEASE_FLOW_DIR)/14_eco.odb

set report_dir $flow_dir/reports
file mkdir $report_dir
set plan_only [expr {[info exists ::env(ECO2_PLAN_ONLY)] && $::env(ECO2_PLAN_ONLY)}]

set report [open $report_dir/eco2_edits.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}
set problems {}
proc problem {text} {
    global problems
    lappend problems $text
    note "eco2: PROBLEM $text"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set edits {}
set channel [open $::env(ECO2_EDITS_FILE) r]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4} { error "eco2_stage: unparsed line in the edits: $line" }
    lappend edits $line
}
close $channel
if {![llength $edits]} { error "eco2_stage: no edits in $::env(ECO2_EDITS_FILE)" }

# ----------------------------------------------------------------------------
# Next-state cones of the changed ID bits
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

# The flop behind an output port, through the port's buffers
proc port_register {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} { error "eco2_stage: no port $port" }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_register $inst]} { return $inst }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    error "eco2_stage: no register found behind $port"
}

# Combinational cells in the fan-in of a pin, up to registers and ports
proc fanin_cone {iterm} {
    set cone [dict create]
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[is_register $inst] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend queue [$input getNet] }
        }
    }
    return $cone
}

set cones [dict create]
foreach bit {0 1 5} {
    set register [port_register "apb_prdata\[$bit\]"]
    set cone [fanin_cone [$register findITerm D]]
    dict set cones $bit $cone
    note [format "eco2: apb_prdata\[%d\] from %s, %d cells in its next-state cone" $bit [$register getName] [dict size $cone]]
}

# ----------------------------------------------------------------------------
# Rows held to the database
# ----------------------------------------------------------------------------
set spare_sets {}
set functional {}
foreach row $edits {
    lassign $row name pin release_net eco_net
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { problem "no instance $name"; continue }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { problem "no pin $name/$pin"; continue }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$now ne $release_net} { problem "$name/$pin is on $now, the plan says $release_net" }

    if {[regexp {^(spare_.*_[0-9]+)_[0-9]+_} $name -> set]} {
        if {$set ni $spare_sets} { lappend spare_sets $set }
        if {[$iterm isInputSignal] && $release_net ne "${set}_low"} {
            problem "spare pin $name/$pin is not on its set's tie-low net"
        }
        continue
    }
    set bits {}
    dict for {bit cone} $cones {
        if {[dict exists $cone $name]} { lappend bits $bit }
    }
    if {![llength $bits]} { problem "$name is in no next-state cone of bits 0, 1 and 5" }
    lappend functional $inst
    note [format "eco2: %s (%s) in the cone of bit %s" $name [[$inst getMaster] getName] [join $bits ", "]]
}
if {[llength $spare_sets] != 1} { problem "the edits use [llength $spare_sets] spare sets: $spare_sets" }
set spare_set [lindex $spare_sets 0]

# Sets by distance from the functional cells that the edits join
set cx 0.0
set cy 0.0
foreach inst $functional {
    lassign [$inst getLocation] x y
    set cx [expr {$cx + [microns $x] / [llength $functional]}]
    set cy [expr {$cy + [microns $y] / [llength $functional]}]
}
set centres [dict create]
foreach inst [[block] getInsts] {
    if {![regexp {^(spare_.*_[0-9]+)_(tie|[0-9]+_.*)$} [$inst getName] -> set]} continue
    lassign [$inst getLocation] x y
    dict lappend centres $set [microns $x] [microns $y]
}
set distances {}
dict for {set points} $centres {
    set sx 0.0
    set sy 0.0
    foreach {x y} $points {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [expr {[llength $points] / 2}]
    lappend distances [list $set [expr {abs($sx / $count - $cx) + abs($sy / $count - $cy)}]]
}
set distances [lsort -real -index 1 $distances]
note [format "eco2: functional cells centred at %.1f, %.1f um; spare sets by distance:" $cx $cy]
foreach entry [lrange $distances 0 3] {
    note [format "eco2:   %-28s %7.1f um" {*}$entry]
}
if {[lindex $distances 0 0] ne $spare_set} {
    problem "the edits use $spare_set, the nearest set is [lindex $distances 0 0]"
}

if {[llength $problems]} {
    close $report
    error "eco2_stage: [llength $problems] rows do not hold on the release database"
}
# Cells of the edits with their connections, and the loads of each net
# that the edits name
foreach inst $functional {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    lassign [$inst getLocation] x y
    note [format "eco2: cell %s %s at %.1f, %.1f um: %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [join $pins " "]]
}
set named {}
foreach row $edits {
    foreach net_name [lrange $row 2 3] {
        if {$net_name ne "-" && $net_name ni $named && [[block] findNet $net_name] ne "NULL"} { lappend named $net_name }
    }
}
foreach net_name $named {
    set loads {}
    set driver "-"
    foreach iterm [[[block] findNet $net_name] getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} { set driver $pin } else { lappend loads $pin }
    }
    note [format "eco2: net %s from %s to %d pins: %s" $net_name $driver [llength $loads] [join [lrange $loads 0 7] " "]]
}

if {$plan_only} {
    note "eco2: plan held, no edit made"
    close $report
    exit 0
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The spares carry dont_touch from their placement, which also refuses a
# new connection; it is lifted on the used cells for the edit alone.
set changed_nets {}
foreach row $edits {
    lassign $row name pin release_net eco_net
    set inst [[block] findInst $name]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    if {$eco_net ne "-"} {
        set net [[block] findNet $eco_net]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $eco_net]
            $net setSigType SIGNAL
            note "eco2: new net $eco_net"
        }
        $iterm connect $net
    }
    $inst setDoNotTouch $touch
    foreach net_name [list $release_net $eco_net] {
        if {$net_name ne "-" && $net_name ni $changed_nets} { lappend changed_nets $net_name }
    }
    note [format "eco2: %s/%s %s -> %s" $name $pin $release_net $eco_net]
}

# Wires of the changed nets off, to be routed again
set channel [open $report_dir/eco2_nets.txt w]
foreach net_name [lsort $changed_nets] {
    set net [[block] findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set pins [llength [$net getITerms]]
    if {$pins < 2} { problem "$net_name keeps $pins pins" }
    puts $channel $net_name
    note [format "eco2: net %-28s %d pins, wire taken off" $net_name $pins]
}
close $channel
note "eco2: [llength $edits] pins moved, [llength $changed_nets] nets to route"
close $report
if {[llength $problems]} { error "eco2_stage: a changed net is left with fewer than two pins" }

write_def $flow_dir/15_eco2_patched.def
