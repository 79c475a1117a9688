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
# Cell area as it will stand after the scan swap, which the outline must
# hold at the plan's utilization.
set cell_area 0.0
set scan_area 0.0
set units [[block] getDbUnitsPerMicron]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $units / $units - $area}]
    }
}
set placed_area [expr {($cell_area + $scan_area) * $plan(placement_growth)}]
lassign [plan_outline $placed_area] die_width die_height
lassign $plan(core_margin) bottom top left right
puts [format "floorplan: cells %.0f um2, scan swap %.0f um2, at placement %.0f um2, die %.2f x %.2f um" \
    $cell_area $scan_area $placed_area $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]] \
    -site      unithd

source $platform_dir/make_tracks.tcl

save_stage 1_floorplan
