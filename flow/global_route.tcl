# ============================================================================
# global_route.tcl  Global routes, repair on them and antenna diodes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_scenes 10_clock_tree

set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on met1 to met4; met5 carries only the supply straps and
# belongs to the top above them. Capacity is cut by 5% on met1, 15% on
# met2, 5% on met3 and 10% on met4. With cuts of 45%, 35% and 10% the
# global routes overflowed by 540 tracks at the mouths of the inner gaps,
# and the detailed router still closed with no violation in its fifth pass
# (run 32), so those cuts were held to be too deep. At 15% on met1 and 10%
# on met3 a gcell edge at the mouth of the east inner gap, below the middle
# east macro, stayed one or two tracks over (runs 44 and 45), and with 10%
# on met1 the same edge stayed one track over once the netlist lost its _0
# cells (run 51).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.10

# The clock trunk keeps to met4 with its own rule of double width and
# spacing.
set trunk_nets {}
foreach net [[block] getNets] {
    if {[string match clock_trunk_* [$net getName]]} { lappend trunk_nets [$net getName] }
}
keep_to_layer met4 $trunk_nets

# ----------------------------------------------------------------------------
# Repair on first routes
# ----------------------------------------------------------------------------
# Slew, load and timing are repaired on the routed wires, in both modes at
# both corners, and the routes of the changed nets follow.
global_route -allow_congestion -congestion_report_file $report_dir/global_route_first.rpt -verbose
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -hold -hold_margin 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Final routes
# ----------------------------------------------------------------------------
# The repaired placement is routed afresh. Where too many gcells stay over
# capacity, the cells within 15 um of them (30 um in the second round) get
# two free sites on each side and are made legal again, and the design is
# routed once more, up to three times.
proc congested_boxes {report reach} {
    if {![file exists $report]} { return {} }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set boxes {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        lappend boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    return $boxes
}

proc cells_in {boxes} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set x [microns $x]
        set y [microns $y]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend found [$inst getName]; break }
        }
    }
    return $found
}

# The capacities above are cut for the detailed router's losses. Gcell
# edges left a few tracks over that cut closed in detailed routing with no
# violation on this floorplan: 40 edges by two tracks (run 100), 99 by
# three (run 147) and 169 by three, nearly all at the north mouth of the
# accumulator's read channel (run 198), so up to 180 such edges pass; more
# edges, or an edge further over, get the spreading rounds and then stop
# the flow. On this floorplan each spreading round added edges over (runs
# 100, 110, 145 and 197), so a passing route is kept.
proc route_overflow {report} {
    set worst 0
    if {[file exists $report]} {
        set channel [open $report r]
        foreach {- over} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
            set worst [expr {max($worst, $over)}]
        }
        close $channel
    }
    return $worst
}

set congestion $report_dir/global_route_congestion.rpt
for {set round 1} {1} {incr round} {
    file delete -force $congestion
    global_route -allow_congestion -congestion_report_file $congestion -congestion_iterations 100 -verbose
    set boxes [congested_boxes $congestion [expr {15.0 * $round}]]
    set worst [route_overflow $congestion]
    puts "global_route: round $round, [llength $boxes] gcell edges over the cut capacity, by $worst tracks at most"
    if {([llength $boxes] <= 180 && $worst <= 3) || $round == 3} break
    set crowded [cells_in $boxes]
    set_placement_padding -instances [get_cells $crowded] -left 2 -right 2
    detailed_placement
    puts "global_route: [llength $crowded] cells spread around the crowded gcells"
}
if {[llength $boxes] > 180 || $worst > 3} {
    error "global_route: the routes overflow; see $congestion"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes with 30% margin below the ratio, so that the detailed routes,
# which differ from the guides, still pass.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 {*}$antenna_options
check_placement -verbose
check_antennas

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_limits.rpt
puts [format "global_route: WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area

save_stage 11_global_route
write_guides $flow_dir/11_global_route.guide
