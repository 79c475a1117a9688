# ============================================================================
# eco2_views.tcl  Final DEF, netlist and GDS technology of ECO 2
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $flow_dir/15_eco2.odb

write_def $flow_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} \
    $flow_dir/final.v

# GDS technology: the release's own, whose LEF paths count from the DEF's
# folder, beside the ECO's DEF
set release_views $::env(RELEASE_FLOW_DIR)/views
foreach name [list fidenza_acq.lyt [file tail $tech_lef] [file tail $cell_lef]] {
    file copy -force $release_views/$name $flow_dir/views/$name
}
