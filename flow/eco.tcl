# ============================================================================
# eco.tcl  Last setup, hold, slew and antenna repairs on the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_scenes 13_finish

set report_dir $flow_dir/reports
file mkdir $report_dir
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------------
# Violations on the extracted wires
# ----------------------------------------------------------------------------
proc violations {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits 0
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach check {max_slew max_capacitance max_fanout} {
            with_output_to_variable text { report_check_types -$check -violators -scene $scene }
            incr limits [regexp -all -line {\(VIOLATED\)} $text]
        }
    }
    with_output_to_variable text { check_antennas }
    regexp {Found (\d+) net violations} $text -> antennas
    return [dict create setup $setup hold $hold limits $limits antennas $antennas]
}

extract_scenes 13_finish
set before [violations]
puts "eco: before [dict get $before setup] ns setup, [dict get $before hold] ns hold, [dict get $before limits] limit violations, [dict get $before antennas] antenna nets"
set needed [expr {[dict get $before setup] < 0 || [dict get $before hold] < 0
    || [dict get $before limits] > 0 || [dict get $before antennas] > 0}]

# ----------------------------------------------------------------------------
# SRAM clk1 buffers
# ----------------------------------------------------------------------------
# Each clk1 buffer of a free macro stands at its pin, so the read leaf
# that feeds it drives the wire to the pin. Where that leaf is a copy of
# a clock gate, sign-off read 0.18 ns of slew at the typical corner on
# the leaf's eight registers, against its 0.15 ns; such a buffer moves
# beside its leaf and drives the wire itself. A gated macro's clk1 has a
# gate copy of its own at the pin and stays.
set moved 0
set clock_moves {}
foreach inst [[block] getInsts] {
    if {![string match clock_read_*_clk1 [$inst getName]] || [$inst findITerm A] eq "NULL"} continue
    set leaf [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    if {![string match *__sdlclkp_* [[$leaf getMaster] getName]]} continue
    lappend clock_moves $inst [$leaf getLocation]
    incr moved
}
puts "eco: $moved clk1 buffers to stand beside their leaves"
if {$moved} { set needed 1 }

# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------
# The read leaves take every register from some leaves of the tree
# builder and from some copies of the accumulator's clock gate, and
# repair can leave a buffer behind. Every buffer, inverter, delay cell or
# clock gate without a load comes out, and any cell above it left without
# a load after it, delay cells on trunk nets included; a net that loses a
# pin is routed again. The spare cells keep their open outputs.
proc idle_cells {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {![regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        lappend found $inst
    }
    return $found
}
set idle [llength [idle_cells]]
puts "eco: $idle cells drive nothing"
if {$idle} { set needed 1 }

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Each net whose pins changed or moved loses its wires and is routed again
# from incremental global routes; all other wires stay.
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

if {$needed} {
    remove_fillers
    set old_pins [net_pins]
    global_route -start_incremental
    foreach {inst location} $clock_moves {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    set removed 0
    while {[llength [set idle [idle_cells]]]} {
        foreach inst $idle {
            set net [[$inst getFirstOutput] getNet]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "eco: $removed cells without a load removed"
    repair_design -case_ports
    repair_timing -setup -hold -hold_margin 0.05
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $pins} continue
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 {*}$antenna_options
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $report_dir/eco_drc.rpt -verbose 1 {*}$route_options
    filler_placement $fill_cells
    global_connect
    puts "eco: $touched nets rerouted"
} else {
    puts "eco: nothing to repair"
}

# Every cell but the spares must drive a load; the final netlist keeps
# none that does not.
set unloaded {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set loaded 1 }
    }
    if {$outputs && !$loaded} { lappend unloaded [$inst getName] }
}
puts "eco: [llength $unloaded] cells without a load [lrange $unloaded 0 9]"
if {[llength $unloaded]} {
    error "eco: cells without a load remain"
}

save_stage 14_eco

if {$needed} {
    extract_scenes 14_eco
    set after [violations]
    puts "eco: after [dict get $after setup] ns setup, [dict get $after hold] ns hold, [dict get $after limits] limit violations, [dict get $after antennas] antenna nets"
}
