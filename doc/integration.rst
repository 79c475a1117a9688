=====================================
fidenza_acq Integration Notes
=====================================

1 Block
=======

fidenza_acq is delivered as one hardened sky130 block (sky130_fd_sc_hd cells and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros) for the chip top. Its ports and their cycle
behaviour are given in the interface document (fidenza_acq Interface), and its function in
the specification (fidenza_acq Specification). These notes describe release 2.0, the 100 MHz
grade, which drops into the place of release 1.1: the same outline, block pins and met5
supply pins, with the symbol clock at 10 ns. Releases 1.0 and 1.1 (75 MHz) build from their
own commits, whose notes describe them.

2 Hand-off views
================

``make handoff`` builds the views of release 2.0 below from a clean checkout and checks that
each one exists, is not empty and names the block. None of them is committed. The sky130
views come from the routed database of the ECO stage, the last stage of the flow, and the IHP
views from the IHP SG13G2 reference synthesis of the same RTL, which is not laid out. Ports,
pins, outline and supply pins are those of release 1.1.

The table below gives each view with the corner and mode at which it is written.

====================  ============================================  ==========================================
View                  Content                                       Corner and mode
====================  ============================================  ==========================================
GDS                   Layout with the kit's cells and SRAMs         No corner or mode, written from the
                      merged, pins on their label layers            routed database of the ECO stage
LEF                   Abstract with pins, obstructions on met1 to   No corner or mode, written from the
                      met4 and supply pins on met5                  routed database of the ECO stage
Netlist               Final Verilog netlist with scan flops and     No corner or mode, written from the
                      chains, without fill cells                    routed database of the ECO stage
Liberty               Timing views of the block at the slow,        One view per corner (ss 1.60 V 100 C,
                      typical and fast corners                      tt 1.80 V 25 C, ff 1.95 V -40 C), each
                                                                    in a session of its own, functional mode
SPEF                  Extracted parasitics at each corner           One file per corner, with the kit's
                                                                    maximum, nominal and minimum
                                                                    interconnect rules in that order
SDC                   Functional and shift-mode constraints of      One file per mode, for every corner
                      the block
IHP netlist           Reference netlist on IHP SG13G2 cells and     Slow corner, 1.08 V 125 C, with the slow
                      eight RM_IHPSG13_2P_512x32_c2_bm_bist         Liberty views of the cells and the SRAM,
                      macros, flat, without scan chains             functional mode
IHP synthesis report  Cell count and area by cell type, totals,     The corner and Liberty views of the IHP
                      flops, clock gate cells and SRAM macros of    netlist
                      the IHP netlist
====================  ============================================  ==========================================

The timing views are written in one session per corner, from the SDC without the driving
cells of the block's own ports, so that the fast view keeps the fast clock-to-output delay.
Each session times the functional constraints on the parasitics of its own corner. The sky130
SRAM has a typical view only, at 1.80 V and 25 C, which serves every corner, so the SRAM
timing in all three Liberty views is an estimate.

The SDC views keep the driving cells. Port budgets count from the mean clock arrival at the
registers, and each SDC view names, for every clock, the register clock pin that lies nearest
that mean at all three corners of the routed block, so that the file reads alone.

The IHP netlist is the synthesized netlist under one added comment line, and its scan
outputs are tied low. It is synthesized against the functional constraints at the periods of
the sky130 block. The IHP report takes each cell's area from the same Liberty views as the
synthesis.

3 Clocks
========

``sym_clk`` enters at the north-east corner and ``apb_pclk`` on the north edge. The two clocks
are asynchronous. The symbol clock is shared with the frame synchronizer, and the block's
insertion delay is balanced to it: the chip top must place its own symbol-clock sinks at the
block's insertion delay, which the integration report of the sign-off run gives at each
corner. The period is 10 ns at ss, 1.60 V, 100 C, and both clocks run at 40 ns in shift
mode.

4 Port timing
=============

The budgets below count from the mean clock arrival at the block's registers.

==================================  ==========  =================================================
Ports                               Budget      Assumed driver or load
==================================  ==========  =================================================
sample_valid, sample_i, sample_q    5.3 ns in   buf_2, the abutting resampler's output flop
result_ready                        6.0 ns in   buf_2, the frame synchronizer
result_valid, result_data           6.0 ns out  10 fF, the frame synchronizer's input flop
detect_strobe                       6.0 ns out  10 fF
apb_*                               10 ns       buf_4 and 20 fF, the APB fabric
scan_in, scan_out                   4.0 ns      buf_4 and 20 fF (16 ns in shift mode)
==================================  ==========  =================================================

The resampler abuts the west edge, so its wires to the sample pins are short. The strobe has a
fixed latency of 8 cycles from the last SOSF symbol on the sample port, on both kits, and the
frame synchronizer aligns its buffer to it.

At 100 MHz an output leaves 3.6 ns after the mean clock arrival and ``result_ready`` must arrive
6.0 ns after it, of the 10 ns cycle. Every result and strobe output leaves a register with no
logic after it, and ``result_ready`` reaches only the enable of the record buffer's output clock
gate and one flop. The table gives the worst port paths of the sign-off run of release 2.0
(run 142) at ss, with the 0.4 ns uncertainty and 5% derates.

==================================  =================================================  ========
Path                                Worst endpoint                                     Slack
==================================  =================================================  ========
``result_ready`` in                 Enable of the output clock gate                    +0.890
``detect_strobe`` out               From the strobe's port copy                        +1.518
``result_data``, ``result_valid``   From the record buffer's output register           > +1.023
out
Port register skew, sym_clk         Against the mean arrival (at most 0.5 ns)          0.250 ns
==================================  =================================================  ========

5 Resets and bring-up
=====================

Both resets are asynchronous and active low, and are released inside the block through
two-flop synchronizers. Either domain may be reset alone (interface section 5.2). After reset
the software sequence is:

1. Write THRESHOLD, WINDOW, SUPERFRAME, ACCUMULATION and INPUT.
2. Write CONTROL.enable = 1 and poll STATUS[2] until it is 1.
3. Read records from the result stream. To change the configuration, write
   CONTROL.enable = 0, poll STATUS[2] until it is 0, then go back to step 1.

6 Power
=======

The block has one supply pair, ``vccd1`` and ``vssd1``, with pins on its east-west met5
straps. The macros stand turned a quarter, so their met4 ring sides run east-west; met5
runs north-south over each macro, in 1.6 um straps 13.6 um apart, each joined to the ring
side of its own net and ending on the nearest east-west strap of that net beyond the macro.
The block's east-west met5 therefore crosses the macro columns only in the corridors above,
between and below the macros, and the chip top joins its grid to the block's met5 pins
there and over the channels. The static IR-drop limit of 3% per rail is the block's own
share and counts 16 mW for each of the eight SRAMs at 100 MHz (12 mW at 75 MHz, scaled with
the clock). The sign-off run of release 2.0 (run 142) reads 16.2 mV (0.90%) on vssd1 and
3.2 mV (0.18%) on vccd1, both at store macros, and the analysis below of release 1.0's grid,
which release 2.0 keeps, holds for it.

The sign-off run of release 1.0 (run 114) feeds each rail at its met5 pin shapes and adds
the 12 mW to each SRAM's own power, which gives 16.2 mW for a store macro and 12.9 mW for
an accumulator macro. The worst nodes of both rails are SRAM macros, and no standard-cell
node drops more than 0.3 mV. The table below gives the worst node of each rail.

======  =======================  ========================  ========  ==================================
Rail    Worst node               Location                  Drop      Straps that carry its current
======  =======================  ========================  ========  ==================================
vssd1   Store macros 1 and 3     North row, store west     12.2 mV   The 15 vssd1 met5 straps over each
        (``g_ram[1]`` and        and store east columns,   (0.68%)   macro (x = 191.42 to 572.22 um
        ``g_ram[3]`` of          centres at (372.5,                  over macro 1), from the ring side
        u_segment_store)         1155.0) and (903.8,                 at y = 1494.3 um south to the
                                 1155.0) um                          middle corridor's strap at
                                                                     y = 807.04 um
vccd1   Store macros 0 and 2     South row, store west     2.4 mV    The 15 vccd1 met5 straps over each
        (``g_ram[0]`` and        and store east columns,   (0.13%)   macro (x = 177.82 to 558.62 um
        ``g_ram[2]`` of          centres at (372.5,                  over macro 0), from the ring side
        u_segment_store)         390.7) and (903.8,                  at y = 726.6 um north to the
                                 390.7) um                           middle corridor's strap at
                                                                     y = 739.04 um
======  =======================  ========================  ========  ==================================

The five-fold difference lies in the drop solver's model of the vssd1 straps over the north
row, not in the grid. Every strap over a macro meets its own ring side 5 to 14 um from the
corridor strap on which it ends, but the solver joins the middle corridor's vssd1 strap only
to the far end of each strap over the north row (y = 1492 um), so all 9.0 mA of a store
macro run at least the full 684 um of its 15 straps, 12.2 ohm each, instead of 8 um. The
vccd1 straps end at their north ends and the south row's vssd1 straps end 5 um from their
ring via, and the solver links both as drawn, at 1.8 to 2.5 mV. With a 5 um stub added below
the middle corridor's strap, which changes nothing physically, the same analysis reads
2.6 mV (0.14%) on vssd1.

The corridor straps of the two nets alternate every 13.6 um. The north corridor holds two
vccd1 straps and one vssd1 strap, the south corridor two vssd1 straps and one vccd1 strap,
and the middle corridor three of each, so in both rows the vccd1 straps over the macros end
to the north and the vssd1 straps to the south. Each strap ends on the nearest strap of its
own net, so one net ends to the south in each row whatever the assignment. Swapping or
interleaving the corridor straps would therefore not lower the physical drop, which is about
0.14% on each rail, and by the figures below it would move the solver's figure to vccd1. The
table below gives the analysis of run 114's database and of copies of it changed as stated,
each rail analysed alone.

=====================================================================  ============  ============
Change to the database of run 114                                      vssd1         vccd1
=====================================================================  ============  ============
None (sign-off)                                                        12.19 mV      2.39 mV
vssd1 straps over the north row extended 5 um below the middle         2.59 mV
corridor's strap
vssd1 straps over the north row ending to the north, on the north      3.02 mV
corridor's vssd1 strap at y = 1514.24 um
vccd1 straps over the north row ending to the south, on the middle                   12.18 mV
corridor's vccd1 strap at y = 793.44 um
=====================================================================  ============  ============

The grid stays as it is, since both figures of section 8 lie far under the 3% limit.

7 Test
======

``test_mode`` bypasses the reset synchronizers and ``scan_en`` selects scan shift and opens
every clock gate. Eight chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 6 are
clocked by ``sym_clk`` and chain 7 by ``apb_pclk``. Their lengths are given in section 8.

Every register of the RTL is a scan flop on the chain of its clock, the nine that release 1.1
added and the 182 that release 2.0 added included.

7.1 Spare cells
---------------

The placement stage adds 16 sets of spare cells for a later change in metal only, 240 cells in
all, the share and spread of release 1.1, over the height of every placeable column. The
table gives the sets of each column.

==================  ====  ===============================================================
Column              Sets  Placement
==================  ====  ===============================================================
correlator          4     Middle of the column, one set in each quarter of the height
store_read          3     Read channel of the store macros, thirds of the height
write_middle        3     Write channel between the macro pairs, thirds of the height
accumulator_read    3     Read channel of the accumulator macros, thirds of the height
write_east          3     East write channel, thirds of the height
==================  ====  ===============================================================

Each set holds a tie cell and 14 cells: two each of ``nand2_2`` and ``nor2_2``, one each of
``inv_2``, ``and2_2``, ``or2_2``, ``xor2_1``, ``mux2_2``, ``a21oi_2``, ``o21ai_2`` and
``buf_4``, and the scan flops ``sdfrtp_1`` and ``sdfxtp_1``. Every input is tied to the set's
tie cell (low, and high on reset pins), every output is open, and the flops' clock pins are
tied, so the spares are on no clock tree and no scan chain. A spare is named
``spare_COLUMN_SET_INDEX_CELL``.

A change in metal that rewires one spare gate needs four new nets. The largest spare gates,
``mux2_2``, ``a21oi_2`` and ``o21ai_2``, have three inputs and one output, and a spare flop
that is rewired needs D, CLK, RESET_B and Q, with its scan pins left tied. Every signal pin of
the spare cells lies on li1, RESET_B of ``sdfrtp_1`` on met1 as well, and is reached from
met1, and the kit's technology LEF gives met2 the vertical and met3 the horizontal direction.
Each new net is taken to reach its pin over a vertical met2 track and a horizontal met3 track
of its own near the set, so a set needs at least 4 free met2 V tracks and 4 free met3 H
tracks. Clock nets are routed on met3 and met4 only, so a rewired flop's clock also needs one
free met4 V track. Those three figures are judged, and the other layers and directions are
reported only.

The window of a set is the bounding box of its 15 cells grown on every side by one gcell of
the global route grid, 6.9 um as the GCELLGRID of the final DEF gives it. A V track is a line
of the DEF's TRACKS X of a layer, an H track a line of its TRACKS Y. A track is free when no
shape on its layer comes closer to the track line, anywhere along the window, than the
layer's minimum spacing plus half its minimum width, which is 0.21 um on met2 and 0.45 um on
met3. The shapes read are the wires and vias of every net, the supply wires and their vias,
the pin shapes and obstructions of every cell and macro, the block pins, routing blockages
and metal fill. The free share is the part of all track length in the window that no shape
comes that close to, a softer figure that is not judged.

The table gives each set's window, its free met2 V and met3 H tracks against all tracks in
the window, their free shares and the verdict on the final layout of release 2.1, with
release 2.0's met2 V and met3 H figures and verdict beside them. Other layers gives the free
tracks of met1 V/H, met2 H, met3 V, met4 V/H and met5 V/H, in that order; met4 V is the
fourth figure.

================  ===  ===========  ======  ======  ==========  ======================  =======  =====================
Column            Set  Window, um   met2 V  met3 H  Free share  Other layers            Verdict  Release 2.0
================  ===  ===========  ======  ======  ==========  ======================  =======  =====================
correlator        0    46.5 x 41.0  5/101   10/60   71% / 74%   0/1, 0, 0, 33/0, 0/6    Pass     12/102, 9/48, pass
correlator        1    45.1 x 41.0  5/98    7/60    66% / 78%   0/1, 0, 0, 23/0, 0/6    Pass     8/88, 1/56, fail
correlator        2    42.3 x 46.4  4/92    10/68   77% / 73%   0/1, 0, 0, 23/0, 0/6    Pass     1/90, 9/72, fail
correlator        3    45.1 x 35.6  12/98   3/52    66% / 79%   0/0, 0, 0, 31/0, 0/6    Fail     4/76, 17/60, pass
store_read        0    37.3 x 32.8  0/81    1/48    57% / 49%   0/0, 0, 0, 5/0, 0/5     Fail     3/80, 1/48, fail
store_read        1    36.3 x 38.3  0/79    0/56    49% / 42%   0/0, 0, 0, 0/0, 0/5     Fail     0/83, 0/60, fail
store_read        2    35.9 x 32.8  3/78    9/48    65% / 74%   0/2, 0, 0, 10/0, 0/5    Fail     14/75, 9/48, pass
write_middle      0    42.8 x 43.7  2/93    1/64    48% / 71%   0/0, 0, 0, 0/0, 0/6     Fail     8/78, 4/52, pass
write_middle      1    37.3 x 32.8  15/81   0/48    74% / 47%   0/3, 0, 0, 1/0, 0/5     Fail     13/86, 0/52, fail
write_middle      2    33.1 x 30.1  41/72   0/44    81% / 81%   0/39, 0, 4, 17/0, 0/4   Fail     1/74, 3/52, fail
accumulator_read  0    32.7 x 38.3  2/71    4/56    56% / 71%   0/3, 0, 0, 0/0, 0/6     Fail     4/85, 7/44, fail
accumulator_read  1    46.9 x 35.6  0/102   1/52    42% / 55%   0/0, 0, 0, 0/0, 0/5     Fail     0/89, 0/56, fail
accumulator_read  2    43.2 x 35.6  5/94    17/52   63% / 85%   0/0, 0, 0, 14/0, 0/6    Pass     7/105, 13/56, pass
write_east        0    32.7 x 32.8  23/71   6/48    59% / 72%   7/32, 0, 5, 9/0, 0/5    Pass     31/65, 10/48, pass
write_east        1    32.2 x 35.6  1/70    7/52    56% / 71%   0/18, 0, 0, 0/0, 0/5    Fail     11/70, 0/52, fail
write_east        2    32.7 x 30.1  30/71   12/44   67% / 88%   7/23, 0, 14, 10/0, 0/5  Pass     32/66, 14/48, pass
================  ===  ===========  ======  ======  ==========  ======================  =======  =====================

The figures of release 2.1 come from the final DEF of its release run 177 (SHA-256
``d065cf1fd6e6d30b9a232357c706b692c79dc3549733b3ff6226405d82085534``), those of release 2.0
from the final DEF of its release run 143 (SHA-256
``ea777c5861346e3cf53b7a0b2185883888028ae54a1703cc528cbe3e976154e7``), each read with the LEF
views of its own build by ``make spare-tracks BUILD=<build folder>``. No stage of the build and
no sign-off run reads this check.

Ten sets of release 2.1 stand below the minimum. They are store_read 0 (0 met2 V, 1 met3 H),
store_read 1 (0 met2 V, 0 met3 H, 0 met4 V), store_read 2 (3 met2 V), write_middle 0 (2 met2
V, 1 met3 H, 0 met4 V), write_middle 1 (0 met3 H), write_middle 2 (0 met3 H),
accumulator_read 0 (2 met2 V, 0 met4 V), accumulator_read 1 (0 met2 V, 1 met3 H, 0 met4 V),
write_east 1 (1 met2 V, 0 met4 V) and correlator 3 (3 met3 H). Seven of them, store_read 0 and
1, write_middle 1 and 2, accumulator_read 0 and 1 and write_east 1, stand below it on release
2.0 as well, which has nine such sets. In every one of them more than 40% of the judged track
length in the window is free, so a change in metal there has to use tracks that are blocked
over part of the window. These ten sets are a weakness of the hand-off, listed in the
release notes (section 1). The layout of release 2.1 is not changed for them.

Release 2.2 uses the inverter, one NOR, the multiplexer and the tie cell of store_read 2 for
its change in metal (specification, section 13.7). The router finished its seven nets clean,
and on the ECO's final DEF the set keeps 1 met2 V, 7 met3 H and 10 met4 V tracks free over the
whole window, against 3, 9 and 10 before; the other fifteen sets are unchanged (record
"Release 2.2: the ID register's version in metal", section 5).

The check also reports, without judging it, how many tracks reach a set from one side: a track
counts when the one-gcell margin between the window's edge and the set's cells is free on it,
to the south or north for a V track and to the west or east for an H track. It says that a new
wire can come up to the set's edge, not that the last stretch over the cells to a pin is free.
The table gives these tracks of release 2.1 on either side, against all tracks of the window.

================  ===  ============  ============  ============
Column            Set  met2 V        met3 H        met4 V
================  ===  ============  ============  ============
correlator        0    64/101        53/60         39/51
correlator        1    57/98         50/60         33/49
correlator        2    64/92         55/68         29/47
correlator        3    59/98         48/52         39/50
store_read        0    36/81         27/48         20/41
store_read        1    24/79         15/56         14/40
store_read        2    33/78         30/48         18/39
write_middle      0    33/93         42/64         4/47
write_middle      1    53/81         19/48         25/41
write_middle      2    48/72         34/44         21/36
accumulator_read  0    29/71         29/56         10/36
accumulator_read  1    35/102        18/52         8/52
accumulator_read  2    45/94         44/52         20/47
write_east        0    32/71         36/48         10/36
write_east        1    33/70         24/52         17/35
write_east        2    38/71         34/44         13/36
================  ===  ============  ============  ============

Every set is reached from some side by at least 24 met2 V, 15 met3 H and 4 met4 V tracks, the
fewest at store_read 1 (met2 V, met3 H) and write_middle 0 (met4 V), so by this softer figure
every set stands above the minimum at its edge.

8 Measured figures
==================

The figures below were measured in the release run of release 2.0 (run 143), from a clean
clone of the release commit; its layout is identical to that of run 142, whose sign-off run
gives the power and IR figures. The table gives each figure with the run that made it.

==========================================  ============================================  ======
Figure                                      Value                                         Run
==========================================  ============================================  ======
Symbol clock insertion delay, ss / tt / ff  3.285 / 1.784 / 1.213 ns, latest register or  143
                                            SRAM clock pin, with the 5% late derate
Symbol clock skew, ss / tt / ff             0.671 / 0.356 / 0.257 ns, SRAM clock pins     143
                                            included
Scan chain lengths, chains 0 to 7           865, 864, 865, 864, 865, 864, 865 and 142     143
                                            flops
APB to symbol clock ratio                   Any ratio, with ``sym_clk`` up to 100 MHz     Design
                                            and ``apb_pclk`` up to 50 MHz (interface
                                            document, section 5.3)
Power of the workload run at 100 MHz        204.5 mW, of which 154.9 mW in the SRAMs      142
                                            (estimate: typical SRAM view, 16 mW for each
                                            SRAM)
Static IR drop, vccd1 / vssd1               0.18% / 0.90% of 1.8 V (estimates), which     142
                                            leaves the chip top 2.82% and 2.10%
Signal pin layers                           met2 on the north and south edges, met3 on    143
                                            the east and west edges, as in release 1.1
Abstract obstructions                       met1 to met4 over the whole die; met5 over    142
                                            the north-south straps above the macros
==========================================  ============================================  ======

The frame synchronizer, which shares ``sym_clk``, is balanced to the block's insertion delay
at each corner. The IR-drop figures are the block's own drop with its supply fed at its met5
pins; the chip top's drop adds to them against the 3% limit.

8.1 Release 2.1
---------------

Release 2.1 is release 2.0 with its power recovered. Its port registers keep release 2.0's
clock arrival within 0.1 ns at every corner, so a chip top balanced to release 2.0 holds. The
table gives release 2.1's figures that differ from release 2.0's, from run 174's layout and
the whole sign-off run of it (run 175). The release run of release 2.1 (run 177) rebuilt that
layout exactly from a clean clone of commit 3ab3246.

==========================================  ============================================  ======
Figure                                      Value                                         Run
==========================================  ============================================  ======
Symbol clock insertion delay, ss / tt / ff  3.358 / 1.835 / 1.252 ns, latest register or  174
                                            SRAM clock pin, with the 5% late derate
Symbol clock skew, ss / tt / ff             0.567 / 0.313 / 0.231 ns, SRAM clock pins     174
                                            included
Port registers' arrival against release     symbol clock +0.088 / +0.045 / -0.040 ns,     174
2.0, worst at ss / tt / ff                  APB clock +0.071 / +0.037 / +0.028 ns
Power of the workload run at 100 MHz        182.3 mW, of which 134.4 mW in the SRAMs      175
                                            (estimate: typical SRAM view, 16 mW for each
                                            SRAM)
Static IR drop, vccd1 / vssd1               0.14% / 0.72% of 1.8 V (estimates), which     175
                                            leaves the chip top 2.86% and 2.28%
==========================================  ============================================  ======

8.2 Release 2.3
---------------

Release 2.3 is a new layout of release 2.2's function with the status handshake mended
(specification, section 14). Its port registers keep release 2.0's clock arrival within 0.1 ns
at every corner. The table gives the figures that differ from release 2.1's, from run 192's
layout and the whole sign-off run of it (run 194).

==========================================  ============================================  ======
Figure                                      Value                                         Run
==========================================  ============================================  ======
Symbol clock insertion delay, ss / tt / ff  3.369 / 1.829 / 1.241 ns, latest register or  192
                                            SRAM clock pin, with the 5% late derate
Symbol clock skew, ss / tt / ff             0.567 / 0.306 / 0.227 ns, SRAM clock pins     192
                                            included
Port registers' arrival against release     symbol clock +0.083 / -0.046 / -0.039 ns,     192
2.0, worst at ss / tt / ff                  APB clock -0.077 / +0.041 / +0.030 ns
Scan chain lengths, chains 0 to 7           865, 864, 865, 864, 865, 864, 865 and 144     192
                                            flops
Power of the workload run at 100 MHz        183.1 mW, of which 134.4 mW in the SRAMs      194
                                            (estimate: typical SRAM view, 16 mW for each
                                            SRAM)
==========================================  ============================================  ======

The static IR drop is release 2.1's, 0.14% on vccd1 and 0.72% on vssd1 (run 194).

8.3 Release 2.4
---------------

Release 2.4 is a new layout of release 2.3's function with the status handshake also mended
for a reset of the APB domain alone (specification, section 14). Its port registers keep
release 2.0's clock arrival within 0.1 ns at every corner. The table gives the figures that
differ from release 2.3's, from run 205's layout and the whole sign-off run of it (run 209).

==========================================  ============================================  ======
Figure                                      Value                                         Run
==========================================  ============================================  ======
Symbol clock insertion delay, ss / tt / ff  3.409 / 1.901 / 1.286 ns, latest register or  205
                                            SRAM clock pin, with the 5% late derate
Symbol clock skew, ss / tt / ff             0.609 / 0.393 / 0.284 ns, SRAM clock pins     205
                                            included
Port registers' arrival against release     symbol clock +0.097 / -0.046 / -0.037 ns,     205
2.0, worst at ss / tt / ff                  APB clock +0.051 / +0.040 / -0.042 ns
Scan chain lengths, chains 0 to 7           865, 865, 865, 864, 865, 865, 865 and 144     205
                                            flops
Power of the workload run at 100 MHz        182.7 mW, of which 134.4 mW in the SRAMs      209
                                            (estimate: typical SRAM view, 16 mW for each
                                            SRAM)
==========================================  ============================================  ======

The static IR drop is release 2.1's, 0.14% on vccd1 and 0.72% on vssd1 (run 209).

9 Caveats
=========

The sky130 SRAM has a typical-only timing view, so every figure that rests on it is an
estimate. Sign-off derates the macros by 10%, and the read paths are held to a margin in the
layout. The view also launches ``dout1`` from the falling edge only, so no timer sees that
each read register must be clocked no later than its macro's ``clk1``. The block's clock tree
puts each ``clk1`` after its read registers, behind a buffer on a read leaf or behind a clock
gate copy of its own, and the project's clock report checks the lag at every corner; a change
to the tree inside the block must keep that order. The reference and payload scrambler sequences and the SFFI code construction are
open items of the specification (section 10), kept in one package.
