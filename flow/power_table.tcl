# ============================================================================
# power_table.tcl  Power of a sign-off run by unit and kind
# ============================================================================
# Run as: tclsh flow/power_table.tcl INSTANCES.tsv [TITLE]
# Reads the instance table of sign-off's power check and prints one row
# for each unit with its macro, clock, flop and logic power in mW.

lassign $argv table_file title
if {$table_file eq "" || ![file readable $table_file]} {
    puts stderr "power_table: no instance table given or readable"
    exit 1
}

# Units by the first part of the instance path
set unit_names {
    u_segment_store       "segment store"
    g_slice               "segment correlators"
    u_energy_accumulator  "energy accumulator"
    u_fft16               "transform"
    u_coarse_detector     "coarse detector"
    u_capture_control     "capture control"
    u_peak_search         "peak search"
    u_format_despreader   "format despreader"
    u_result_stream       "result stream"
    u_apb_registers       "APB registers"
    u_sample_input        "sample input"
    u_sym_reset           "reset synchronizers"
    u_apb_reset           "reset synchronizers"
    u_apb_reset_sym       "reset synchronizers"
    u_status_reset        "reset synchronizers"
    u_status_sym_reset    "reset synchronizers"
}

# Cells that the layout adds, by name
set layout_names {
    {^(clock_|clkbuf_)}                                "clock tree"
    {^(rebuffer|load_slew|max_cap|hold|input|output|split|wire)[0-9]} "timing repair"
    {^remap[0-9]}                                      "timing repair"
    {^scan_enable_buffer_}                             "scan enable tree"
    {^spare_}                                          "spare cells"
    {^_[0-9]+_$}                                       "top level"
    {^(FILLER|ANTENNA|TAP|PHY|DECAP)_}                 "fill, taps and diodes"
}

proc unit_of {name} {
    global unit_names layout_names
    if {[regexp {^([A-Za-z0-9_]+)(\[[0-9]+\])?\.} $name -> head]} {
        if {[dict exists $unit_names $head]} { return [dict get $unit_names $head] }
        return ""
    }
    foreach {pattern unit} $layout_names {
        if {[regexp $pattern $name]} { return $unit }
    }
    return ""
}

proc kind_of {name cell} {
    if {[string match *sram* $cell]} { return macro }
    if {[regexp {__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)} $cell] || [regexp {^(clock_|clkbuf_)} $name]} { return clock }
    if {[regexp {__(df|sdf|edf|sedf|dl)} $cell]} { return flop }
    return logic
}

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
set kinds {macro clock flop logic}
set power [dict create]
set counts [dict create]
set unknown {}
set total 0.0
set channel [open $table_file]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts stderr "power_table: unexpected header in $table_file"
    exit 1
}
set rows 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        puts stderr "power_table: unparsed line: $line"
        exit 1
    }
    lassign $fields name cell - - - watts
    set unit [unit_of $name]
    if {$unit eq ""} {
        lappend unknown $name
        continue
    }
    dict incr counts $unit
    set key [list $unit [kind_of $name $cell]]
    dict set power {*}$key [expr {([dict exists $power {*}$key] ? [dict get $power {*}$key] : 0.0) + $watts * 1e3}]
    set total [expr {$total + $watts * 1e3}]
    incr rows
}
close $channel
if {[llength $unknown]} {
    puts stderr "power_table: [llength $unknown] instances of no known unit, first [lindex $unknown 0]"
    exit 1
}
if {$rows == 0} {
    puts stderr "power_table: no instance in $table_file"
    exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc cell {row kind} {
    if {![dict exists $row $kind]} { return "" }
    return [format %.2f [dict get $row $kind]]
}

set ordered [lsort -real -decreasing -index 1 [lmap unit [dict keys $power] {
    list $unit [tcl::mathop::+ 0.0 {*}[dict values [dict get $power $unit]]]
}]]
set rule "========================  ======  ======  ======  ======  ======  ======"
if {$title ne ""} { puts "$title\n" }
puts $rule
puts [format "%-24s  %6s  %6s  %6s  %6s  %6s  %6s" Unit Cells Macro Clock Flop Logic Total]
puts $rule
set sums [dict create]
foreach item $ordered {
    lassign $item unit unit_total
    set row [dict get $power $unit]
    puts [format "%-24s  %6d  %6s  %6s  %6s  %6s  %6.2f" $unit [dict get $counts $unit] \
        [cell $row macro] [cell $row clock] [cell $row flop] [cell $row logic] $unit_total]
    foreach kind $kinds {
        if {[dict exists $row $kind]} { dict set sums $kind [expr {([dict exists $sums $kind] ? [dict get $sums $kind] : 0.0) + [dict get $row $kind]}] }
    }
}
puts $rule
puts [format "%-24s  %6d  %6s  %6s  %6s  %6s  %6.2f" Total $rows \
    [cell $sums macro] [cell $sums clock] [cell $sums flop] [cell $sums logic] $total]
puts $rule
