# ============================================================================
# fidenza_acq_func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] fidenza_acq_periods.sdc]
set sym_period $sym_func_period
set apb_period $apb_func_period

create_clock -name sym_clk  -period $sym_period [get_ports sym_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift off and keeps the reset synchronizers in
# the reset path, so the scan multiplexers and the test bypass are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fidenza_acq_common.sdc]
