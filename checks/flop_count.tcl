# ============================================================================
# flop_count.tcl  Flop counts of the sky130 and IHP netlists compared
# ============================================================================
# tclsh checks/flop_count.tcl sky130 NETLIST MACRO LIBERTY ihp NETLIST MACRO LIBERTY

source [file join [file dirname [info script]] netlist.tcl]

if {[llength $argv] != 8} {
    puts "usage: flop_count.tcl KIT NETLIST MACRO LIBERTY KIT NETLIST MACRO LIBERTY"
    puts "FLOPS FAIL wrong arguments"
    exit 2
}

# ----------------------------------------------------------------------------
# Listed remaps
# ----------------------------------------------------------------------------
# Registers whose flop function differs between the kits, by register name
# pattern, with the class on each kit and the number of registers.
set remaps {
    {
        pattern {*.g_set.u_stage[01]}
        sky130  {synchronizer set}
        ihp     {synchronizer scan set}
        count   6
        reason  "SG13G2 has no flop with set alone, so the synchronizer wrapper builds its set variant from the scan flop with set and reset, scan and reset held off"
    }
    {
        pattern {u_apb_registers.*}
        sky130  {logic set}
        ihp     {logic reset}
        count   58
        reason  "SG13G2 has no flop with set alone, so synthesis keeps a register that resets to 1 in a reset flop holding its complement"
    }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The role comes from the wrappers: synchronizer stages are their u_stage0
# and u_stage1 cells, and memory wrapper registers share their instance
# path with a macro. The function is that of the cell, with a clear or
# preset pin counted only where it is not tied to its inactive level.
proc flop_classes {netlist macro libraries} {
    set cells [read_liberty_cells $libraries]
    lassign [read_netlist $netlist $cells] instances tied

    set wrappers {}
    dict for {name instance} $instances {
        if {[dict get $instance cell] eq $macro} {
            lappend wrappers [string range $name 0 [string last . $name]]
        }
    }
    if {[llength $wrappers] == 0} {
        puts "FLOPS FAIL no instance of $macro in $netlist"
        exit 1
    }

    set classes [dict create]
    dict for {name instance} $instances {
        set cell [dict get $instance cell]
        if {![dict exists $cells $cell] || ![dict get $cells $cell flop]} continue
        set properties [dict get $cells $cell]
        set pins [dict get $instance pins]

        set register [register_name $name]
        set parent [string range $register 0 [string last . $register]]
        if {[regexp {\.u_stage[01]$} $register]} {
            set role synchronizer
        } elseif {$parent in $wrappers} {
            set role memory
        } else {
            set role logic
        }

        set used {}
        foreach control {clear preset} {
            set control_pin [dict get $properties $control]
            if {$control_pin eq ""} continue
            lassign $control_pin pin active
            set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
            set constant [constant_of $net $tied]
            if {$net ne "" && $constant ne "" && $constant != $active} continue
            lappend used [dict get {clear reset preset set} $control]
        }
        set function [expr {[llength $used] == 2 ? "set-reset" : [llength $used] ? $used : "plain"}]
        if {[dict get $properties scan]} { set function "scan $function" }

        if {[dict exists $classes $register]} {
            puts "FLOPS FAIL two flops of $netlist carry the register name $register"
            exit 1
        }
        dict set classes $register [list $role {*}$function]
    }
    return $classes
}

lassign $argv first_kit first_netlist first_macro first_libraries \
              second_kit second_netlist second_macro second_libraries
foreach file [list $first_netlist {*}$first_libraries $second_netlist {*}$second_libraries] {
    if {![file readable $file]} {
        puts "FLOPS FAIL $file is missing"
        exit 1
    }
}
set first [flop_classes $first_netlist $first_macro $first_libraries]
set second [flop_classes $second_netlist $second_macro $second_libraries]

# ----------------------------------------------------------------------------
# Counts by class
# ----------------------------------------------------------------------------
set count [dict create]
foreach kit [list $first_kit $second_kit] classes [list $first $second] {
    dict for {register class} $classes {
        dict incr count [list $class $kit]
    }
}
set class_list {}
dict for {key value} $count { lappend class_list [lindex $key 0] }
set class_list [lsort -unique $class_list]

puts [format "flops: %-28s %8s %8s" class $first_kit $second_kit]
foreach class $class_list {
    set numbers {}
    foreach kit [list $first_kit $second_kit] {
        set key [list $class $kit]
        lappend numbers [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
    }
    puts [format "flops: %-28s %8d %8d" $class {*}$numbers]
}
puts [format "flops: %-28s %8d %8d" total [dict size $first] [dict size $second]]

# ----------------------------------------------------------------------------
# Registers mapped differently
# ----------------------------------------------------------------------------
set faults {}
set matched [dict create]
set first_kit_key [string tolower $first_kit]
set second_kit_key [string tolower $second_kit]

dict for {register class} $first {
    if {![dict exists $second $register]} {
        lappend faults "$register only in $first_kit"
        continue
    }
    set other [dict get $second $register]
    if {$class eq $other} continue
    set entry ""
    foreach remap $remaps {
        if {[string match [dict get $remap pattern] $register] &&
            [dict get $remap $first_kit_key] eq $class &&
            [dict get $remap $second_kit_key] eq $other} {
            set entry [dict get $remap pattern]
            break
        }
    }
    if {$entry eq ""} {
        lappend faults "$register is '$class' on $first_kit and '$other' on $second_kit, not listed"
    } else {
        dict lappend matched $entry $register
    }
}
dict for {register class} $second {
    if {![dict exists $first $register]} { lappend faults "$register only in $second_kit" }
}

# Register names with their last bit index folded: threshold[0 1 2]
proc fold_bits {registers} {
    set bits [dict create]
    foreach register [lsort -dictionary $registers] {
        if {[regexp {^(.*)\[(\d+)\]$} $register -> base bit]} {
            dict lappend bits $base $bit
        } else {
            dict set bits $register {}
        }
    }
    set folded {}
    dict for {base list} $bits {
        lappend folded [expr {[llength $list] ? "$base\[[join $list { }]\]" : $base}]
    }
    return $folded
}

set remapped 0
foreach remap $remaps {
    set pattern [dict get $remap pattern]
    set registers [expr {[dict exists $matched $pattern] ? [dict get $matched $pattern] : {}}]
    set found [llength $registers]
    incr remapped $found
    puts [format "flops: remap %-22s %3d of %3d  %s to %s" $pattern $found [dict get $remap count] \
        [dict get $remap $first_kit_key] [dict get $remap $second_kit_key]]
    puts "flops:   [dict get $remap reason]"
    foreach register [fold_bits $registers] {
        puts "flops:   $register"
    }
    if {$found != [dict get $remap count]} {
        lappend faults "remap $pattern matches $found registers, listed [dict get $remap count]"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "flops: $fault" }
    if {[llength $faults] > 20} { puts "flops: [expr {[llength $faults] - 20}] more" }
    puts "FLOPS FAIL [llength $faults] differences outside the listed remaps ($first_kit [dict size $first], $second_kit [dict size $second] flops)"
    exit 1
}
puts "FLOPS PASS [dict size $first] flops on each kit, $remapped mapped differently, all listed"
