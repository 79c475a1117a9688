# ============================================================================
# fidenza_acq_ihp.sdc  Reference synthesis constraints, IHP SG13G2
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] fidenza_acq_periods.sdc]
set sym_period $sym_func_period
set apb_period $apb_func_period

create_clock -name sym_clk  -period $sym_period [get_ports sym_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Functional mode, as for the sky130 build
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# The same neighbours and budgets as the sky130 build, with the kit's own
# buffers of equal strength as drivers.
set sample_ports [get_ports {sample_valid sample_i[*] sample_q[*]}]
set result_in    [get_ports result_ready]
set result_out   [get_ports {result_valid result_data[*] detect_strobe}]
set apb_in       [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out      [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $sample_ports $result_in]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_in
set_load 0.010 $result_out
set_load 0.020 $apb_out

set_input_delay  -clock sym_clk  -max 5.3  $sample_ports
set_input_delay  -clock sym_clk  -max 6.0  $result_in
set_output_delay -clock sym_clk  -max 6.0  $result_out
set_input_delay  -clock apb_pclk -max 10.0 $apb_in
set_output_delay -clock apb_pclk -max 10.0 $apb_out

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Asynchronous clocks, crossing through synchronizers and held data, each
# direction bounded to one symbol period as in the sky130 build
set_max_delay $sym_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks sym_clk]
set_max_delay $sym_period -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks apb_pclk]

# Asynchronous resets, released through reset_synchronizer
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {sym_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {sym_rst_n apb_presetn}]
