# ============================================================================
# layout_hooks.tcl  laypnr's own options for the layout stages
# ============================================================================

# The clock trees aim at 0.2 ns of slew at the slow corner, which keeps the
# typical corner under 0.15 ns.
set clock_tree_options {-max_slew 0.2}

# Antennas are cured with diodes and metal bridges only. The repairs'
# load gates and repeaters left 120 gates whose outputs drive nothing in
# the netlist of the first routed layout of the turned floorplan.
set antenna_options {-diode_only}
set route_options {-bridge_antennas}

# Nets held to one routing layer, as far as pin access allows
proc keep_to_layer {layer nets} {
    set_net_routing -layers $layer $nets
}
