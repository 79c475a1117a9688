================================================
Runs 101 to 113: clock tree on the new floorplan
================================================

1. Starting point
=================

The tree of the first floorplan was carried over with a new trunk: down
the east channel from the port at the north-east corner to the middle
corridor, west along it, and a drop inverter in each channel feeding four
regional taps (run 100). After routing and the ECO stage its figures were
close to the limits, as on the first floorplan:

========  ======  =========  ======================
Corner    Skew    Insertion  Read register lag
========  ======  =========  ======================
slow      0.674   3.157      -0.162
typical   0.365   1.730      -0.086
fast      0.246   1.169      -0.055
========  ======  =========  ======================

(ns; the lag is the latest read register's clock arrival less the earliest
``clk1`` arrival with the derates and the shared-tree credit, limit -0.05.)

The earliest sinks were the accumulator read registers (2.48 ns at the
slow corner), 0.3 to 0.5 ns before their ``clk1``: behind a copy of the
accumulator's clock gate, the ``clk1`` buffer, which the ECO stage moves
beside its leaf, drives the long wire to the pin. The latest sinks were
despreader and result stream registers behind gate copies (3.16 ns), and
below balanced taps the leaves still spread by up to 0.45 ns.

2. Runs
=======

Each run changes the tree step and is routed to the ECO stage; figures
are the clock report's at the slow corner, and the lag at the fast one.

=====  ==============================================================  =====  =========  ======
Run    Change                                                          Skew   Insertion  Lag
=====  ==============================================================  =====  =========  ======
101    Every early leaf padded to the taps' target                     0.676  3.159      -0.058
102    Read leaves padded to the leaf that feeds clk1                  0.714  3.179      +0.044
103    clk1 behind a clkbuf_2; read leaves to their latest             0.750  3.241      -0.075
104    Gated read registers aimed at the target itself                 0.793  3.424      -0.035
105    Leaves to the ninth decile of their arrivals; read taps after   0.656  3.225      -0.036
106    clk1 aimed 0.1 ns after the leaves' target                      0.708  3.187      -0.067
107    A gate copy of its own for each accumulator clk1, at the pin    0.516  3.244      -0.049
108    That copy padded to 0.32 ns after the latest register           0.507  3.247      -0.051
109    Gated registers 0.30 ns before the target, copy 0.40 after      0.606  3.284      -0.065
=====  ==============================================================  =====  =========  ======

Run 102 moved read registers past ``clk1``, run 104 put the accumulator
``clk1`` last, and runs 105 and 107 left the fast corner 1 to 14 ps short
of the order limit. Only the gate copy of its own at the pin (run 107)
brought the accumulator ``clk1`` within 0.3 ns of its registers, which
halved the skew's excess over the population. Runs 108 and 109 trade the
two margins against each other: a larger lead at the slow corner gives
about 40% of it at the fast one, and the rest of it makes ``clk1`` later.

3. Result
=========

Run 110 is run 109 on the main build, with every stage to the GDS and the
global route stage keeping its first route that passes (11 gcell edges one
track over the cut capacity, where each spreading round had doubled them).
The whole sign-off run on it (run 111, commit 9a86584) failed one check:

::

    FAIL  clocks       14 of 16 items passed, 191 s
            fail slew/func/tt_025C_1v80: 236.66 ps (at most 150),
            u_energy_accumulator.g_ram[1].u_ram.read_data[31]$_DFFE_PP_/CLK;
            104 of 6003 pins over

The 104 pins were the accumulator read registers, eight on each copy of
the clock gate. The read leaves took their registers in order of x, which
on a turned macro runs across the face, so each copy drove eight registers
spread over the face's 683 um. Taken in order along the face (run 112), no
register clock pin of the symbol domain is over 0.15 ns at the typical
corner, and every margin grew. After the ECO stage of run 112:

========  ======  =========  ======================
Corner    Skew    Insertion  Read register lag
========  ======  =========  ======================
slow      0.528   3.265      -0.202
typical   0.303   1.792      -0.112
fast      0.227   1.222      -0.075
========  ======  =========  ======================

The skew margin grew from 26 ps (run 100) to 0.17 ns, the insertion margin
is 0.235 ns, and the read order at the fast corner keeps 25 ps, against
5 ps in run 100. Run 113 is the whole sign-off run on run 112.

4. Not checked
==============

The balancing steps measure arrivals on placement estimates, and the
routed arrivals came 0.1 to 0.25 ns later, unevenly. A balance on the
extracted wires of the routed database, as an ECO step, was not tried.
