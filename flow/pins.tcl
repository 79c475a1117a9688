# ============================================================================
# pins.tcl  Port edges by interface
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set channels [plan_channels $die_width $die_height]
set layout [plan_layout $die_width $die_height]

proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [[block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $found]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Symbol clock and reset at the north-east corner, from the clock generator
set corner [expr {$die_width - 60.0}]
set_io_pin_constraint -pin_names [ports {sym_clk sym_rst_n}] \
    -region top:$corner-[expr {$die_width - 20.0}]

# APB on the west half of the north edge, centred on the store read
# channel, at whose north end the APB registers settle
lassign [dict get $channels store_read] x0 y0 x1 y1
set apb [ports {apb_*}]
set_io_pin_constraint -pin_names $apb -region top:[expr {$x0 - 60.0}]-[expr {$x1 + 60.0}]
set_io_pin_constraint -pin_names $apb -group -order

# Samples at the centre of the west edge, beside the input stage
set middle [expr {$die_height / 2.0}]
set samples [ports {sample_valid sample_i* sample_q*}]
set_io_pin_constraint -pin_names $samples \
    -region left:[expr {$middle - 60.0}]-[expr {$middle + 60.0}]
set_io_pin_constraint -pin_names $samples -group -order

# Results on the east edge, level with the middle corridor, through which
# they cross the east accumulator column
lassign [dict get $layout corridor_middle] low high
set centre [expr {($low + $high) / 2.0}]
set results [ports {detect_strobe result_valid result_ready result_data*}]
set_io_pin_constraint -pin_names $results -region right:[expr {$centre - 70.0}]-[expr {$centre + 70.0}]
set_io_pin_constraint -pin_names $results -group -order

# Test ports on the south edge
set test [ports {scan_* test_mode}]
set_io_pin_constraint -pin_names $test \
    -region bottom:[expr {$die_width / 2.0 - 400.0}]-[expr {$die_width / 2.0 + 400.0}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
