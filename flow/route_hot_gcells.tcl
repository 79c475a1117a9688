# ============================================================================
# route_hot_gcells.tcl  Nets through the global route's crowded gcells
# ============================================================================
# Run on the measured build, then on a reference build with HOT_BESIDE
# naming the first run's folder, whose gcell boxes the second run takes.

proc fail {message} {
    puts "route_hot_gcells: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build_dir [setting HOT_BUILD ""]
set out_dir   [setting HOT_OUT ""]
set release   [setting HOT_RELEASE ""]
set window    [setting HOT_WINDOW {1500 600 1720 800}]
set beside    [setting HOT_BESIDE ""]
foreach {name value} [list HOT_BUILD $build_dir HOT_OUT $out_dir HOT_RELEASE $release] {
    if {$value eq ""} { fail "$name is not set" }
}
if {[llength $window] != 4 || [llength [lsearch -all -not [lmap value $window {string is double -strict $value}] 1]]} {
    fail "HOT_WINDOW must be x0 y0 x1 y1 in um, not '$window'"
}
lassign $window window_x0 window_y0 window_x1 window_y1

# Cells that release 2.1 added: the per-port SRAM clock gates, the store's
# word gate and the port-register leaves of the clock tree. A net that
# starts or ends on one of them, a gate enable included, is marked.
set change_cells [setting HOT_CHANGE_CELLS {*.u_read_gate.* *.u_write_gate.* u_segment_store.u_word_gate.* clock_port_*}]

set odb_file    $build_dir/flow/11_global_route.odb
set guide_file  $build_dir/flow/11_global_route.guide
set report_file $build_dir/flow/reports/global_route_congestion.rpt
foreach file [list $odb_file $guide_file $report_file] {
    if {![file readable $file]} { fail "missing $file" }
}
set release_dir $out_dir/$release

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc um {dbu_value} {
    return [expr {double($dbu_value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# ----------------------------------------------------------------------------
# Congestion report
# ----------------------------------------------------------------------------
# Four lines a gcell edge over its cut capacity: the direction, the nets
# through it, capacity and usage, and the gcell box. The report gives the
# layer as "-" where it sums the capacities of one direction.
proc read_report {path} {
    set patterns {
        {^violation type: (Horizontal|Vertical) congestion$}
        {^\s*srcs: (.*)$}
        {^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$}
        {^\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$}
    }
    set channel [open $path]
    set entries {}
    set number 0
    set fields {}
    while {[gets $channel line] >= 0} {
        set step [expr {$number % 4}]
        incr number
        set match [regexp -inline [lindex $patterns $step] $line]
        if {![llength $match]} { fail "unparsed line $number of $path: $line" }
        lappend fields {*}[lrange $match 1 end]
        if {$step < 3} continue
        lassign $fields direction sources capacity usage over x0 y0 x1 y1 layer
        set nets {}
        foreach source [split [string trim $sources] " "] {
            if {![regexp {^net:(\S+)$} $source -> net]} { fail "unparsed source '$source' on line [expr {$number - 2}] of $path" }
            lappend nets $net
        }
        lappend entries [dict create direction $direction nets $nets capacity $capacity usage $usage \
            over $over box [list $x0 $y0 $x1 $y1] layer $layer]
        set fields {}
    }
    close $channel
    if {$number % 4} { fail "$path ends inside an entry at line $number" }
    return $entries
}

proc box_key {box} {
    return [join [lmap value $box {format %.2f $value}] ,]
}

proc in_window {box} {
    global window_x0 window_y0 window_x1 window_y1
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    return [expr {$x >= $window_x0 && $x <= $window_x1 && $y >= $window_y0 && $y <= $window_y1}]
}

set entries [read_report $report_file]
set report_of [dict create]
foreach entry $entries {
    dict set report_of [box_key [dict get $entry box]] $entry
}

# Totals inside and outside the window, by tracks over
set totals [dict create]
foreach entry $entries {
    set place [expr {[in_window [dict get $entry box]] ? "inside" : "outside"}]
    dict incr totals "$place [dict get $entry over]"
    dict incr totals "$place all"
}

# ----------------------------------------------------------------------------
# Gcell boxes
# ----------------------------------------------------------------------------
# The measured run takes every reported gcell of the window, and as hot
# gcells those at the window's largest overflow. The reference run takes
# the measured run's boxes.
set boxes {}
if {$beside eq ""} {
    set worst 0
    foreach entry $entries {
        if {[in_window [dict get $entry box]]} { set worst [expr {max($worst, [dict get $entry over])}] }
    }
    if {$worst == 0} { fail "the report lists no gcell over capacity inside the window $window" }
    foreach entry $entries {
        if {![in_window [dict get $entry box]]} continue
        set class [expr {[dict get $entry over] == $worst ? "hot" : "window"}]
        lappend boxes [list $class [dict get $entry direction] {*}[dict get $entry box]]
    }
} else {
    set boxes_file $beside/boxes.tsv
    if {![file readable $boxes_file]} { fail "missing $boxes_file of the measured run" }
    set channel [open $boxes_file]
    gets $channel header
    if {$header ne "class\tdirection\tx0\ty0\tx1\ty1"} { fail "unexpected header in $boxes_file: $header" }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || [lindex $fields 0] ni {hot window} || [lindex $fields 1] ni {Horizontal Vertical}} {
            fail "unparsed line in $boxes_file: $line"
        }
        lappend boxes $fields
    }
    close $channel
    if {![llength $boxes]} { fail "$boxes_file holds no box" }
}
set boxes [lsort -real -index 2 [lsort -real -index 3 $boxes]]
set hot_keys {}
set window_keys {}
foreach box $boxes {
    set key [box_key [lrange $box 2 end]]
    dict set box_of $key [lrange $box 2 end]
    dict set direction_of $key [lindex $box 1]
    lappend window_keys $key
    if {[lindex $box 0] eq "hot"} { lappend hot_keys $key }
}
if {![llength $hot_keys]} { fail "no hot gcell among the boxes" }

file mkdir $release_dir
set channel [open $release_dir/boxes.tsv w]
puts $channel "class\tdirection\tx0\ty0\tx1\ty1"
foreach box $boxes { puts $channel [join $box \t] }
close $channel

# ----------------------------------------------------------------------------
# Gcell figures of the database
# ----------------------------------------------------------------------------
# The database keeps each gcell's track count and usage per layer, with
# reserved and blocked tracks counted as used, so usage over the count is
# the overflow. It is written after the antenna diodes, whose nets may be
# routed again, and can differ by a track from the report.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "$odb_file holds no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set route_layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
if {"NULL" in $route_layers} { fail "a routing layer of met1 to met4 is missing" }

proc gcell_figures {key} {
    global box_dbu grid grid_x grid_y route_layers
    lassign [dict get $box_dbu $key] x0 y0
    set column [lsearch -exact -integer $grid_x $x0]
    set row [lsearch -exact -integer $grid_y $y0]
    if {$column < 0 || $row < 0} { fail "box $key is not on the gcell grid" }
    set figures {}
    foreach layer $route_layers {
        lappend figures [expr {int([$grid getUsage $layer $column $row])}] [expr {int([$grid getCapacity $layer $column $row])}]
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Route guides
# ----------------------------------------------------------------------------
# Two listings of each box. Edge: the nets whose guide on a layer of the
# report's direction runs on across the box's upper (or right) edge, the
# edge that the report counts. On release 2.1 this list equals the report's
# own at most boxes. Met2: every net with a met2 guide over the box, vias
# to pins included. Guides outside the boxes' hull are skipped.
set direction_layers [dict create Vertical {} Horizontal {}]
foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "routing layer $name is missing" }
    dict lappend direction_layers [string totitle [$layer getDirection]] $name
}
set box_dbu [dict create]
foreach key $window_keys {
    dict set box_dbu $key [lmap value [dict get $box_of $key] {expr {round($value * $dbu)}}]
}
set hull_x0 [tcl::mathfunc::min {*}[lmap {key box} $box_dbu {lindex $box 0}]]
set hull_y0 [tcl::mathfunc::min {*}[lmap {key box} $box_dbu {lindex $box 1}]]
set hull_x1 [tcl::mathfunc::max {*}[lmap {key box} $box_dbu {lindex $box 2}]]
set hull_y1 [tcl::mathfunc::max {*}[lmap {key box} $box_dbu {lindex $box 3}]]

# Nets across each gcell row boundary of the window on the vertical layers
set window_dbu [lmap value $window {expr {round($value * $dbu)}}]
set row_lines [lmap boundary $grid_y {
    expr {$boundary > [lindex $window_dbu 1] && $boundary < [lindex $window_dbu 3] ? $boundary : [continue]}
}]
set crossing [dict create]

set guided [dict create]
set channel [open $guide_file]
set number 0
set net ""
set inside 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
        if {!$inside} { fail "guide outside a net on line $number of $guide_file" }
        if {$layer in [dict get $direction_layers Vertical] && $x1 > [lindex $window_dbu 0] && $x0 < [lindex $window_dbu 2]} {
            foreach boundary $row_lines {
                if {$y0 < $boundary && $y1 > $boundary} { dict set crossing $boundary $net 1 }
            }
        }
        if {$x1 <= $hull_x0 || $x0 >= $hull_x1 || $y1 <= $hull_y0 || $y0 >= $hull_y1} continue
        dict for {key box} $box_dbu {
            lassign $box bx0 by0 bx1 by1
            if {$x0 >= $bx1 || $x1 <= $bx0 || $y0 >= $by1 || $y1 <= $by0} continue
            if {$layer eq "met2"} { dict set guided $key met2 $net 1 }
            set direction [dict get $direction_of $key]
            if {$layer in [dict get $direction_layers $direction] && ($direction eq "Vertical" ? $y1 > $by1 : $x1 > $bx1)} {
                dict set guided $key edge $net 1
            }
        }
    } elseif {$line eq "("} {
        if {$net eq "" || $inside} { fail "unparsed line $number of $guide_file: $line" }
        set inside 1
    } elseif {$line eq ")"} {
        if {!$inside} { fail "unparsed line $number of $guide_file: $line" }
        set inside 0
        set net ""
    } elseif {[regexp {^\S+$} $line] && !$inside && $net eq ""} {
        set net $line
    } else {
        fail "unparsed line $number of $guide_file: $line"
    }
}
close $channel
if {$inside || $number == 0} { fail "$guide_file is empty or ends inside a net" }

proc guide_nets {key layer} {
    global guided
    if {![dict exists $guided $key $layer]} { return {} }
    return [lsort [dict keys [dict get $guided $key $layer]]]
}

# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------
# Unit: the module instance that a cell's name starts with. Cells that the
# repair added (rebuffer, load_slew, max_cap, hold, input, output, split,
# wire, remap) have no unit of their own, so a net is traced through them
# to the first cells with one on each side: the driving unit, and the
# units that the net serves. A clock net is traced through the tree to its
# registers.
set repair_pattern {^(rebuffer|load_slew|max_cap|hold|input|output|split|wire|remap)\d+$}
set buffer_pattern {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$}
set scan_ports {scan_en scan_in* scan_out*}

proc unit_of {inst} {
    set name [plain [$inst getName]]
    if {[regexp {^(u_[A-Za-z0-9_]+|g_slice\[\d+\])\.} $name -> unit]} { return [string map {u_ ""} $unit] }
    if {[regexp {^(clock_|clkbuf_)} $name]} { return "clock tree" }
    if {[string match spare_* $name]} { return spare }
    if {[string match scan_enable_buffer_* $name]} { return "scan tree" }
    if {[regexp {^_\d+_$} $name]} { return top }
    return ""
}

proc is_repair {inst} {
    return [regexp $::repair_pattern [$inst getName]]
}

proc is_buffer {inst} {
    return [regexp $::buffer_pattern [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc is_pass_through {inst} {
    if {[is_repair $inst]} { return 1 }
    set name [$inst getName]
    return [expr {[string match scan_enable_buffer_* $name] || [regexp {^(clock_|clkbuf_)} $name]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Sinks past repair cells, and past clock buffers where asked: {instance
# pin} pairs and port names. A clock gate's GATE and SCE pins end the trace.
proc sinks_of {net {tree 1} {depth 0}} {
    set found {}
    if {$depth > 24} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set through [expr {$tree ? [is_pass_through $inst] : [is_repair $inst]}]
        if {$through && !([is_clock_gate $inst] && $pin in {GATE SCE})} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[sinks_of $next $tree [expr {$depth + 1}]]
                continue
            }
        }
        lappend found [list $inst $pin]
    }
    return $found
}

# Driver before repair buffers, and before clock buffers where asked:
# {instance pin} or a port
proc source_of {net {tree 1} {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set through [expr {$tree ? [is_pass_through $inst] : [is_repair $inst]}]
        if {$depth < 24 && $through && [is_buffer $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [source_of [$input getNet] $tree [expr {$depth + 1}]]
                }
            }
        }
        return [list $inst $pin]
    }
    return {}
}

proc end_unit {end} {
    lassign $end inst pin
    if {$inst eq "port"} { return port }
    return [unit_of $inst]
}

proc end_name {end} {
    lassign $end inst pin
    if {$inst eq "port"} { return "port $pin" }
    return "[plain [$inst getName]]/$pin"
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Kind, first that holds: clock (a clock net or clock pin), clock gate
# enable (ends on a clock gate's GATE), scan (from scan_en or a scan input
# port, or ending only on scan pins), repair buffer (driven by or feeding a
# buffer or inverter that the repair added), data.
proc classify {name} {
    global block change_cells scan_ports
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "net $name of the report or guides is not in the database" }
    set sinks [sinks_of $net]
    set source [source_of $net]
    if {![llength $source]} { set source [list port "(none)"] }

    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set gate_enable 0
    set scan_only [llength $sinks]
    foreach sink $sinks {
        lassign $sink inst pin
        if {$inst eq "port"} {
            if {![matches_any $pin $scan_ports]} { set scan_only 0 }
            continue
        }
        if {$pin in {CLK CLK_N clk0 clk1}} { set clock 1 }
        if {[is_clock_gate $inst] && $pin eq "GATE"} { set gate_enable 1 }
        if {$pin ni {SCD SCE}} { set scan_only 0 }
    }
    set scan [expr {$scan_only || ([lindex $source 0] eq "port" && [matches_any [lindex $source 1] $scan_ports])}]

    set repair 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_repair [$driver getInst]] && [is_buffer [$driver getInst]]} { set repair 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repair [$iterm getInst]] && [is_buffer [$iterm getInst]]} { set repair 1 }
    }

    if {$clock} {
        set kind clock
    } elseif {$gate_enable} {
        set kind "gate enable"
    } elseif {$scan} {
        set kind scan
    } elseif {$repair} {
        set kind "repair buffer"
    } else {
        set kind data
    }

    # Units at both ends. Scan pins count only where a net has no other load.
    set source_unit [end_unit $source]
    set functional [lmap sink $sinks {if {[lindex $sink 1] in {SCD SCE}} continue; set sink}]
    if {![llength $functional]} { set functional $sinks }
    set served [lsort -unique [lmap sink $functional {end_unit $sink}]]
    if {[llength $served] > 1} { set served [lmap unit $served {if {$unit in {port "clock tree"}} continue; set unit}] }
    set unit [expr {[llength $served] ? [join $served +] : "(no load)"}]
    if {[llength $served] > 3} { set unit "[llength $served] units" }
    set from [expr {$kind eq "clock" || $source_unit in [list "" port $unit] || $source_unit in $served ? "" : $source_unit}]

    # The release's own cells at either end of the net's repair chain. The
    # clock tree is not followed, or every clock net above a new gate would
    # count.
    set changed 0
    foreach end [list [source_of $net 0] {*}[sinks_of $net 0]] {
        lassign $end inst pin
        if {$inst ne "" && $inst ne "port" && [matches_any [plain [$inst getName]] $change_cells]} { set changed 1 }
    }
    set first_sinks [lmap sink [lrange $sinks 0 2] {end_name $sink}]
    if {[llength $sinks] > 3} { lappend first_sinks "+[expr {[llength $sinks] - 3}]" }
    return [dict create unit $unit from $from kind $kind repair $repair changed $changed \
        source [end_name $source] sinks [join $first_sinks " "] fanout [llength $sinks]]
}

# Nets of each box by listing: the report's own where this release's report
# has the box, and the edge and met2 guides in every case
set listed [dict create]
foreach key $window_keys {
    if {[dict exists $report_of $key]} { dict set listed $key report [dict get $report_of $key nets] }
    dict set listed $key edge [guide_nets $key edge]
    dict set listed $key met2 [guide_nets $key met2]
}
set class_of [dict create]
dict for {key lists} $listed {
    dict for {source names} $lists {
        foreach name $names {
            if {![dict exists $class_of $name]} { dict set class_of $name [classify $name] }
        }
    }
}

# ----------------------------------------------------------------------------
# Tables of this release
# ----------------------------------------------------------------------------
set lines {}
proc say {text} {
    global lines
    lappend lines $text
    puts $text
}

proc short_box {key} {
    lassign [dict get $::box_of $key] x0 y0 x1 y1
    return [format "x %.1f-%.1f y %.1f-%.1f" $x0 $x1 $y0 $y1]
}

# Nets of a listing by unit and kind: {nets repair changed crossing signals},
# where signals counts the distinct drivers before repair buffers.
proc tally {names} {
    global class_of
    set rows [dict create]
    set drivers [dict create]
    foreach name $names {
        set class [dict get $class_of $name]
        set row "[dict get $class unit]\t[dict get $class kind]"
        if {![dict exists $rows $row]} { dict set rows $row {0 0 0 0} }
        lassign [dict get $rows $row] count repair changed crossing
        dict set rows $row [list [incr count] [incr repair [dict get $class repair]] \
            [incr changed [dict get $class changed]] [incr crossing [expr {[dict get $class from] ne ""}]]]
        dict set drivers $row [dict get $class source] 1
    }
    dict for {row figures} $rows { dict lappend rows $row [dict size [dict get $drivers $row]] }
    return $rows
}

# One line of counts by unit, each with its kinds
proc unit_line {names} {
    set units [dict create]
    dict for {row figures} [tally $names] {
        lassign [split $row \t] unit kind
        dict lappend units $unit "[lindex $figures 0] $kind"
    }
    set parts {}
    foreach unit [lsort [dict keys $units]] { lappend parts "$unit [join [dict get $units $unit] {, }]" }
    return [join $parts "; "]
}

say "route_hot_gcells: release $release, [file normalize $build_dir]"
say "route_hot_gcells: window x $window_x0 to $window_x1 um, y $window_y0 to $window_y1 um"
say ""
say "Report totals, gcell edges over the cut capacity by tracks over"
set levels [lsort -integer -unique [lmap entry $entries {dict get $entry over}]]
say [format "  %-8s %6s%s" place all [join [lmap level $levels {format "%6s" "by $level"}] ""]]
foreach place {inside outside} {
    set row [format "  %-8s %6d" $place [expr {[dict exists $totals "$place all"] ? [dict get $totals "$place all"] : 0}]]
    foreach level $levels {
        append row [format "%6d" [expr {[dict exists $totals "$place $level"] ? [dict get $totals "$place $level"] : 0}]]
    }
    say $row
}
say ""

say "Window gcells: report direction, capacity, usage and tracks over; database used/tracks on met2 and met4; nets by guides, edge and met2"
set channel [open $release_dir/gcells.tsv w]
puts $channel "class\tbox\treport_direction\treport_capacity\treport_usage\treport_over\treport_layer\treport_nets\tmet1_used\tmet1_tracks\tmet2_used\tmet2_tracks\tmet3_used\tmet3_tracks\tmet4_used\tmet4_tracks\tedge_nets\tmet2_nets"
foreach key $window_keys {
    set class [expr {$key in $hot_keys ? "hot" : "window"}]
    set figures [gcell_figures $key]
    if {[dict exists $report_of $key]} {
        set entry [dict get $report_of $key]
        set report [list [dict get $entry direction] [dict get $entry capacity] [dict get $entry usage] \
            [dict get $entry over] [dict get $entry layer] [llength [dict get $entry nets]]]
    } else {
        set report [list - - - - - -]
    }
    set guides [list [llength [dict get $listed $key edge]] [llength [dict get $listed $key met2]]]
    puts $channel [join [list $class $key {*}$report {*}$figures {*}$guides] \t]
    say [format "  %-6s %-29s %-8s %3s %3s %2s   met2 %2d/%2d  met4 %2d/%2d   guides edge %2d met2 %2d" \
        $class [short_box $key] [lindex $report 0] {*}[lrange $report 1 3] \
        {*}[lrange $figures 2 3] {*}[lrange $figures 6 7] {*}$guides]
}
close $channel
say ""

say "Hot gcells: nets by unit and kind for each listing"
foreach key $hot_keys {
    say "  [lsearch $hot_keys $key]  [short_box $key]"
    foreach source {report edge met2} {
        if {![dict exists $listed $key $source]} { say "     $source: not listed"; continue }
        set names [dict get $listed $key $source]
        say "     $source, [llength $names] nets: [unit_line $names]"
    }
}
say ""

# Every net listed at a hot gcell
set hot_nets [dict create]
foreach key $hot_keys {
    dict for {source names} [dict get $listed $key] {
        foreach name $names { dict lappend hot_nets $name "[lsearch $hot_keys $key]:$source" }
    }
}
say "Nets at the hot gcells: unit served, kind, R repair buffer, C release change, from another unit; driver before repair and first loads"
foreach name [lsort -dictionary [dict keys $hot_nets]] {
    set class [dict get $class_of $name]
    say [format "  %-30s %-32s %-13s %s%s %-20s at %s" [plain $name] [dict get $class unit] [dict get $class kind] \
        [expr {[dict get $class repair] ? "R" : "-"}] [expr {[dict get $class changed] ? "C" : "-"}] \
        [dict get $class from] [join [lsort -unique [dict get $hot_nets $name]] " "]]
    say "      [dict get $class source] -> [dict get $class sinks]"
}
say ""

# Every net of the window for each listing
set window_names [dict create]
foreach key $window_keys {
    dict for {source names} [dict get $listed $key] {
        foreach name $names { dict set window_names $source $name 1 }
    }
}
set channel [open $release_dir/nets.tsv w]
puts $channel "net\tunit\tfrom\tkind\trepair\tchanged\tfanout\tsource\tsinks\thot\treport\tedge\tmet2"
foreach name [lsort -dictionary [dict keys $class_of]] {
    set class [dict get $class_of $name]
    set flags [lmap source {report edge met2} {expr {[dict exists $window_names $source $name] ? 1 : 0}}]
    set hot [expr {[dict exists $hot_nets $name] ? [join [lsort -unique [dict get $hot_nets $name]] " "] : "-"}]
    puts $channel [join [list [plain $name] [dict get $class unit] [dict get $class from] [dict get $class kind] \
        [dict get $class repair] [dict get $class changed] [dict get $class fanout] [dict get $class source] \
        [dict get $class sinks] $hot {*}$flags] \t]
}
close $channel

# Tallies of each hot gcell, of the hot gcells together and of the window
set channel [open $release_dir/summary.tsv w]
puts $channel "scope\tsource\tunit\tkind\tnets\trepair\tchanged\tcrossing\tsignals"
foreach source {report edge met2} {
    set hot_union [dict create]
    foreach key $hot_keys {
        if {![dict exists $listed $key $source]} continue
        set names [dict get $listed $key $source]
        foreach name $names { dict set hot_union $name 1 }
        dict for {row figures} [tally $names] { puts $channel [join [list $key $source $row {*}$figures] \t] }
    }
    dict for {row figures} [tally [dict keys $hot_union]] { puts $channel [join [list hot $source $row {*}$figures] \t] }
    if {[dict exists $window_names $source]} {
        dict for {row figures} [tally [dict keys [dict get $window_names $source]]] {
            puts $channel [join [list window $source $row {*}$figures] \t]
        }
    }
}
close $channel

proc tally_table {title names} {
    say "$title, [llength $names] nets (nets, with a repair buffer, at the release's own cells, from another unit, distinct drivers)"
    set rows [tally $names]
    foreach row [lsort [dict keys $rows]] {
        say [format "    %-34s %-13s %4d %4d %4d %4d %4d" {*}[split $row \t] {*}[dict get $rows $row]]
    }
}
foreach source {report edge met2} {
    if {![dict exists $window_names $source]} { say "Window, $source: not listed"; continue }
    set hot_union [dict create]
    foreach key $hot_keys {
        if {[dict exists $listed $key $source]} { foreach name [dict get $listed $key $source] { dict set hot_union $name 1 } }
    }
    tally_table "Hot gcells together, $source" [dict keys $hot_union]
    tally_table "Window, $source" [dict keys [dict get $window_names $source]]
}
say ""

say "Nets across each gcell row boundary of the window on the vertical layers, by guides"
set channel [open $release_dir/crossings.tsv w]
puts $channel "y	nets"
foreach line $row_lines {
    set count [expr {[dict exists $crossing $line] ? [dict size [dict get $crossing $line]] : 0}]
    puts $channel [format "%.1f\t%d" [um $line] $count]
    say [format "  y %7.1f  %4d" [um $line] $count]
}
close $channel
say ""

# ----------------------------------------------------------------------------
# Map data for the picture
# ----------------------------------------------------------------------------
# Every gcell of the window with its four layers' figures, and the macros
# and cells that overlap it.
set column0 [expr {max(0, [lsearch -sorted -integer -bisect $grid_x [expr {round($window_x0 * $dbu)}]])}]
set row0 [expr {max(0, [lsearch -sorted -integer -bisect $grid_y [expr {round($window_y0 * $dbu)}]])}]
set channel [open $release_dir/grid.tsv w]
puts $channel "x0\ty0\tx1\ty1\tmet1_used\tmet1_tracks\tmet2_used\tmet2_tracks\tmet3_used\tmet3_tracks\tmet4_used\tmet4_tracks"
for {set column $column0} {$column < [llength $grid_x] && [lindex $grid_x $column] < $window_x1 * $dbu} {incr column} {
    for {set row $row0} {$row < [llength $grid_y] && [lindex $grid_y $row] < $window_y1 * $dbu} {incr row} {
        set x0 [lindex $grid_x $column]
        set y0 [lindex $grid_y $row]
        set x1 [expr {$column + 1 < [llength $grid_x] ? [lindex $grid_x $column+1] : [[$block getDieArea] xMax]}]
        set y1 [expr {$row + 1 < [llength $grid_y] ? [lindex $grid_y $row+1] : [[$block getDieArea] yMax]}]
        set figures {}
        foreach layer $route_layers {
            lappend figures [expr {int([$grid getUsage $layer $column $row])}] [expr {int([$grid getCapacity $layer $column $row])}]
        }
        puts $channel [join [list [um $x0] [um $y0] [um $x1] [um $y1] {*}$figures] \t]
    }
}
close $channel

# Cells are also counted by unit in bands of five gcell rows, by the centre
set band_height [expr {5 * ([lindex $grid_y [expr {$row0 + 1}]] - [lindex $grid_y $row0])}]
set bands [dict create]
set channel [open $release_dir/cells.tsv w]
puts $channel "name\tunit\tkind\tx0\ty0\tx1\ty1"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] < $window_x0 || [um [$box xMin]] > $window_x1 || [um [$box yMax]] < $window_y0 || [um [$box yMin]] > $window_y1} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] ne "CORE"} {
        continue
    } elseif {[is_repair $inst] && [is_buffer $inst]} {
        set kind "repair buffer"
    } elseif {[matches_any [plain [$inst getName]] $change_cells]} {
        set kind changed
    } else {
        set kind cell
    }
    puts $channel [join [list [plain [$inst getName]] [unit_of $inst] $kind \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$kind ne "macro" && $centre >= [lindex $grid_y $row0] && $centre < round($window_y1 * $dbu)} {
        set band [expr {[lindex $grid_y $row0] + ($centre - [lindex $grid_y $row0]) / $band_height * $band_height}]
        set unit [expr {$kind eq "repair buffer" ? "repair buffer" : [unit_of $inst]}]
        dict incr bands "$band\t[expr {$unit eq "" ? "other" : $unit}]"
    }
}
close $channel

say "Cells of the window by unit and band of five gcell rows, by the centre"
set channel [open $release_dir/bands.tsv w]
puts $channel "y0\ty1\tunit\tcells"
foreach row [lsort -dictionary [dict keys $bands]] {
    lassign [split $row \t] band unit
    set text [format "%.1f\t%.1f\t%s\t%d" [um $band] [um [expr {$band + $band_height}]] $unit [dict get $bands $row]]
    puts $channel $text
    say [format "  y %7.1f to %7.1f  %-20s %4d" {*}[split $text \t]]
}
close $channel
say ""

set channel [open $release_dir/tables.txt w]
puts $channel [join $lines \n]
close $channel

# ----------------------------------------------------------------------------
# Both releases side by side
# ----------------------------------------------------------------------------
if {$beside eq ""} {
    puts "route_hot_gcells: release $release done, tables in $release_dir"
    exit 0
}

proc read_table {path} {
    if {![file readable $path]} { fail "missing $path" }
    set channel [open $path]
    set header [split [gets $channel] \t]
    set rows {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { fail "unparsed line in $path: $line" }
        set row [dict create]
        foreach field $header value $fields { dict set row $field $value }
        lappend rows $row
    }
    close $channel
    return $rows
}

set measured [file tail [file normalize $beside]]
set releases [list $measured $release]
set gcell_rows [dict create]
set summary_rows [dict create]
foreach name $releases folder [list $beside $release_dir] {
    foreach row [read_table $folder/gcells.tsv] { dict set gcell_rows $name [dict get $row box] $row }
    foreach row [read_table $folder/summary.tsv] {
        dict set summary_rows $name [dict get $row scope] [dict get $row source] "[dict get $row unit]\t[dict get $row kind]" \
            [list [dict get $row nets] [dict get $row repair] [dict get $row changed] [dict get $row crossing] [dict get $row signals]]
    }
}
foreach key $hot_keys {
    foreach name $releases {
        if {![dict exists $gcell_rows $name $key]} { fail "gcell $key missing from the tables of release $name" }
    }
}

proc listing_line {name scope source} {
    global summary_rows
    if {![dict exists $summary_rows $name $scope $source]} { return "not listed" }
    set units [dict create]
    set total 0
    dict for {row figures} [dict get $summary_rows $name $scope $source] {
        lassign [split $row \t] unit kind
        dict lappend units $unit "[lindex $figures 0] $kind"
        incr total [lindex $figures 0]
    }
    set parts {}
    foreach unit [lsort [dict keys $units]] { lappend parts "$unit [join [dict get $units $unit] {, }]" }
    return "$total nets: [join $parts {; }]"
}

set lines {}
say "Hot gcells of release $measured, release $measured beside release $release"
foreach key $hot_keys {
    say "  [lsearch $hot_keys $key]  [short_box $key]"
    foreach name $releases {
        set row [dict get $gcell_rows $name $key]
        set report [expr {[dict get $row report_over] eq "-" ? "not listed" : \
            "[dict get $row report_direction] capacity [dict get $row report_capacity] usage [dict get $row report_usage] over [dict get $row report_over]"}]
        say [format "     %-5s report %-42s database met2 %2s/%2s met4 %2s/%2s" $name $report \
            [dict get $row met2_used] [dict get $row met2_tracks] [dict get $row met4_used] [dict get $row met4_tracks]]
        if {[dict exists $summary_rows $name $key report]} { say "           report, [listing_line $name $key report]" }
        say "           edge,   [listing_line $name $key edge]"
        say "           met2,   [listing_line $name $key met2]"
    }
}
say ""

foreach {scope title} {hot "Hot gcells together" window "Window"} {
    say "$title by unit and kind, release $measured beside release $release (nets, with a repair buffer, at release $measured's own cells, from another unit)"
    set keys [list [list $measured report] [list $measured edge] [list $release edge] [list $measured met2] [list $release met2]]
    set columns [lmap key $keys {join $key " "}]
    say [format "    %-34s %-13s %s" unit kind [join [lmap column $columns {format "%-17s" $column}] ""]]
    set rows {}
    foreach key $keys {
        lassign $key name source
        if {[dict exists $summary_rows $name $scope $source]} { lappend rows {*}[dict keys [dict get $summary_rows $name $scope $source]] }
    }
    set sums [dict create]
    foreach row [lsort -unique $rows] {
        set text [format "    %-34s %-13s" {*}[split $row \t]]
        foreach key $keys column $columns {
            lassign $key name source
            if {[dict exists $summary_rows $name $scope $source $row]} {
                set figures [lrange [dict get $summary_rows $name $scope $source $row] 0 3]
                append text [format "%-17s" [format "%3d %3d %2d %2d" {*}$figures]]
                foreach index {0 1 2 3} { dict set sums $column $index [expr {([dict exists $sums $column $index] ? [dict get $sums $column $index] : 0) + [lindex $figures $index]}] }
            } else {
                append text [format "%-17s" [format "%3s %3s %2s %2s" - - - -]]
            }
        }
        say $text
    }
    set text [format "    %-34s %-13s" total ""]
    foreach column $columns {
        append text [format "%-17s" [format "%3d %3d %2d %2d" {*}[lmap index {0 1 2 3} {expr {[dict exists $sums $column $index] ? [dict get $sums $column $index] : 0}}]]]
    }
    say $text
    say ""
}

say "Nets across each gcell row boundary of the window on the vertical layers, release $measured beside release $release"
set crossings [dict create]
foreach name $releases folder [list $beside $release_dir] {
    foreach row [read_table $folder/crossings.tsv] { dict set crossings [dict get $row y] $name [dict get $row nets] }
}
foreach y [lsort -real [dict keys $crossings]] {
    say [format "    y %7.1f  %s" $y [join [lmap name $releases {
        format "%s %4s" $name [expr {[dict exists $crossings $y $name] ? [dict get $crossings $y $name] : "-"}]
    }] "   "]]
}
say ""

say "Cells of the window by unit and band of five gcell rows, release $measured beside release $release"
set counts [dict create]
foreach name $releases folder [list $beside $release_dir] {
    foreach row [read_table $folder/bands.tsv] {
        dict set counts "[dict get $row y0]\t[dict get $row y1]\t[dict get $row unit]" $name [dict get $row cells]
    }
}
foreach row [lsort -dictionary [dict keys $counts]] {
    set text [format "    y %7s to %7s  %-20s" {*}[split $row \t]]
    foreach name $releases {
        append text [format "  %s %4s" $name [expr {[dict exists $counts $row $name] ? [dict get $counts $row $name] : "-"}]]
    }
    say $text
}
say ""

set channel [open $out_dir/compare.txt w]
puts $channel [join $lines \n]
close $channel
puts "route_hot_gcells: releases $measured and $release done, tables in $out_dir"
