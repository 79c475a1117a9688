# ============================================================================
# eco1_stage.tcl  ECO 1 on the routed release 1.0 database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco1_netlist.tcl]
source [file join [file dirname [info script]] eco1_edit.tcl]
set ::clock_tree_built 1

set eco_dir $flow_dir
set flow_dir $::env(RELEASE_FLOW_DIR)
load_scenes 14_eco
set flow_dir $eco_dir
set report_dir $flow_dir/reports
file mkdir $report_dir
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
# Both netlists are read; a register changes where one of its inputs other
# than the clock takes other values over random patterns than in the
# release's netlist. Patterns can miss a difference, so the proof of the
# final netlist against the new one is what shows the rest equal. The new
# logic is copied whole from the registers back, since equal patterns do
# not prove two nets equal.
read_netlist old $::env(RELEASE_NETLIST)
read_netlist new $::env(ECO_NETLIST)
set changed [changed_registers {*}]

set start_names [dict create]
foreach inst [[block] getInsts] { dict set start_names [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set plan_report [open $report_dir/eco1_plan.rpt w]
set changed_count 0
set new_count 0
foreach {cell kind} $changed {
    puts $plan_report "register  $kind  $cell"
    if {$kind eq "new"} { incr new_count } else { incr changed_count }
}
puts "eco1: $changed_count registers changed, $new_count new"

# Register pins whose values differ, with the database net each loses
set rewired {}
foreach {cell kind} $changed {
    if {$kind ne "changed"} continue
    set inst [db_inst $cell]
    if {$inst eq "NULL"} { error "eco1: register $cell is not in the database" }
    foreach {pin net} [register_inputs new $cell] {
        if {[net_value new $net] == [net_value old [netlist_pin_net old $cell $pin]]} continue
        lappend rewired $inst $pin $net
    }
}
puts "eco1: [expr {[llength $rewired] / 3}] register pins take new logic"

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# A new register takes the scan twin of its master, the clock net of the
# release register with the same clock that shares most of its name, and
# the scan enable of that register.
proc clock_reference {cell} {
    global new_registers_old
    set clock [net_value new [netlist_pin_net new $cell CLK]]
    set best ""
    set best_length -1
    foreach other [netlist_registers old] {
        if {[netlist_pin_net old $other CLK] eq ""} continue
        if {[net_value old [netlist_pin_net old $other CLK]] != $clock} continue
        set length 0
        while {$length < [string length $cell] && [string index $cell $length] eq [string index $other $length]} { incr length }
        if {$length > $best_length} {
            set best_length $length
            set best $other
        }
    }
    if {$best eq ""} { error "eco1: no release register shares the clock of $cell" }
    return [db_inst $best]
}

set added_cells {}
set removed_cells {}
set removed_fill {}
set refill {}
set new_registers {}
foreach {cell kind} $changed {
    if {$kind ne "new"} continue
    set reference [clock_reference $cell]
    set twin [scan_twin $new_cells($cell)]
    if {$twin eq ""} { error "eco1: $new_cells($cell) has no scan twin" }
    set inst [odb::dbInst_create [block] $twin [db_name $cell]]
    lappend added_cells $inst
    lappend new_registers $inst $reference
    [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
    [$inst findITerm SCE] connect [[$reference findITerm SCE] getNet]
    foreach {pin net} $new_pins($cell) {
        if {[[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
            set mapped($net) [output_net $inst $pin]
        }
    }
}

# ----------------------------------------------------------------------------
# Cone transfer
# ----------------------------------------------------------------------------
set start_pins [dict create]
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] { lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set start_pins [$net getName] [lsort $list]
}
global_route -start_incremental

set cut_nets {}
foreach {inst pin net} $rewired {
    set iterm [$inst findITerm $pin]
    lappend cut_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [mapped_net $net]
}
foreach {inst reference} $new_registers {
    set cell [plain_name $inst]
    foreach {pin net} [register_inputs new $cell] {
        [$inst findITerm $pin] connect [mapped_net $net]
    }
}

# Old cones: every cell that now drives nothing
set swept 0
foreach net [lsort -unique $cut_nets] {
    if {[catch {$net getName}]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr swept [sweep [$iterm getInst]] }
    }
}
puts "eco1: [llength $added_cells] cells added for the new logic, $swept cells removed"
set channel [open $report_dir/eco1_removed.txt w]
puts $channel [join [lsort $removed_cells] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# New registers join the chain of their clock reference, right behind it,
# so that none ends a chain.
# The scan input that a register's output reaches, through buffers that
# repair may have put on the net, or the scan output port at a chain's end
proc scan_successor {inst} {
    set nets [list [list [[$inst findITerm Q] getNet] 0]]
    set seen [dict create]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {!$inverted && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return [list port $chain $net] }
        }
        foreach iterm [$net getITerms] {
            if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} { return [list pin $iterm $net] }
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[repeater $cell]} {
                lappend nets [list [[$cell getFirstOutput] getNet] $inverted]
            } elseif {[regexp {__(inv|clkinv)_\d+$} [[$cell getMaster] getName]]} {
                lappend nets [list [[$cell getFirstOutput] getNet] [expr {!$inverted}]]
            }
        }
    }
    error "eco1: the output of [$inst getName] reaches no scan input"
}

proc chain_of {inst} {
    for {set step 0} {$step < 10000} {incr step} {
        lassign [scan_successor $inst] kind target
        if {$kind eq "port"} { return $target }
        set inst [$target getInst]
    }
    error "eco1: the chain through [$inst getName] does not end"
}

set added_to_chain [dict create]
set previous ""
foreach {inst reference} $new_registers {
    if {$previous eq "" || $previous ne $reference} {
        set tail $reference
        set previous $reference
    }
    lassign [scan_successor $tail] kind next next_net
    if {$kind ne "pin"} { error "eco1: [$tail getName] ends its chain" }
    [$inst findITerm SCD] connect $next_net
    $next disconnect
    $next connect [output_net $inst Q]
    dict incr added_to_chain [chain_of $inst]
    set tail $inst
}
puts "eco1: new registers by chain: $added_to_chain"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Sets of common gates and two scan flops with a tie cell of their own,
# spread over the height of every placeable column, for a later change in
# metal only. Every input is tied and every output open.
set spare_set {
    nand2_2 nand2_2 nor2_2 nor2_2 inv_2 and2_2 or2_2 xor2_1 mux2_2 a21oi_2 o21ai_2 buf_4
    sdfrtp_1 sdfxtp_1
}
set sets_per_column {correlator 4 store_read 3 write_middle 3 accumulator_read 3 write_east 3}
set die [[block] getDieArea]
set columns [plan_channels [microns [$die xMax]] [microns [$die yMax]]]
set spares {}
dict for {column sets} $sets_per_column {
    lassign [dict get $columns $column] x0 y0 x1 y1
    for {set index 0} {$index < $sets} {incr index} {
        set x [dbu [expr {($x0 + $x1) / 2.0}]]
        set y [dbu [expr {$y0 + ($y1 - $y0) * ($index + 0.5) / $sets}]]
        set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] spare_${column}_${index}_tie]
        set low [output_net $tie LO]
        set high [output_net $tie HI]
        lappend spares $tie $x $y
        set number 0
        foreach kind $spare_set {
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
            set inst [odb::dbInst_create [block] $master spare_${column}_${index}_[incr number]_$kind]
            foreach iterm [$inst getITerms] {
                if {[supply_pin $iterm] || [$iterm isOutputSignal]} continue
                $iterm connect [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? $high : $low}]
            }
            $inst setDoNotTouch 1
            lappend spares $inst $x $y
        }
        $tie setDoNotTouch 1
    }
}
puts "eco1: [expr {[llength $spares] / 3}] spare cells in [dict size $sets_per_column] columns"

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------
set pin_changes 0
dict for {name pins} $start_pins {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { incr pin_changes; continue }
    set list {}
    foreach iterm [$net getITerms] { lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    if {[lsort $list] ne $pins} { incr pin_changes }
}
set new_nets 0
foreach net [[block] getNets] {
    if {![dict exists $start_pins [$net getName]] && ![$net isSpecial]} { incr new_nets }
}
set placed_new [expr {[llength $added_cells] + [llength $spares] / 3}]
puts $plan_report "cells added for the logic   [llength $added_cells]"
puts $plan_report "spare cells                 [expr {[llength $spares] / 3}]"
puts $plan_report "cells removed               [llength $removed_cells]"
puts $plan_report "nets whose pins change      $pin_changes"
puts $plan_report "new nets                    $new_nets"
close $plan_report
puts "eco1: plan: [llength $added_cells] logic cells and [expr {[llength $spares] / 3}] spares added, [llength $removed_cells] cells removed, $pin_changes nets change pins, $new_nets new nets"
if {$plan_only} { exit }

# ----------------------------------------------------------------------------
# Placement in free sites
# ----------------------------------------------------------------------------
# Start cells stay where they are. New logic goes next to the cells it
# connects to; a cell that connects only to other new cells waits for them.
fill_runs
set pending $added_cells
set placed 0
set farthest 0.0
while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
        set centre [connection_centre $inst]
        if {$centre eq ""} { lappend waiting $inst; continue }
        set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? 1 : 0}]
        set farthest [expr {max($farthest, [place_in_fill $inst {*}$centre $pad])}]
        incr placed
    }
    # A cell on large nets alone, such as a synchronizer's first stage,
    # goes by those nets
    if {[llength $waiting] == [llength $pending]} {
        set inst [lindex $waiting 0]
        set centre [connection_centre $inst 100000]
        if {$centre eq ""} { error "eco1: [$inst getName] connects to no placed cell" }
        place_in_fill $inst {*}$centre
        incr placed
        set waiting [lrange $waiting 1 end]
    }
    set pending $waiting
}
foreach {inst x y} $spares {
    set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? 1 : 0}]
    place_in_fill $inst $x $y $pad
}
global_connect
puts "eco1: $placed cells placed, the farthest [format %.1f $farthest] um from its connections"

# ----------------------------------------------------------------------------
# Design rules of the new nets
# ----------------------------------------------------------------------------
# Repair sees only the new logic: every start cell and every net whose
# pins did not change is held. Buffers that it adds, and new cells that
# it makes larger, go into free sites like the rest.
set held_nets {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {![dict exists $start_pins $name]} continue
    set list {}
    foreach iterm [$net getITerms] { lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    if {[dict get $start_pins $name] ne [lsort $list]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_cells {}
set statuses {}
foreach inst [[block] getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    if {![dict exists $start_names [$inst getName]]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set sizes [dict create]
foreach inst $added_cells { dict set sizes $inst [[$inst getMaster] getName] }

estimate_parasitics -placement
repair_design

set repaired {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name] || [string match spare_* $name]} continue
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    if {[dict exists $sizes $inst] && [dict get $sizes $inst] eq [[$inst getMaster] getName]} continue
    lappend repaired $inst
}
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach {inst status} $statuses {
    if {![catch {$inst getName}]} { $inst setPlacementStatus $status }
}
set vacated [release_removed]
foreach inst $repaired {
    lassign [$inst getLocation] x y
    if {[dict exists $sizes $inst]} {
        release_span $inst
    } else {
        lappend added_cells $inst
    }
    place_in_fill $inst $x $y
}
puts "eco1: repair placed [llength $repaired] new or larger cells and removed $vacated"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_added [refill_gaps]
global_connect
puts "eco1: $fill_added fill cells placed again, [llength $removed_fill] removed"
set gaps [row_gaps]
if {[llength $gaps]} { error "eco1: [llength $gaps] short gaps without fill: [lrange $gaps 0 4]" }

# No start cell may have moved
set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name]} continue
    if {[dict get $start_names $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
if {[llength $moved]} { error "eco1: [llength $moved] start cells moved: [lrange $moved 0 4]" }
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed again from the
# incremental global routes; all other wires stay.
set touched 0
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set list {}
    foreach iterm [$net getITerms] { lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [lsort $list]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report_dir/eco1_drc.rpt -verbose 1 {*}$route_options

with_output_to_variable text { check_antennas }
if {![regexp {Found (\d+) net violations} $text -> antennas]} { error "eco1: no antenna count in the report" }
puts "eco1: $touched nets rerouted, $antennas antenna nets"
if {$antennas} {
    error "eco1: $antennas nets break the antenna rules"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
save_stage 15_eco1
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} \
    $flow_dir/15_eco1.v

# Scan chains of the release, with the registers each one gained
set channel [open $::env(RELEASE_FLOW_DIR)/scan_chains.txt r]
set chains [split [string trimright [read $channel]] "\n"]
close $channel
set channel [open $flow_dir/scan_chains.txt w]
foreach line $chains {
    if {[regexp {^chain (\d+) (\S+)\s+(\d+) flops, (.*)$} $line -> chain clock count rest]} {
        if {[dict exists $added_to_chain $chain]} { incr count [dict get $added_to_chain $chain] }
        set line [format "chain %d %-10s %d flops, %s" $chain $clock $count $rest]
    }
    puts $channel $line
}
close $channel

extract_scenes 15_eco1
puts "eco1: [format %.3f [sta::worst_slack -max]] ns setup, [format %.3f [sta::worst_slack -min]] ns hold on the extracted wires"
