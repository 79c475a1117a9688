# ============================================================================
# synth_sky130.tcl  gatesyn synthesis of fidenza_acq on sky130hd
# ============================================================================
# Run as: gatesyn tools/synth_sky130.tcl (settings come from the environment,
# see tools/flow.mk)

set top       $::env(DESIGN_TOP)
set out_dir   $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file  $::env(SYNTH_SDC)
set threads   $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner first, so its units hold; the SRAM is the run-time copy
# without the 0.04 ns address slew limit.
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# Cells left out, by reason:
#   lpflow_*              power-management cells of multi-domain designs
#   probe_p_8, probec_p_8 metal on every layer, blocks routing
#   dl*                   latches break full scan; dlclkp gates with no test
#                         enable (clock gates are sdlclkp in clock_gate)
#   sdf*, sedf*, edf*     scan flops are swapped in after the floorplan, so
#                         synthesis maps plain flops only; enable flops have
#                         no fast scan twin (sedfxtp costs 0.39 ns a path)
#   clkbuf*, clkinv*,     reserved for the clock tree and hold repair
#   clkdlybuf*, dly*
#   ebufn*, einv*         no three-state nets inside the block
#   *_0                   the smallest drives broke npc.2 beside their
#                         neighbours in the first sign-off run
set dont_use {
    sky130_fd_sc_hd__*_0
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files

# Registers pair by name with the RTL and keep their polarity, so that the
# register check of sign-off and the equivalence proof both follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Logic is optimised across module borders and then grouped back into the
# modules, so that every gate of the flat netlist carries its unit's path;
# the layout groups and reports by it.
set_keep_hierarchy -all -across

set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated one per branch; equal ones must not merge.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*"]

# Margins for what the layout adds later: the scan multiplexer costs each
# path about 0.18 ns, placement's wires and repair buffers cost adder
# chains about 1 ns more than gatesyn's estimate of the layout (runs 129
# to 136), and a late derate 5% above the layout's meets more clocks after
# placement.
set_clock_uncertainty -setup 1.40 [all_clocks]
set_timing_derate -late 1.10 -cell_delay

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage             > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
