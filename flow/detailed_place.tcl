# ============================================================================
# detailed_place.tcl  Repair of limits and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 8_scan_stitch

# The unit fences steered global placement only; without them repair
# buffers may stand next to the cells that they serve.
foreach group [[block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A buffer at every port, then the slew, load and fanout limits
buffer_ports
estimate_parasitics -placement
repair_design -case_ports

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# conb_1 beside some cells breaks npc.2, so it keeps one site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legalizing can move a repair buffer away from the SRAM pin that it
# drives, so the limits are repaired once more on the legal placement.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] spare_cells.tcl]
place_spare_cells
check_placement -verbose

estimate_parasitics -placement
report_design_area

save_stage 9_place
write_verilog $flow_dir/9_place.v
