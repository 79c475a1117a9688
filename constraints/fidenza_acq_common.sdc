# ============================================================================
# fidenza_acq_common.sdc  Margins, interfaces and crossings of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The sample-rate clock generator and the APB fabric each drive their clock
# from a clock buffer of strength 8.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {sym_clk apb_pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell
# meets. The timer takes a limit only on the design, its ports and clocks, so
# this design-wide 0.75 ns (half the cells' own 1.5 ns) is the SDC's limit
# on those pins; the layout holds them to 0.25 ns through its copy of the
# view.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Interfaces: drivers and loads
# ----------------------------------------------------------------------------
set sample_ports [get_ports {sample_valid sample_i[*] sample_q[*]}]
set result_in    [get_ports result_ready]
set result_out   [get_ports {result_valid result_data[*] detect_strobe}]
set apb_in       [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out      [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set reset_ports  [get_ports {sym_rst_n apb_presetn}]
set scan_in_sym  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_in_apb  [get_ports {scan_in[7]}]
set scan_out_sym [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_out_apb [get_ports {scan_out[7]}]
set test_ports   [get_ports {scan_en test_mode}]

# The resampler and the frame synchronizer abut the block and reach it over
# a few tens of um, each from an output register behind a buf_2. Their port
# buffers load an output with about 10 fF, wire included.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $sample_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $result_in
set_load 0.010 $result_out

# The APB fabric lies across the chip. Its buf_4 drivers and 20 fF loads
# stand for the longer wires that the 10 ns budgets already allow for.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $apb_in
set_load 0.020 $apb_out

# Resets and test signals come from the chip's reset and test controllers.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $reset_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $test_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [concat $scan_in_sym $scan_in_apb]
set_load 0.020 [concat $scan_out_sym $scan_out_apb]

# ----------------------------------------------------------------------------
# Interfaces: port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set sym_outside [at_mean_arrival sym_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Sample input
set_input_delay {*}$sym_outside -max 5.3 $sample_ports
set_input_delay {*}$sym_outside -min 0.0 $sample_ports

# Result stream and coarse strobe
set_input_delay  {*}$sym_outside -max 6.0 $result_in
set_input_delay  {*}$sym_outside -min 0.0 $result_in
set_output_delay {*}$sym_outside -max 6.0 $result_out
set_output_delay {*}$sym_outside -min 0.0 $result_out

# APB3
set_input_delay  {*}$apb_outside -max 10.0 $apb_in
set_input_delay  {*}$apb_outside -min 0.0  $apb_in
set_output_delay {*}$apb_outside -max 10.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0  $apb_out

# Scan chains
# Chains 0 to 6 shift on the symbol clock and chain 7 on the APB clock. The
# tester, pads and top-level wires get 40% of the symbol period on each
# side, which is 16 ns at the 25 MHz shift clock and 4 ns in functional
# mode, where the ports carry no data.
set scan_budget [expr {0.4 * $sym_period}]
set_input_delay  {*}$sym_outside -max $scan_budget $scan_in_sym
set_input_delay  {*}$sym_outside -min 0.0          $scan_in_sym
set_input_delay  {*}$apb_outside -max $scan_budget $scan_in_apb
set_input_delay  {*}$apb_outside -min 0.0          $scan_in_apb
set_output_delay {*}$sym_outside -max $scan_budget $scan_out_sym
set_output_delay {*}$sym_outside -min 0.0          $scan_out_sym
set_output_delay {*}$apb_outside -max $scan_budget $scan_out_apb
set_output_delay {*}$apb_outside -min 0.0          $scan_out_apb

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The symbol and APB clocks are asynchronous. Configuration and status cross
# through synchronizers and handshakes with held data, so each direction is
# bounded to one functional symbol period without clock latency, in every
# mode, and has no hold check.
set crossing_bound $sym_func_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks sym_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks apb_pclk]

# The resets assert asynchronously and are released through
# reset_synchronizer, so their port paths get the same kind of bound and no
# hold or removal check. In test mode they reach every register directly.
set reset_bound 10.0
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
