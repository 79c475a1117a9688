# ============================================================================
# clock_register_inverted.tcl  Clock tree damage: one register clocked inverted
# ============================================================================

set register [lindex [lsort [all_registers -clock sym_clk -clock_pins]] 0]
set_sense -negative -clocks [get_clocks sym_clk] $register
