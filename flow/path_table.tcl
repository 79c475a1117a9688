# ============================================================================
# path_table.tcl  Worst timing path between each pair of units
# ============================================================================

set check      $::env(PATH_CHECK)
set rows       [expr {[info exists ::env(PATH_ROWS)] ? $::env(PATH_ROWS) : 6}]
set report     [expr {[info exists ::env(PATH_REPORT)] ? $::env(PATH_REPORT) : ""}]
set excluded   [expr {[info exists ::env(PATH_EXCLUDE)] ? $::env(PATH_EXCLUDE) : ""}]

if {$check ni {max min}} {
    error "path_table: PATH_CHECK is $check, not max or min"
}

source [file join [file dirname [info script]] timing_inputs.tcl]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A unit is the module instance that holds a pin: the hierarchy above its
# cell, without the generate blocks below the last instance (u_ prefix).
# Ports form a unit of their own.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[string first / $name] < 0} {
        return port
    }
    set path [string range $name 0 [expr {[string last / $name] - 1}]]
    set levels [regexp -all -inline {(?:[^.\[]|\[[^\]]*\])+} $path]
    set levels [lrange $levels 0 end-1]
    while {[llength $levels] && ![string match u_* [lindex $levels end]]} {
        set levels [lrange $levels 0 end-1]
    }
    if {![llength $levels]} {
        return top
    }
    return [join $levels .]
}

# Start points that PATH_EXCLUDE names, as glob patterns
proc is_excluded {name} {
    foreach pattern $::excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Worst path of each pair
# ----------------------------------------------------------------------------
set worst [dict create]
foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[is_excluded $start]} continue
    set pair [list [unit_of $start] [unit_of $end]]
    if {![dict exists $worst $pair] || $slack < [lindex [dict get $worst $pair] 0]} {
        dict set worst $pair [list $slack $start $end]
    }
}
if {![dict size $worst]} {
    error "path_table: no $check path was found"
}

set table {}
dict for {pair entry} $worst {
    lappend table [concat $entry $pair]
}
set table [lrange [lsort -real -index 0 $table] 0 [expr {$rows - 1}]]

# ----------------------------------------------------------------------------
# Table and path reports
# ----------------------------------------------------------------------------
puts [format "%-9s  %-36s  %-36s  %s" slack_ns "start unit" "end unit" "start -> end"]
foreach row $table {
    lassign $row slack start end start_unit end_unit
    puts [format "%+9.3f  %-36s  %-36s  %s -> %s" $slack $start_unit $end_unit $start $end]
}

# Ports are start points, register outputs lie on the path
proc pin_object {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

if {$report ne ""} {
    close [open $report w]
    foreach row $table {
        lassign $row slack start end
        set from [expr {[string first / $start] < 0 ? "-from" : "-through"}]
        report_checks -path_delay $check $from [pin_object $start] -to [pin_object $end] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    }
}
