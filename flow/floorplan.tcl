# ============================================================================
# floorplan.tcl  Outline, core rows and routing tracks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is fixed, so the netlist gives the utilization in it: the
# cell area as it will stand after the scan swap, grown by repair at
# placement, with the spare cells, and the taps' share of the free core.
source [file join [file dirname [info script]] spare_cells.tcl]
set cell_area 0.0
set scan_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}
set die_width $plan(die_width)
set die_height $plan(die_height)
set placed_area [expr {($cell_area + $scan_area) * $plan(placement_growth)}]
set spare_area [spare_area]
set free_area [plan_free_area $die_width $die_height]
set tap_area [expr {$plan(tap_share) * $free_area}]
set utilization [expr {($placed_area + $spare_area + $tap_area) / $free_area}]
puts [format "floorplan: die %.2f x %.2f um, fixed" $die_width $die_height]
puts [format "floorplan: cells %.0f um2, scan swap %+.0f um2, placement growth x%.2f, at placement %.0f um2" \
    $cell_area $scan_area $plan(placement_growth) $placed_area]
puts [format "floorplan: spare cells %.0f um2, taps %.0f um2 (%.1f%% of free core)" \
    $spare_area $tap_area [expr {100 * $plan(tap_share)}]]
puts [format "floorplan: free core %.0f um2, utilization %.1f%% (release 1.0 fixed the outline at %.0f%%)" \
    $free_area [expr {100 * $utilization}] [expr {100 * $plan(utilization)}]]
lassign $plan(core_margin) bottom top left right

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]] \
    -site      unithd

source $platform_dir/make_tracks.tcl

save_stage 1_floorplan
