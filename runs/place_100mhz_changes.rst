==================================================
Runs 134 to 138: placement of the changed RTL
==================================================

1. Runs
=======

These runs placed the RTL with the changes of the specification, section 11.4, on the
release 1.1 floorplan, by ``make place``, and read timing as the first placements did (record
of runs 129 to 133): ss, 1.60 V, 100 C, ideal clocks, scan flops and clock gates in place,
0.4 ns of uncertainty and 5% derates. Runs 134 to 137 hold changes C1 to C6 and try the
synthesis settings; run 138 adds the output clock gate of the record buffer (C7) with the
setting that runs 134 to 137 chose. The testbench passed every run at 10 ns on the RTL of
run 134 and again on that of run 138, with strobe latency 8 cycles, window 1,068 cycles and
format record 38 cycles.

2. Figures
==========

The table gives the synthesis setting, the cells of synthesis, the standard-cell area and the
timing at placement, and the global route overflow of the placement report.

===  ==============================  ======  ========  ======  =======  ========
Run  Synthesis setting               Cells   Area um2  WNS ns  TNS ns   Overflow
===  ==============================  ======  ========  ======  =======  ========
134  Adder cells left out,           25,977  354,410   -0.594  -7.359   1,810
     0.6 ns uncertainty
135  1.0 ns uncertainty              20,843  337,955   -1.120  -21.471  1,314
136  1.4 ns uncertainty              21,047  340,550   -0.433  -2.806   2,005
137  1.8 ns uncertainty              21,500  341,671   -1.443  -24.568  1,820
138  1.4 ns, with C7                 20,724  337,217   +0.549  0        375
===  ==============================  ======  ========  ======  =======  ========

In runs 134 to 137 every failing endpoint but one lay on the path from ``result_ready`` into
the record buffer's output register and transfer count, at -0.35 to -1.44 ns. The other
classes of the first placements were met in run 134 and run 136 by +0.25 ns or more. Run 135
still failed the accumulator's squares by 0.215 ns, and run 137 the capture control by
0.127 ns. In run 134, leaving out the adder cells grew the correlator slices by 10% (131,330
against 119,855 um2), and the correlator column reached 66% against its density limit of
62%, which the floorplan check failed; the slices had 1.8 ns of slack and needed no wider
adders. A margin of 1.4 ns instead widens adders where synthesis's estimate of the layout
falls short, which it did by about 1 ns on adder chains, for 0.8% more area; 1.8 ns gave no
further gain.

3. Record buffer input
======================

In run 134 the path from ``result_ready`` ran through an OR, an AND, two buffer levels to the
65 output flops and a multiplexer in front of each scan flop, whose setup with that slow
input was 0.79 ns:

::

    6.000   input external delay
    6.345   input6591/X (buf_1)
    6.960   u_result_stream._0441_/X (or2b_4)
    7.744   rebuffer6533/Y (inv_6), fanout 13
    8.090   rebuffer6030/X (buf_8), fanout 17
    9.407   u_result_stream.out_data[24]/D (sdfrtp_1), after a22oi, buf_1, o21ai
    8.813   required (setup 0.787)
   -0.594   slack

Synthesis had turned the selects of C1 into an enable, whatever form the RTL gave them. C7
puts the output register and the count behind a clock gate of their own, whose enable is the
only load of ``result_ready`` besides the tail's valid bit. In run 138 the record buffer keeps
+1.889 ns with ideal clocks. Design review finding J1 notes that the gate's clock pin comes
earlier than the flops once the tree is built; the tree stage of the same build kept +0.500 ns
over the whole design.

4. Area by unit
===============

The table compares each unit's placed cell area in run 138 with release 1.1's placement,
which is release 1.0's (run 112) with 467 cells of the ECO added later, mostly in
``u_apb_registers``. Repair buffers and the cells that synthesis leaves at the top level
count under "top level".

=====================  ===========  ==========  ======
Unit                   Release 1.1  Run 138     Change
=====================  ===========  ==========  ======
g_slice (8 slices)     119,991      119,959     0.0%
u_fft16                35,829       39,006      +8.9%
u_energy_accumulator   34,338       37,281      +8.6%
u_format_despreader    34,512       34,891      +1.1%
u_peak_search          13,993       14,368      +2.7%
u_apb_registers        10,035       10,269      +2.3%
u_coarse_detector      9,341        9,662       +3.4%
u_segment_store        9,533        9,298       -2.5%
u_result_stream        6,206        6,472       +4.3%
u_capture_control      6,153        6,145       -0.1%
top level              36,265       35,214      -2.9%
taps                   11,644       11,644      0.0%
spares                 0            2,382
Total                  328,391      337,217     +2.7%
=====================  ===========  ==========  ======

The transform and the accumulator grow most, by their new register stages (89 and 84 flops)
and wider adders. The utilization is 46.0% of the free core, against 44.8% at release 1.0's
placement. The correlator column stays at 60% against its limit of 62%.

5. Not checked
==============

The per-run choice rests on one placement each, and run 133 showed that placement alone
moves classes near zero by up to 1.1 ns. The gate's effect with a clock tree is judged in the
routed runs.
