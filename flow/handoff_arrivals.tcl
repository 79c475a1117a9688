# ============================================================================
# handoff_arrivals.tcl  Reference pins of one mode's port budgets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# Every corner at once, each on its own extracted wires, so that the pin
# chosen for a clock lies near its mean arrival at all three.
set corners {slow typical fast}
read_libraries $corners
read_db $flow_dir/$::env(HANDOFF_STAGE).odb
foreach corner $corners {
    set corner_name [string map {sky130_fd_sc_hd__ {} .lib {}} [file tail $corner_lib($corner)]]
    read_spef -corner $corner $handoff_dir/${design_top}_$corner_name.spef
}

# The mode's constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# ----------------------------------------------------------------------------
# Reference pin of each clock
# ----------------------------------------------------------------------------
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {![dict exists $words -reference_pin]} {
        error "handoff_arrivals: $name has no propagated arrival at any register"
    }
    set pin [get_full_name [dict get $words -reference_pin]]
    dict set arrivals $name "-clock $name -reference_pin \[get_pins {$pin}\]"
    foreach corner $corners {
        puts [format "handoff_arrivals: %s %-8s mean arrival %.3f ns" $name $corner [mean_clock_arrival $name $corner]]
    }
    puts "handoff_arrivals: $name reference pin $pin"
}

set channel [open $handoff_dir/work/arrivals_$mode.tcl w]
dict for {name words} $arrivals {
    puts $channel [list $name $words]
}
close $channel
