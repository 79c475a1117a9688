# ============================================================================
# clock_sram_stopped.tcl  Clock tree damage: no clock at one SRAM pin
# ============================================================================

set macro [lindex [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] 0]
set_sense -stop_propagation -clocks [get_clocks sym_clk] [get_pins [get_full_name $macro]/clk0]
