# ============================================================================
# handoff_timing.tcl  Parasitics and Liberty view of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner_name $::env(HANDOFF_CORNER)

# The corner is named as its cell library (ss_100C_1v60); the flow's own
# name for it picks the library and the extraction rules.
set corner ""
foreach role {slow typical fast} {
    if {[string map {sky130_fd_sc_hd__ {} .lib {}} [file tail $corner_lib($role)]] eq $corner_name} {
        set corner $role
    }
}
if {$corner eq ""} { error "handoff_timing: no library for corner $corner_name" }

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output delays.
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_db $flow_dir/$::env(HANDOFF_STAGE).odb

# The functional constraints without driving cells, on the built tree
set ::clock_tree_built 1
read_sdc $handoff_dir/work/views_func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef $handoff_dir/${design_top}_$corner_name.spef
extract_parasitics -ext_model_file $corner_rules($corner)
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design_top}_$corner_name -cell_name $design_top \
    $handoff_dir/${design_top}_$corner_name.lib
