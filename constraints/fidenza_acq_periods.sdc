# ============================================================================
# fidenza_acq_periods.sdc  Clock periods of the speed grade
# ============================================================================

set sym_func_period 10.0
set apb_func_period 20.0
set shift_period    40.0
