==============================================
Run 142: worst timing paths of release 2.0
==============================================

1. Source
=========

The tables were read from the whole sign-off run of run 142, the first that passed for
``fidenza_acq_100mhz``, whose layout is the final DEF of release 2.0's flow. As for releases
1.0 and 1.1, every endpoint was timed again on that run's inputs (the DEF, sign-off's
extracted SPEF of each corner, the kit's Liberty views, the run-time SRAM view of the layout
and the constraints of each mode, with propagated clocks, on-chip variation and the recovery,
removal and clock-gating checks) by ``make path-tables`` (``flow/path_table.tcl``), which keeps
the worst path of each pair of units. Its worst slacks equal sign-off's: setup +0.737 ns at ss
in func, hold +0.039 ns at ff. A unit is the module instance that holds the register or pin,
and ``port`` stands for a block port. Every figure on an SRAM path rests on the macro's
typical-only view and is an estimate. The typical corner, which the tables of release 1.1 left
out, is given here.

2. Setup at ss, 1.60 V, 100 C
=============================

In functional mode the eight worst pairs of units are the following. Each limit is the one that
the plan's budgets at 10 ns named, with the change that moved it.

===  ====================================  ====================================  =======  ================================
Row  Start (unit)                          End (unit)                            Slack    Limit and change
===  ====================================  ====================================  =======  ================================
1    ``centered_q[0]`` (g_slice[2])        ``magnitude[2][8]``                   +0.737   Segment sum into the detector's
                                           (u_coarse_detector)                            magnitude, across the column
2    ``config_threshold[1]``               ``port_strobe`` (u_coarse_detector)   +0.744   Threshold compare into the
     (u_apb_registers)                                                                    strobe's port copy, half the die
3    ``beat_im[0][5]``                     ``square_im[0][20]``                  +0.782   Squarer, widened by synthesis
     (u_energy_accumulator)                (u_energy_accumulator)
4    ``twiddled_re[3][0]`` (u_fft16)       ``sum_im[3][11]`` (u_fft16)           +0.857   Four-point sums after the new
                                                                                          twiddle register
5    ``magnitude[1][0]``                   ``lower_sum[10]``                     +0.876   Magnitude sum of the detector
     (u_coarse_detector)                   (u_coarse_detector)
6    ``result_ready`` (port)               ``u_cell_4`` enable                   +0.890   Port budget into the output
                                           (u_result_stream.u_output_gate)                gate's enable
7    ``detect_strobe``                     ``suppressed_count[14]``              +1.005   Strobe into the capture control
     (u_coarse_detector)                   (u_capture_control)
8    ``symbol_s7[1]``                      ``i_cos_s8[9]``                       +1.023   Derotation product
     (u_format_despreader)                 (u_format_despreader)
===  ====================================  ====================================  =======  ================================

In shift mode the reset ports start every path below +7.1 ns, as in release 1.x: with
``test_mode`` high the reset port passes the synchronizers' bypass to every clock gate enable.
The worst is ``sym_rst_n`` into a clock gate of the accumulator at +2.519 ns of the 10 ns reset
bound (release 1.1: +3.047 ns), then a read-clock leaf gate at +2.878 ns and the transform's gate
at +3.122 ns. Without the reset ports the worst path is the APB side's accumulation count into
its copy, +7.134 ns against the 10 ns crossing bound, and the synchronizers' first stages follow
at +8.1 ns or more.

3. Setup at tt, 1.80 V, 25 C
============================

At the typical corner the functional paths keep 2 ns or more. The worst pairs are the port
paths of the record buffer and the strobe, then the SRAM reads after the falling edge.

===  ====================================  ====================================  =======
Row  Start (unit)                          End (unit)                            Slack
===  ====================================  ====================================  =======
1    ``result_ready`` (port)               ``u_cell_3`` enable (output gate)     +2.048
2    ``out_data[30]`` (u_result_stream)    ``result_data[30]`` (port)            +2.459
3    ``result_ready`` (port)               ``tail_valid`` (u_result_stream)      +2.647
4    ``port_strobe`` (u_coarse_detector)   ``detect_strobe`` (port)              +2.721
5    ``dout1[7]`` (store macro 1)          ``read_data[7]`` (its read register)  +3.183
6    ``dout1[0]`` (accumulator macro 1)    ``read_data[0]`` (its read register)  +3.450
===  ====================================  ====================================  =======

4. Hold at ff, 1.95 V, -40 C, and at tt
=======================================

The two modes give the same hold paths at ff. Each row is the worst path of its pair.

===  ====================================  ====================================  =======  =======
Row  Start (unit)                          End (unit)                            ff       tt
===  ====================================  ====================================  =======  =======
1    ``sample_i[2]`` (port)                ``port_i[2]`` (u_sample_input)        +0.039   > 0.153
2    ``scan_in[1]`` (port)                 ``folded_re[3][6]`` scan input        +0.095   +0.198
                                           (u_fft16)
3    ``sum_im[1][9]`` (u_fft16)            ``beat_im[1][10]`` scan input         +0.105   +0.196
                                           (u_energy_accumulator)
4    ``tap[18][4]`` (g_slice[2])           ``group_q[4][3]`` scan input          +0.111   +0.232
5    ``tap[15][6]`` (g_slice[5])           ``tap[16][6]`` (g_slice[5])           +0.115   > 0.232
6    ``read_data[29]`` (store macro 2)     ``beat_im[2][7]`` scan input          +0.116   +0.218
                                           (u_energy_accumulator)
===  ====================================  ====================================  =======  =======

Row 1 is the sample input's minimum input delay of 0 ns counted from the mean clock arrival,
against a capture leaf in the correlator column that lies later than that mean; the scan and
register-to-register rows join two registers with no logic between them under different
leaves. At tt the worst hold path is ``sample_valid`` into its port register at +0.153 ns.

5. Not covered
==============

Each endpoint contributes its worst path only. Shift-mode hold at tt and setup at ff were not
tabled; sign-off checks them and its figures pass.
