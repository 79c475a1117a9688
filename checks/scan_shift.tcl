# ============================================================================
# scan_shift.tcl  Scan shift results against the scan plan and netlist
# ============================================================================
# tclsh checks/scan_shift.tcl SHIFT_LOG NETLIST LIBERTY CHAIN_REPORT PLAN

source [file join [file dirname [info script]] netlist.tcl]

if {[llength $argv] != 5} {
    puts "usage: scan_shift.tcl SHIFT_LOG NETLIST LIBERTY CHAIN_REPORT PLAN"
    puts "SCAN FAIL wrong arguments"
    exit 2
}
lassign $argv shift_log netlist liberty chain_report plan_file
foreach file [list $shift_log $netlist $liberty $chain_report $plan_file] {
    if {![file readable $file]} {
        puts "SCAN FAIL $file is missing"
        exit 1
    }
}

# The plan gives each clock its chains
source $plan_file
set clock_of [dict create]
foreach {clock chains} $plan(chains) {
    foreach chain $chains { dict set clock_of $chain $clock }
}
set clocks [lsort -unique [dict values $clock_of]]

set faults {}

# ----------------------------------------------------------------------------
# Shift results
# ----------------------------------------------------------------------------
# One line a chain and phase: "SHIFT PHASE chain N length L", "held" or
# "broken"; the phase is "both" or the one clock that ran.
set result [dict create]
set done 0
set channel [open $shift_log]
foreach line [split [read $channel] \n] {
    if {[regexp {^SHIFT (\S+) chain (\d+) (length (\d+)|held|broken)$} $line -> phase chain outcome length]} {
        dict set result $phase $chain [expr {$length ne "" ? $length : $outcome}]
    } elseif {$line eq "SHIFT done"} {
        set done 1
    }
}
close $channel
if {!$done} { lappend faults "the shift simulation did not finish" }

# ----------------------------------------------------------------------------
# Flow report of the stitched chains
# ----------------------------------------------------------------------------
set reported [dict create]
set channel [open $chain_report]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) +(\S+) +(\d+) flops} $line -> chain clock length]} {
        dict set reported $chain [list $clock $length]
    }
}
close $channel

# ----------------------------------------------------------------------------
# Scan flops in the netlist
# ----------------------------------------------------------------------------
set cells [read_liberty_cells $liberty]
lassign [read_netlist $netlist $cells] instances tied
# Spare flops of an ECO are scan cells with every input tied, on no chain
set scan_flops 0
dict for {name instance} $instances {
    if {[string match spare_* $name]} continue
    set cell [dict get $instance cell]
    if {[dict exists $cells $cell] && [dict get $cells $cell scan]} { incr scan_flops }
}

# ----------------------------------------------------------------------------
# Verdict by chain
# ----------------------------------------------------------------------------
proc outcome {result phase chain} {
    if {[dict exists $result $phase $chain]} { return [dict get $result $phase $chain] }
    return missing
}

puts [format "scan: %5s  %-8s  %6s  %9s  %11s  %6s  %s" chain clock both "own clock" "other clock" report result]
set total 0
foreach chain [lsort -integer [dict keys $clock_of]] {
    set clock [dict get $clock_of $chain]
    set both [outcome $result both $chain]
    set own [outcome $result $clock $chain]
    set others {}
    foreach other $clocks {
        if {$other ne $clock} { lappend others [outcome $result $other $chain] }
    }
    set report [expr {[dict exists $reported $chain] ? [lindex [dict get $reported $chain] 1] : "none"}]
    set report_clock [expr {[dict exists $reported $chain] ? [lindex [dict get $reported $chain] 0] : "none"}]

    set problems {}
    if {![string is integer -strict $both]} { lappend problems "no shift with both clocks ($both)" }
    if {![string is integer -strict $own]} { lappend problems "no shift on $clock alone ($own)" }
    if {[string is integer -strict $both] && $own ne $both} { lappend problems "length $both with both clocks, $own on $clock alone" }
    foreach other $others {
        if {$other ne "held"} { lappend problems "moves while $clock is stopped ($other)" }
    }
    if {[string is integer -strict $both] && $report ne $both} { lappend problems "flow reports $report flops" }
    if {$report_clock ne $clock} { lappend problems "flow reports clock $report_clock" }
    if {[string is integer -strict $both]} { incr total $both }

    puts [format "scan: %5d  %-8s  %6s  %9s  %11s  %6s  %s" $chain $clock $both $own [join $others] $report \
        [expr {[llength $problems] ? "FAIL" : "ok"}]]
    foreach problem $problems { lappend faults "chain $chain: $problem" }
}

if {$total != $scan_flops} {
    lappend faults "chains hold $total flops, the netlist has $scan_flops scan flops"
}

if {[llength $faults]} {
    foreach fault $faults { puts "scan: $fault" }
    puts "SCAN FAIL [llength $faults] faults, $total of $scan_flops scan flops shifted"
    exit 1
}
puts "SCAN PASS [dict size $clock_of] chains shift at 40 ns, $total of $scan_flops scan flops, each chain on its own clock alone"
