# ============================================================================
# clock_port_register_late.tcl  Clock damage: one port register 0.2 ns late
# ============================================================================

# The register that drives detect_strobe
set pin ""
foreach start [get_fanin -to [get_ports detect_strobe] -startpoints_only -flat -trace_arcs enabled] {
    if {[string first / [get_full_name $start]] >= 0} { set pin $start }
}
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
foreach corner {slow typical fast} {
    set_assigned_delay -net -scene $corner -from $driver -to $pin 0.2
}
