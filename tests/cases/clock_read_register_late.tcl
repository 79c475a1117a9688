# ============================================================================
# clock_read_register_late.tcl  Clock damage: one read register 0.5 ns late
# ============================================================================

set register [lindex [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*df*" *read_data*] 0]
set pin [get_pins [get_full_name $register]/CLK]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
foreach corner {slow typical fast} {
    set_assigned_delay -net -scene $corner -from $driver -to $pin 0.5
}
