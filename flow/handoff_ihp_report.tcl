#!/usr/bin/env tclsh
# ============================================================================
# handoff_ihp_report.tcl  Cells, area and macros of the IHP reference netlist
# ============================================================================

set usage "usage: handoff_ihp_report.tcl -top NAME -netlist FILE -liberty FILE ?-liberty FILE ...?\
    ?-synthesis_script FILE? ?-constraints FILE? -output FILE"

set top ""
set netlist ""
set liberty_files {}
set synthesis_script ""
set constraints ""
set output ""
set options $argv
while {[llength $options]} {
    set options [lassign $options option value]
    switch -- $option {
        -top              { set top $value }
        -netlist          { set netlist $value }
        -liberty          { lappend liberty_files $value }
        -synthesis_script { set synthesis_script $value }
        -constraints      { set constraints $value }
        -output           { set output $value }
        default {
            puts stderr "handoff_ihp_report: unknown option $option\n$usage"
            exit 2
        }
    }
}
if {$top eq "" || $netlist eq "" || ![llength $liberty_files] || $output eq ""} {
    puts stderr $usage
    exit 2
}

proc fail {message} {
    puts stderr "handoff_ihp_report: $message"
    exit 1
}

proc slurp {path} {
    if {![file isfile $path] || ![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
# Only the library header and the cell groups are read: each cell's area
# and whether it holds a flop, a latch, an integrated clock gate or a
# memory. A flop inside a scan flop's test_cell group lies one level deeper
# and is not counted again.
set libraries {}
array set cell_area {}
array set cell_kind {}
array set cell_library {}

foreach path $liberty_files {
    regsub -all {/\*.*?\*/} [slurp $path] {} text
    set depth 0
    set library ""
    set cell ""
    set header [dict create]
    set cell_count 0
    foreach line [split $text \n] {
        if {$depth == 0 && [regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set library $name
        } elseif {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_kind($cell) logic
            set cell_library($cell) $library
            incr cell_count
        } elseif {$depth == 1 && [regexp {^\s*(nom_process|nom_voltage|nom_temperature|default_operating_conditions)\s*:\s*"?([^";]+?)"?\s*;} $line -> key value]} {
            dict set header $key $value
        } elseif {$depth == 1 && [regexp {^\s*operating_conditions\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            dict lappend header operating_conditions $name
        } elseif {$depth == 2 && $cell ne ""} {
            if {[regexp {^\s*area\s*:\s*([-+0-9.eE]+)\s*;} $line -> value]} {
                set cell_area($cell) $value
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                set cell_kind($cell) "clock gate"
            } elseif {[regexp {^\s*memory\s*\(} $line]} {
                set cell_kind($cell) macro
            } elseif {[regexp {^\s*ff\s*\(} $line] && $cell_kind($cell) eq "logic"} {
                set cell_kind($cell) flop
            } elseif {[regexp {^\s*latch\s*\(} $line] && $cell_kind($cell) eq "logic"} {
                set cell_kind($cell) latch
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth < 2} { set cell "" }
        if {$depth < 0} { fail "unbalanced braces in $path" }
    }
    if {$library eq ""} { fail "no library group in $path" }
    if {$cell_count == 0} { fail "no cells in $path" }
    foreach key {nom_process nom_voltage nom_temperature} {
        if {![dict exists $header $key]} { fail "no $key in $path" }
    }
    dict set header file $path
    dict set header cells $cell_count
    dict set libraries $library $header
}

foreach cell [array names cell_kind] {
    if {![info exists cell_area($cell)]} { fail "cell $cell has no area in $cell_library($cell)" }
}

# Same libraries as the synthesis
if {$synthesis_script ne ""} {
    set read_files {}
    foreach line [split [slurp $synthesis_script] \n] {
        if {[regexp {^\s*read_liberty\s+(\S+)} $line -> path]} {
            lappend read_files [file tail $path]
        }
    }
    set given_files {}
    foreach path $liberty_files { lappend given_files [file tail $path] }
    if {[lsort $read_files] ne [lsort $given_files]} {
        fail "synthesis reads [lsort $read_files], the report was given [lsort $given_files]"
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# A flat structural netlist: every statement that is not a declaration or
# an assignment is a cell instance, its type first and its name second.
set text [slurp $netlist]
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
regsub -all {\(\*.*?\*\)} $text {} text
regsub -all -line {^\s*`.*$} $text {} text

set modules {}
array set count {}
array set instances {}
set instance_count 0
set declarations {input output inout wire reg tri supply0 supply1 assign parameter localparam defparam}
foreach statement [split $text \;] {
    regsub {^(\s*endmodule\M)+} $statement {} statement
    if {[string trim $statement] eq ""} continue
    if {[regexp {^\s*([a-z0-9]+)\M} $statement -> first] && $first in $declarations} continue
    if {![regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $statement -> first second]} {
        fail "cannot read the statement [string range [string trim $statement] 0 80]"
    }
    if {$first eq "module"} {
        lappend modules $second
        continue
    }
    if {![info exists cell_kind($first)]} {
        fail "instance $second is of $first, which no Liberty view holds"
    }
    incr count($first)
    if {$cell_kind($first) in {"clock gate" macro}} {
        lappend instances($first) [string trimleft $second \\]
    }
    incr instance_count
}

if {$top ni $modules} { fail "$netlist defines no module $top" }
if {[llength $modules] != 1} { fail "$netlist is not flat: modules [join $modules {, }]" }
if {$instance_count == 0} { fail "$netlist holds no cells" }

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
set kinds {flop latch "clock gate" macro logic}
foreach kind $kinds {
    set kind_count($kind) 0
    set kind_area($kind) 0.0
}
set total_area 0.0
foreach cell [array names count] {
    set area [expr {$count($cell) * $cell_area($cell)}]
    set total_area [expr {$total_area + $area}]
    incr kind_count($cell_kind($cell)) $count($cell)
    set kind_area($cell_kind($cell)) [expr {$kind_area($cell_kind($cell)) + $area}]
}
set standard_count [expr {$instance_count - $kind_count(macro)}]
set standard_area [expr {$total_area - $kind_area(macro)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set corners {}
dict for {library header} $libraries {
    lappend corners [format "%s V, %s C, process %s" [dict get $header nom_voltage] \
        [dict get $header nom_temperature] [dict get $header nom_process]]
}
set corners [lsort -unique $corners]

# Mode by the case analysis on scan_en
set mode "mode not stated"
if {$constraints ne "" &&
    [regexp {set_case_analysis\s+([01])\s+\[get_ports\s+\{?scan_en\}?\]} [slurp $constraints] -> value]} {
    set mode [expr {$value ? "shift mode, scan_en held at 1" : "functional mode, scan_en held at 0"}]
}

set lines {}
proc line {{text ""}} { lappend ::lines $text }
proc figure {label cells area} {
    line [format "  %-24s %8d  %14.3f" $label $cells $area]
}

line "IHP SG13G2 reference synthesis of $top"
line "Generated by flow/handoff_ihp_report.tcl from the netlist and the Liberty views below"
line
line "Top           $top"
line "Netlist       [file tail $netlist], flat"
if {$synthesis_script ne ""} { line "Synthesis     $synthesis_script" }
if {$constraints ne ""} { line "Constraints   $constraints, $mode" }
if {[llength $corners] == 1} {
    line "Corner        [lindex $corners 0], in every library"
} else {
    line "Corner        libraries at different corners, [join $corners { and }]"
}
dict for {library header} $libraries {
    set conditions $library
    if {[dict exists $header default_operating_conditions]} {
        set conditions [dict get $header default_operating_conditions]
    } elseif {[dict exists $header operating_conditions]} {
        set conditions [lindex [dict get $header operating_conditions] 0]
    }
    set cells [dict get $header cells]
    line "Library       $library, $cells cell[expr {$cells == 1 ? "" : "s"}]"
    set path [dict get $header file]
    if {[info exists ::env(PDK_ROOT)] && [string first $::env(PDK_ROOT)/ $path] == 0} {
        set path "\$PDK_ROOT/[string range $path [string length $::env(PDK_ROOT)/] end]"
    }
    line "  File        $path"
    line [format "  Conditions  %s at %s V, %s C, process %s" $conditions [dict get $header nom_voltage] \
        [dict get $header nom_temperature] [dict get $header nom_process]]
}
line "Area          square micrometres, from each cell's Liberty area"
line

line "Summary"
line [format "  %-24s %8s  %14s" "" cells area]
figure "All cells" $instance_count $total_area
figure "Standard cells" $standard_count $standard_area
figure "SRAM macros" $kind_count(macro) $kind_area(macro)
figure "Flops" $kind_count(flop) $kind_area(flop)
figure "Latches" $kind_count(latch) $kind_area(latch)
figure "Clock gates" $kind_count(clock gate) $kind_area(clock gate)
figure "Other standard cells" $kind_count(logic) $kind_area(logic)
line

foreach {kind title} {"clock gate" "Clock gate cells" macro "SRAM macros"} {
    line $title
    set found 0
    foreach cell [lsort [array names count]] {
        if {$cell_kind($cell) ne $kind} continue
        set found 1
        line [format "  %-34s %5d instances, %s" $cell $count($cell) $cell_library($cell)]
        foreach name [lsort -dictionary $instances($cell)] {
            line "    $name"
        }
    }
    if {!$found} { line "  none" }
    line
}

line "Cells by type"
line [format "  %-34s %-10s %8s  %12s  %14s  %6s" cell kind count "cell area" area share]
foreach cell [lsort [array names count]] {
    set area [expr {$count($cell) * $cell_area($cell)}]
    line [format "  %-34s %-10s %8d  %12.4f  %14.3f  %5.2f%%" $cell $cell_kind($cell) $count($cell) \
        $cell_area($cell) $area [expr {100.0 * $area / $total_area}]]
}
line [format "  %-34s %-10s %8d  %12s  %14.3f  %5.2f%%" total "" $instance_count "" $total_area 100.0]

file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.tmp $output
puts [format "handoff_ihp_report: %s, %d cells, area %.1f um2, %d flops, %d clock gates, %d SRAM macros" \
    $output $instance_count $total_area $kind_count(flop) $kind_count(clock gate) $kind_count(macro)]
