===================================================
Run 172: worst timing paths of release 2.1, in work
===================================================

1. Source
=========

The tables were read from the whole sign-off run of run 171's layout (run 172) by ``make
path-tables`` (``flow/path_table.tcl``), which times every endpoint again on that run's inputs
(the DEF, sign-off's extracted SPEF of each corner, the kit's Liberty views, the run-time SRAM
view and the constraints of each mode) and keeps the worst path of each pair of units. Its
worst slacks equal sign-off's: setup +0.644 ns at ss in func, hold +0.111 ns at ff. ``port``
stands for a block port and ``top`` for a cell of the top level, such as a port register's
clock leaf. Every figure on an SRAM path rests on the macro's typical-only view and is an
estimate. The lines below are the tool's output, with the register names cut to their unit
and the paths' end pins left out.

2. Setup
========

At ss in functional mode the worst pair is inside the accumulator's squares, where release 2.0
had the segment sum into the detector at +0.737 ns:

::

    slack_ns start unit               end unit
    +0.644 u_energy_accumulator     u_energy_accumulator        
    +0.717 u_capture_control        u_capture_control           
    +0.833 u_coarse_detector        u_coarse_detector           
    +0.846 u_format_despreader      u_format_despreader         
    +0.877 port                     u_result_stream.u_output_gate
    +0.895 u_fft16                  u_fft16                     
    +0.924 g_slice[6].u_slice       u_coarse_detector           
    +1.002 u_apb_registers          u_peak_search               

In shift mode the worst path starts at the reset port ``sym_rst_n``, +2.262 ns against
release 2.0's +2.519 ns. Without the reset ports the worst path is the APB configuration into
its symbol-side copy, bounded by the crossing's 10 ns:

::

    slack_ns start unit               end unit
    +6.722 u_apb_registers          u_apb_registers                     
    +7.738 u_apb_registers          u_apb_registers.u_request_sync      
    +8.060 u_apb_registers          u_apb_registers.u_settled_sync      

At tt in functional mode ``result_ready`` into the output clock gate's enable is the worst pair,
as in release 2.0, now reaching the port leaves' gate copies too:

::

    slack_ns start unit               end unit
    +2.004 port                     u_result_stream.u_output_gate
    +2.122 port                     top                         
    +2.303 port                     u_result_stream             
    +2.346 u_coarse_detector        port                        

3. Hold
=======

At ff and at tt the worst pairs are in the transform's hand-over to the accumulator, the scan
paths of the correlator slices and the accumulator's write data into its macros:

::

    slack_ns start unit               end unit
    +0.111 u_fft16                  u_energy_accumulator                
    +0.113 u_result_stream          u_result_stream                     
    +0.113 g_slice[1].u_slice       g_slice[1].u_slice                  
    +0.116 g_slice[2].u_slice       g_slice[2].u_slice                  
    +0.117 g_slice[0].u_slice       g_slice[0].u_slice                  

    slack_ns start unit               end unit
    +0.184 u_energy_accumulator     u_energy_accumulator.g_ram[3].u_ram 
    +0.190 u_energy_accumulator     u_energy_accumulator.g_ram[0].u_ram 
    +0.194 u_energy_accumulator     u_energy_accumulator.g_ram[2].u_ram 

4. Not read
===========

Hold in shift mode was tabled by the same target and read only for its worst slack, +0.111 ns
at ff, the same pair as in functional mode. The typical corner in shift mode was not tabled.
