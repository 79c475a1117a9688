# ============================================================================
# place_report.tcl  Timing by unit and congestion of the placed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 9_place

set report_dir $flow_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 40 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Worst endpoint of each unit, by the first part of the register's name
set unit_worst [dict create]
set unit_count [dict create]
foreach pin [sta::all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e29} continue
    set unit [lindex [split [get_full_name $pin] .] 0]
    if {[string match g_slice* $unit]} { set unit g_slice }
    if {![dict exists $unit_worst $unit] || $slack < [dict get $unit_worst $unit]} {
        dict set unit_worst $unit $slack
    }
    if {$slack < 0} { dict incr unit_count $unit }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $plan(macro_master)"] -filter "direction == input"] {
    if {[string match clk* [get_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e29} continue
    set unit "[lindex [split [get_full_name $pin] .] 0] (SRAM pins)"
    if {![dict exists $unit_worst $unit] || $slack < [dict get $unit_worst $unit]} {
        dict set unit_worst $unit $slack
    }
}

set summary [open $report_dir/place_summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow corner, ideal clocks)" $wns $tns $hold]
puts $summary "worst setup slack by unit (negative endpoints):"
foreach {unit slack} [lsort -stride 2 -index 1 -real [dict get $unit_worst]] {
    set count [expr {[dict exists $unit_count $unit] ? [dict get $unit_count $unit] : 0}]
    puts $summary [format "  %-40s %8.3f ns  (%d)" $unit $slack $count]
}

# Slews at the SRAM address and mask pins, whose view asks for 0.04 ns
set worst_slew 0.0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $plan(macro_master)"] -filter "direction == input"] {
    if {![regexp {^(addr[01]|wmask0)} [get_name $pin]]} continue
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $summary [format "slowest SRAM address or mask slew %.3f ns" $worst_slew]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set cells 0
set area 0.0
set units [[block] getDbUnitsPerMicron]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts $summary [format "standard cells %d, area %.0f um2" $cells $area]

# Cell area by unit, taps, spares and the top level's own cells apart
set unit_area [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [plain_name $inst]
    if {[string match spare_* $name]} {
        set unit spares
    } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
        set unit taps
    } elseif {[regexp {^(u_[a-z0-9_]+|g_slice)} $name -> unit]} {
    } else {
        set unit "top level"
    }
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set units_report [open $report_dir/place_units.rpt w]
foreach {unit cell_area} [lsort -stride 2 -index 1 -real -decreasing $unit_area] {
    puts $units_report [format "%-24s %10.0f um2" $unit $cell_area]
}
close $units_report

# ----------------------------------------------------------------------------
# Nets across the macro columns
# ----------------------------------------------------------------------------
# A net with pins on both sides of a macro column crosses it in one of the
# column's three corridors. The demand of each column is set against the
# horizontal tracks of its corridors on met1 and met3; the corridors hold
# no rows, so met1 carries no rails there.
set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set layout [plan_layout $die_width $die_height]
set corridor_height 0.0
foreach name {south middle north} {
    lassign [dict get $layout corridor_$name] low high
    set corridor_height [expr {$corridor_height + $high - $low}]
}
set capacity [expr {int($corridor_height / 0.34) + int($corridor_height / 0.68)}]
puts $summary "nets across the macro columns (demand / horizontal tracks on met1 and met3 in its corridors):"
foreach {name kind size} $plan(columns) {
    if {$kind ne "macros"} continue
    lassign [dict get $layout column_$name] x0 x1
    set demand 0
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            set x [microns [lindex [[$iterm getInst] getLocation] 0]]
            if {$x < $x0} { set west 1 } elseif {$x > $x1} { set east 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [microns [$box xMin]]
            if {$x < $x0} { set west 1 } elseif {$x > $x1} { set east 1 }
        }
        if {$west && $east} { incr demand }
    }
    puts $summary [format "  %-18s x %6.1f to %6.1f um  %4d / %d" $name $x0 $x1 $demand $capacity]
}

# ----------------------------------------------------------------------------
# Congestion by global route
# ----------------------------------------------------------------------------
# The same capacity as the global routing stage
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.10
with_output_to_variable route_log {
    global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
}
puts $route_log
puts $summary "global route (capacity after adjustment, overflow as max H / max V / total):"
set final [string first "Final congestion report" $route_log]
foreach line [split [string range $route_log $final end] \n] {
    if {[regexp {^(met\d|Total)\s} $line] || [regexp {GRT-90(09|10|11|12)} $line]} { puts $summary "  $line" }
}
close $summary

puts "place_report: [format {WNS %.3f TNS %.3f hold %.3f} $wns $tns $hold]"
