# ============================================================================
# taps.tcl  Row cuts around macros and well taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_pins

# Rows are cut over the whole macro column: the y halo is the tallest
# corridor, so that no row, and no tap, is left in a corridor.
set die [[block] getDieArea]
set layout [plan_layout [microns [$die xMax]] [microns [$die yMax]]]
set corridor 0.0
foreach name {south middle north} {
    lassign [dict get $layout corridor_$name] low high
    set corridor [expr {max($corridor, $high - $low)}]
}
tapcell \
    -distance        $plan(tap_distance) \
    -tapcell_master  sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x    $plan(halo_x) \
    -halo_width_y    [expr {ceil($corridor)}] \
    -row_min_width   [expr {2 * $plan(tap_distance)}]

save_stage 4_taps
