# ============================================================================
# eco2_load.tcl  ECO 2 database from the spliced DEF
# ============================================================================
# The spliced DEF is the ECO's layout. It is read with the release's views
# and kept as the stage's database and netlist, the fill cells left out of
# the netlist as in the release's final views.

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/15_eco2.def

write_db $flow_dir/15_eco2.odb
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} \
    $flow_dir/15_eco2.v

set cells [llength [[block] getInsts]]
set nets [llength [[block] getNets]]
puts "eco2_load: $cells cells and $nets nets in the ECO database"
