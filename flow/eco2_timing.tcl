# ============================================================================
# eco2_timing.tcl  Endpoint slacks and changed-net paths of one layout
# ============================================================================

foreach name {ECO2_EDITS ECO2_TABLE ECO2_CORNER ECO2_MODE} {
    if {![info exists ::env($name)]} {
        error "eco2_timing: $name is not set"
    }
}
set edits_file $::env(ECO2_EDITS)
set table_file $::env(ECO2_TABLE)
set corner     $::env(ECO2_CORNER)
set mode       $::env(ECO2_MODE)
set plant      [expr {[info exists ::env(ECO2_PLANT)] ? $::env(ECO2_PLANT) : ""}]

if {$mode ni {func shift}} {
    error "eco2_timing: ECO2_MODE is $mode, not func or shift"
}

source [file join [file dirname [info script]] timing_inputs.tcl]

# The table's labels must name what was read
if {![string match *_$mode.sdc $::env(PATH_SDC)]} {
    error "eco2_timing: $::env(PATH_SDC) is not the $mode constraints"
}
if {![string match *$corner* [lindex $::env(PATH_LIBS) 0]] || ![string match *$corner* $::env(PATH_SPEF)]} {
    error "eco2_timing: the first library or the parasitics are not of corner $corner"
}

# A planted failure, for the comparison's own test only
if {$plant ne ""} {
    if {![file readable $plant]} {
        error "eco2_timing: $plant is missing"
    }
    source $plant
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Every net named in the edit list, before or after, '-' excepted
proc changed_nets {file} {
    if {![file readable $file]} {
        error "eco2_timing: $file is missing"
    }
    set nets {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[catch {llength $line} count] || $count != 4} {
            error "eco2_timing: cannot parse the edit line '$line'"
        }
        foreach net [lrange $line 2 3] {
            if {$net ne "-" && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    close $handle
    if {![llength $nets]} {
        error "eco2_timing: $file names no net"
    }
    return $nets
}

# Names carry bus indices in brackets, taken literally
proc literal {name} {
    return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

proc names {objects} {
    set found {}
    foreach object $objects {
        lappend found [get_full_name $object]
    }
    return $found
}

# Pins that drive a net and pins that it loads, top ports included
proc net_pins {net direction} {
    set port_direction [expr {$direction eq "output" ? "input" : "output"}]
    return [concat [get_pins -quiet -of_objects $net -filter "direction == $direction"] \
                [get_ports -quiet -of_objects $net -filter "direction == $port_direction"]]
}

# ----------------------------------------------------------------------------
# Worst slack of every endpoint
# ----------------------------------------------------------------------------
# A slack that is not a finite number stops the session
proc checked_slack {path_end} {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || $slack != $slack || abs($slack) > 1e20} {
        error "eco2_timing: slack '$slack' at [get_full_name [get_property $path_end endpoint]] is not a number"
    }
    return $slack
}

# One path for each endpoint of each path group, the worst kept
proc endpoint_slacks {check} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [checked_slack $path_end]
        if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
            dict set slacks $end $slack
        }
    }
    if {![dict size $slacks]} {
        error "eco2_timing: no $check path was found"
    }
    return $slacks
}

set setup [endpoint_slacks max]
set hold [endpoint_slacks min]

# ----------------------------------------------------------------------------
# Fan-out and worst path through each changed net
# ----------------------------------------------------------------------------
# The fan-out follows every arc, disabled or constant, so that it is the
# same in both modes. A net without a driver is traced from its loads.
set net_lines {}
set fanout_lines {}
set worst_through [dict create]
foreach name [changed_nets $edits_file] {
    set net [get_nets -quiet [literal $name]]
    if {![llength $net]} {
        lappend net_lines [list changed_net $name missing - 0]
        continue
    }
    set drivers [net_pins $net output]
    set loads [net_pins $net input]
    set status [expr {[llength $drivers] ? "present" : "undriven"}]
    set sources [expr {[llength $drivers] ? $drivers : $loads}]
    set driver_names [expr {[llength $drivers] ? [join [names $drivers] ,] : "-"}]
    lappend net_lines [list changed_net $name $status $driver_names [llength $loads]]
    if {![llength $sources]} continue

    foreach end [lsort -unique [names [get_fanout -from $sources -endpoints_only -flat -trace_arcs all]]] {
        lappend fanout_lines [list fanout $name $end]
    }

    if {![llength $loads]} continue
    foreach {check label} {max setup min hold} {
        foreach path_end [find_timing_paths -path_delay $check -through $loads \
                              -group_path_count 100000000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path_end endpoint]]
            set start [get_full_name [get_property $path_end startpoint]]
            set slack [checked_slack $path_end]
            set key [list $label $end]
            if {![dict exists $worst_through $key] || $slack < [lindex [dict get $worst_through $key] 0]} {
                dict set worst_through $key [list $slack $name $start]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Written under another name and renamed when complete, so that a session
# that stops leaves no table
proc row {handle fields} {
    puts $handle [join $fields \t]
}

set partial $table_file.partial
file mkdir [file dirname $table_file]
set handle [open $partial w]
row $handle [list layout $::env(PATH_DEF)]
row $handle [list parasitics $::env(PATH_SPEF)]
row $handle [list corner $corner]
row $handle [list mode $mode]
row $handle [list plant [expr {$plant eq "" ? "-" : $plant}]]
foreach line $net_lines {
    row $handle $line
}
foreach line $fanout_lines {
    row $handle $line
}

set ends [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
set worst_setup 1e30
set worst_hold 1e30
foreach end $ends {
    set fields [list endpoint $end]
    foreach {slacks name} [list $setup worst_setup $hold worst_hold] {
        if {[dict exists $slacks $end]} {
            set slack [dict get $slacks $end]
            lappend fields [format %.6f $slack]
            if {$slack < [set $name]} { set $name $slack }
        } else {
            lappend fields none
        }
    }
    row $handle $fields
}

foreach key [lsort [dict keys $worst_through]] {
    lassign $key label end
    lassign [dict get $worst_through $key] slack name start
    row $handle [list changed_path $label $end [format %.6f $slack] $name $start]
}
row $handle [list end [llength $ends] [llength $fanout_lines] [dict size $worst_through]]
close $handle
file rename -force $partial $table_file

set missing 0
foreach line $net_lines {
    if {[lindex $line 2] ne "present"} { incr missing }
}
set fanout_ends [lsort -unique [lmap line $fanout_lines { lindex $line 2 }]]
puts [format "eco2_timing: %s %s endpoints %d, worst setup %+.3f, worst hold %+.3f, %s" \
          $corner $mode [llength $ends] $worst_setup $worst_hold \
          "changed nets [llength $net_lines] ($missing missing or undriven), fan-out endpoints [llength $fanout_ends]"]
