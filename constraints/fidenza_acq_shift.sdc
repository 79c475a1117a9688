# ============================================================================
# fidenza_acq_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] fidenza_acq_periods.sdc]
set sym_period $shift_period
set apb_period $shift_period

create_clock -name sym_clk  -period $sym_period [get_ports sym_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode selects the scan inputs of every scan flop, opens every clock
# gate through its test enable and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fidenza_acq_common.sdc]
