# ============================================================================
# eco2_route.tcl  ECO 2 nets routed with every other net held
# ============================================================================
# The router rips up and moves neighbouring nets and clock trunks on a
# routed database, whatever their wire type. This scratch session reads
# the patched DEF, turns every other net into special wiring with the same
# shapes, so that the router sees it as fixed metal, and routes only the
# nets of the edits on met1 to met3. Its DEF serves only for their wiring.

source [file join [file dirname [info script]] common.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/15_eco2_patched.def

set report_dir $flow_dir/reports
set channel [open $report_dir/eco2_nets.txt r]
set planned [split [string trim [read $channel]] "\n"]
close $channel
foreach name $planned {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "eco2_route: no net $name in the patched DEF" }
    if {[$net getWire] ne "NULL"} { error "eco2_route: $name still has its release wire" }
}

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------
# Each wire segment and via of a held net becomes a special box of the same
# shape, and the net is marked special, which the router leaves alone.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {![$shape isVia]} {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set extent [$via getBBox]
            odb::dbSBox_create $special $via \
                [expr {[$box xMin] - [$extent xMin]}] [expr {[$box yMin] - [$extent yMin]}] NONE
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
set held_wired 0
foreach net [[block] getNets] {
    if {[$net getName] in $planned || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { incr held_wired }
    set ::held_nets([$net getName]) 1
    hold_net $net
    incr held
}
puts "eco2_route: $held nets held as special wiring, $held_wired of them with wires; [llength $planned] nets to route"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# The release's layer adjustments, and its router options, which cure an
# antenna by a metal bridge; no diode can be added. The nets stay off met4,
# which carries the APB clock trunks beside the APB logic: routed on met4
# they added 9 ps at ss to the APB port registers' clock arrival through
# coupling (run 183), against none on met1 to met3 (run 184).
set_routing_layers -signal met1-met3 -clock met3-met4
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $report_dir/eco2_global_route.rpt -verbose

set drc_report $report_dir/eco2_detailed_route_drc.rpt
file delete -force $drc_report
detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer    met3 \
    -output_drc           $drc_report \
    -verbose              1 \
    {*}$route_options

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
set antennas [check_antennas]
set unrouted {}
set lengths {}
foreach name $planned {
    set net [[block] findNet $name]
    if {[$net getWire] eq "NULL"} { lappend unrouted $name; continue }
    set layers [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    set length 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set box [$shape getBox]
        set span [expr {max([$box dx], [$box dy])}]
        set length [expr {$length + $span}]
        dict incr layers [[$shape getTechLayer] getName] $span
    }
    set layer_list {}
    dict for {layer span} $layers { lappend layer_list [format "%s %.1f" $layer [microns $span]] }
    puts [format "eco2_route: %-28s %7.1f um of wire (%s)" $name [microns $length] [join $layer_list ", "]]
}
puts "eco2_route: $markers violations left, $antennas antenna violations, [llength $unrouted] nets unrouted $unrouted"
if {$markers || $antennas || [llength $unrouted]} {
    error "eco2_route: the planned nets did not route clean"
}

# The held shapes are taken off again before the DEF is written: DEF can
# not express a special box of odd width in both directions, and only the
# routed nets' entries are read from this DEF.
foreach net [[block] getNets] {
    if {[$net getName] in $planned || ![info exists ::held_nets([$net getName])]} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $flow_dir/15_eco2_scratch.def
