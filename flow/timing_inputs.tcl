# ============================================================================
# timing_inputs.tcl  Layout, parasitics and constraints as sign-off times them
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {PATH_DEF PATH_LEFS PATH_LIBS PATH_SPEF PATH_SDC} {
    if {![info exists ::env($name)]} {
        error "timing_inputs: $name is not set"
    }
}
foreach file [concat $::env(PATH_DEF) $::env(PATH_LEFS) $::env(PATH_LIBS) $::env(PATH_SPEF) $::env(PATH_SDC)] {
    if {![file readable $file]} {
        error "timing_inputs: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Layout, views and parasitics
# ----------------------------------------------------------------------------
foreach lef $::env(PATH_LEFS) { read_lef $lef }
read_def $::env(PATH_DEF)
foreach lib $::env(PATH_LIBS) { read_liberty $lib }
read_spef $::env(PATH_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(PATH_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets ask for clock arrivals while the constraints are read,
# which keeps the reduced wire models of that moment, so the parasitics are
# read once more.
read_spef $::env(PATH_SPEF)
