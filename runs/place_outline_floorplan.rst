==============================================
Runs 75 to 100: floorplan at the 45% outline
==============================================

1. Starting point
=================

The first floorplan (runs 1 to 74) held three R0 macro columns and needed
2,267.3 um of width, so its outline of 2,267.3 x 1,618.4 um gave 31.2% at
placement. The outline is now computed from the netlist at 45% and 1.40:1
and snapped down to whole sites and rows, 2,155.56 x 1,539.52 um
(3,318,528 um2), and the macros were rearranged to fit it: two rows of four
macros turned a quarter, the correlator column at the west edge, the store
macros in the two western columns and the accumulator macros in the two
eastern ones, each group's ``dout1`` faces sharing a read channel. Every
macro column is a hard blockage over the core's height, and its strips
beside the macros are the routing corridors.

All runs use the netlist of the four-phase handshake (19,586 cells, 6,003
flops). Figures at placement are the placement report's: slack at the slow
corner with ideal clocks, scan flops, clock gates, uncertainty and derates,
and overflow of a global route with the report's own capacity cuts. Later
rows give the overflow of the flow's global route stage, after the tree
and three spreading rounds.

2. Runs
=======

The table lists each run and what it changed from the one before.

=====  ==============================================================  ======  ========
Run    Change                                                          WNS     Overflow
=====  ==============================================================  ======  ========
75     Plan's widths: read channels 122 um, write channels 41 um,      -0.206  5,796
       units fenced where they split over two channels
76     Read channels 96, write channels 67, macro faces on the         --      34,218
       router's 6.9 um grid; the split rule fenced the transform
       and the despreader into the accumulator read channel
77     Every unit fenced into the channel of the data flow             --      88,302
78     No fence at all                                                 -0.590  849
79     Correlator units fenced                                         -1.252  1,319
80     Correlator units and the top-level cells between them fenced    +0.053  636
81     Soft blockages at every channel's mouth on the middle corridor  -0.171  2,869
82     Macro faces toward the middle corridor 0.8 um inside a cell     -0.421  1,213
83     Transform and accumulator fenced as well                        +0.188  30,987
84     Scan enable kept out of the placer's repair, one buffer a       -0.213  199
       column
85     Run 83's fences again, with run 84                              -0.132  16,633
86     Read 90, write 67, east 60                                      -0.271  1,325
87     Read 115, write 42, east 42                                     +0.103  601
88     Read 104, write 68, east 42                                     +0.107  455
89     Soft blockages in the write channels, 80 um beyond the middle   --      60
       corridor (global route stage)
90     Write 74, east 36, blockages 200 um beyond the corridor         --      441
91     Read 112, write 62, east 34                                     --      75
92     Soft blockages in the read channels at the corridor's height    --      293
93     Two free sites beside every cell instead of one                 --      277
94     Middle corridor half of the spare height instead of 40%         --      20
95     Soft blockages also 150 um from the edge corridors              --      132
96     Despreader and result stream fenced into the east channel       --      295
97     Routability-driven global placement                             --      1,722
98     Soft blockages 120 or 250 um from the north corridor            --      265
99     Cells moved out of each crowded gcell between rounds            --      1,107
100    Run 94, routed in detail                                        +0.747  18 edges
=====  ==============================================================  ======  ========

3. Causes
=========

Left to its wiring, the placer spread a third of the slices into the store
read channel (run 78); the correlator column then held 47% and the
detector's paths grew by 1.3 ns through top-level cells left outside the
fence (run 79). Fenced with those cells, the correlator units hold 60% of
their column and 96.8% of their area stands in it (run 80).

Every other fence made the fenced unit spread over the full 1,526 um of its
channel, and its wires crossed the middle corridor many times (runs 77, 83,
85). The placer's own placement of those units by wiring stays.

The write channel at the south edge's centre held a dense block of
buffers in every run up to 83: the scan enable's tree, grown by the placer's
timing repair from the port at the south edge, with branches across every
macro column (962 nets crossed the east store column, 561 of them between
buffers). Kept out of that repair and fed by one buffer a column, the scan
enable dropped the overflow from 849 to 199 (run 84).

Every later overflow stood where the middle corridor opens into a channel,
as vertical demand: the read data of the north macros, the units' own wires
and the nets that turn out of the corridor cross there. Wider read channels
moved it into the write channel and back (runs 86 to 91). Soft blockages in
the write channels near the corridor (run 89) and a middle corridor of half
the spare height (run 94) left 18 gcell edges one or two tracks over the
cut capacity. Each change of placement moved the hot spot elsewhere (runs
95 to 99), so the floorplan of run 94 stands.

4. Detailed routing
===================

Run 100 routed run 94 in detail: no violation after the router's passes,
setup slack +0.747 ns and hold +0.097 ns at global route. The global route
stage therefore lets detailed routing start where at most 40 gcell edges
stand at most two tracks over the cut capacity, and stops otherwise.

5. Not checked
==============

The placements were judged by the placement report's global route, which
uses the cuts of the flow's global route stage, and by the flow's stage
itself from run 89 on. The congestion of runs 75 to 88 was not routed
further.
