# ============================================================================
# detailed_route.tcl  Detailed routes on met1 to met4
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_scenes 11_global_route

set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# The router takes the guides of the global routes kept in the database,
# and cures the antenna violations that it leaves itself.
set_routing_layers -signal met1-met4 -clock met3-met4
set drc_report $report_dir/detailed_route_drc.rpt
file delete -force $drc_report
detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer    met4 \
    -output_drc           $drc_report \
    -verbose              1 \
    {*}$route_options

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "detailed_route: $markers violations left"

# The database is written before extraction, which drops the router's
# patches.
save_stage 12_detailed_route
