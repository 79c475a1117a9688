==========================================
Run 175: worst timing paths of release 2.1
==========================================

1. Source
=========

The tables were read from the whole sign-off run of run 174's layout (run 175) by ``make
path-tables`` (``flow/path_table.tcl``), which times every endpoint again on that run's inputs
(the DEF, sign-off's extracted SPEF of each corner, the kit's Liberty views, the run-time SRAM
view and the constraints of each mode) and keeps the worst path of each pair of units. Its
worst slacks equal sign-off's: setup +0.450 ns at ss in func, hold +0.112 ns at ff. ``port``
stands for a block port and ``top`` for a cell of the top level, such as a port register's
clock leaf. Every figure on an SRAM path rests on the macro's typical-only view and is an
estimate. The lines below are the tool's output, cut to the slack and the two units.

2. Setup
========

At ss in functional mode the worst pair is inside the accumulator's squares, where release 2.0
had the segment sum into the detector at +0.737 ns. The synchronized symbol reset into the
accumulator's gate enable follows:

::

    slack_ns start unit               end unit
    +0.450 u_energy_accumulator     u_energy_accumulator                
    +0.502 u_sym_reset              u_energy_accumulator.u_clock_gate   
    +0.546 u_fft16                  u_fft16                             
    +0.598 port                     u_result_stream.u_output_gate       
    +0.608 u_format_despreader      u_format_despreader                 
    +0.648 u_coarse_detector        u_coarse_detector                   
    +0.656 u_peak_search            u_format_despreader                 
    +0.683 port                     top                                 

In shift mode the reset port ``sym_rst_n`` starts the worst paths, into the clock gates'
enables, at +1.103 ns against release 2.0's +2.519 ns; what took the 1.4 ns was not read.
Without the reset ports the worst path is the APB configuration into its symbol-side copy,
bounded by the crossing's 10 ns:

::

    slack_ns start unit               end unit
    +1.103 port                     u_energy_accumulator.u_clock_gate   
    +1.882 port                     top                                 
    +2.362 port                     u_format_despreader.u_field_gate    
    +3.214 port                     u_coarse_detector                   

    +6.708 u_apb_registers          u_apb_registers                     
    +7.717 u_apb_registers          u_apb_registers.u_request_sync      

At tt in functional mode ``result_ready`` into the enables of the output clock gate and of its
port leaf copies is the worst pair, as in release 2.0:

::

    slack_ns start unit               end unit
    +1.964 port                     top                                 
    +1.982 port                     u_result_stream.u_output_gate       
    +2.291 u_coarse_detector        port                                
    +2.387 port                     u_result_stream                     

3. Hold
=======

At ff, in both modes, and at tt the worst pairs are the transform's hand-over to the
accumulator, the scan paths of the correlator slices and the accumulator's write data into its
macros:

::

    slack_ns start unit               end unit
    +0.112 u_fft16                  u_energy_accumulator                
    +0.115 port                     g_slice[4].u_slice                  
    +0.116 g_slice[1].u_slice       g_slice[1].u_slice                  
    +0.116 g_slice[0].u_slice       g_slice[0].u_slice                  
    +0.116 g_slice[2].u_slice       g_slice[2].u_slice                  

    +0.185 u_energy_accumulator     u_energy_accumulator.g_ram[3].u_ram 
    +0.185 u_energy_accumulator     u_energy_accumulator.g_ram[0].u_ram 
    +0.196 u_energy_accumulator     u_energy_accumulator.g_ram[2].u_ram 

4. Not read
===========

Hold in shift mode gave the same worst pair as in functional mode, +0.112 ns at ff, and was
not read further. The typical corner in shift mode was not tabled.
