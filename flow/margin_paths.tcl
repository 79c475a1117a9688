# ============================================================================
# margin_paths.tcl  Worst setup path of each margin class
# ============================================================================

set classes_file $::env(MARGIN_CLASSES)
set mode         $::env(MARGIN_MODE)
set out_dir      $::env(MARGIN_OUT)
set same_file    [expr {[info exists ::env(MARGIN_SAME)] ? $::env(MARGIN_SAME) : ""}]

source [file join [file dirname [info script]] timing_inputs.tcl]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Objects by kind
# ----------------------------------------------------------------------------
# A name taken literally has its pattern characters escaped, since register
# names carry bus indices in brackets.
proc literal {name} {
    return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

proc objects {spec} {
    if {![regexp {^(port|cell|pin):(.+)$} $spec -> kind pattern]} {
        error "margin_paths: $spec is not port:, cell: or pin:"
    }
    switch $kind {
        port { set found [get_ports -quiet $pattern] }
        cell { set found [get_cells -quiet $pattern] }
        pin  { set found [get_pins -quiet $pattern] }
    }
    if {![llength $found]} {
        error "margin_paths: nothing matches $spec"
    }
    return $found
}

# A path's start point as a report names it, back to an object
proc start_objects {name} {
    if {[string first / $name] < 0} {
        return [objects port:[literal $name]]
    }
    return [objects cell:[literal [string range $name 0 [expr {[string last / $name] - 1}]]]]
}

# ----------------------------------------------------------------------------
# Worst path of one class
# ----------------------------------------------------------------------------
proc report_class {name from to} {
    global out_dir
    set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "margin_paths: class $name has no setup path"
    }
    # A report searches again and frees these path ends, so they are read first
    set path_end [lindex $ends 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]

    set json [file join $out_dir $name.json]
    set text [file join $out_dir $name.rpt]
    report_checks -path_delay max -from $from -to $to -format json > $json
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $text
    puts [format "margin_paths: %-24s %+7.3f  %s -> %s" $name $slack $start $end]
    return [list $start $end]
}

# ----------------------------------------------------------------------------
# Classes of this mode
# ----------------------------------------------------------------------------
set worst [open [file join $out_dir worst_$mode.txt] w]
set count 0
set handle [open $classes_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 4} {
        error "margin_paths: cannot parse the class line '$line'"
    }
    lassign $line name class_mode from to
    if {$class_mode ni {func shift}} {
        error "margin_paths: class $name has mode $class_mode"
    }
    if {$class_mode ne $mode} continue
    lassign [report_class $name [objects $from] [objects $to]] start end
    puts $worst "$name $start $end"
    incr count
}
close $handle
close $worst
if {!$count} {
    error "margin_paths: no class of mode $mode in $classes_file"
}

# ----------------------------------------------------------------------------
# The same start and end as another layout's worst path
# ----------------------------------------------------------------------------
if {$same_file ne ""} {
    set handle [open $same_file]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            error "margin_paths: cannot parse the path line '$line'"
        }
        lassign $line name start end

        # Clock gate copies are numbered by each layout, so an end may be absent
        if {![llength [get_pins -quiet [literal $end]]]} {
            puts "margin_paths: ${name}_same  absent: no pin $end in this layout"
            continue
        }
        report_class ${name}_same [start_objects $start] [objects pin:[literal $end]]
    }
    close $handle
}
