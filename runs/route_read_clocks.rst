==============================================
Runs 57 to 74: read clocks of the SRAMs
==============================================

1. The limit
============

On sky130 ``dout1`` is valid from the falling edge after a read until the
next rising edge at the macro, and the wrapper's read register loads on
that rising edge. The register's clock must therefore not arrive after the
macro's ``clk1``. The macro's timing view launches ``dout1`` from the
falling edge only, so static timing shows half a cycle of hold slack and
cannot see the limit. The clock report gained an item for it: the latest
arrival at each read register less the earliest at its ``clk1``, with the
derates of the constraints and with the shared part of the tree credited
as the timer does, must not be positive at any corner.

On the layout of run 52 the item failed at every corner: the registers
came up to 0.310 ns (slow), 0.202 ns (typical) and 0.151 ns (fast) after
their ``clk1``. The tree builder had put the macro pins among the earliest
sinks, and spread each macro's 32 read registers over up to five leaves,
some under another tap.

2. Runs
=======

Run 57 is the synthesis of the RTL with the four-hypothesis hold-off and
the discard of a window in capture (19,505 cells, 6,001 flops). Runs 58 to
66 rebuild the tree from the placement of run 57. Figures are those of
the clock report on the routed database at the slow corner, with maximum
RC and the late derate; lag is the worst read register's.

+-------+----------------------------------------------------------------+-----------+-------+---------+
| Run   | Read clock structure                                           | Insertion | Skew  | Lag     |
+=======+================================================================+===========+=======+=========+
| 58    | clk1 behind a clkbuf_2 on the latest of the registers' leaves  | 3.643     | 0.859 | +0.006  |
+-------+----------------------------------------------------------------+-----------+-------+---------+
| 59    | One clkbuf_8 leaf for the 32 registers, clk1 one clkbuf_2      | 3.936     | 1.060 | -0.330  |
|       | behind it                                                      |           |       |         |
+-------+----------------------------------------------------------------+-----------+-------+---------+
| 60    | Two leaves, fed two levels up or through gate copies           | (placement estimate of clk1 |
|       |                                                                | up to 3.67 ns; not routed   |
|       |                                                                | further)                    |
+-------+----------------------------------------------------------------+-----------+-------+---------+
| 61    | Two buf_16 or gate-copy leaves hung on the tap's output        | 3.850     | 1.107 | -0.212  |
+-------+----------------------------------------------------------------+-----------+-------+---------+
| 62    | Four leaves of eight, delay cells ahead                        | 3.795     | 1.220 | -0.182  |
+-------+----------------------------------------------------------------+-----------+-------+---------+
| 63    | A tap of its own on the trunk, placed among the registers      | 3.717     | 1.260 | -0.204  |
+-------+----------------------------------------------------------------+-----------+-------+---------+
| 64    | The same tap placed beside the old tap                         | 3.369     | 0.754 | -0.199  |
+-------+----------------------------------------------------------------+-----------+-------+---------+
| 65    | A hub buffer among the registers feeding the four leaves       | 3.420     | 1.143 | -0.202  |
+-------+----------------------------------------------------------------+-----------+-------+---------+
| 66    | clk1 buffer on the leaf nearest the pin, delay cells barred    | 3.307     | 0.663 | -0.169  |
|       | after an overshoot                                             |           |       |         |
+-------+----------------------------------------------------------------+-----------+-------+---------+

A copy of the clock gate with 16 registers took 0.87 ns at the slow
corner (run 61). Hung on a tap's output, the new leaves slowed every other
branch of that tap by 0.6 ns (run 62); a new tap placed among its
registers, 500 um or more from the trunk, slowed the trunk and every tap
behind it by 0.45 ns (run 63). In run 65 the clk1 buffer hung on the leaf
lowest in x, 460 um from the pin, which came 0.28 ns after its siblings,
and one group lost its delay cells to an overshoot on the last round.

3. Result
=========

Run 66 stands: at the slow, typical and fast corners the worst lag is
-0.169, -0.093 and -0.060 ns, skew 0.663, 0.363 and 0.237 ns, insertion
3.307, 1.801 and 1.196 ns. The earliest sinks are now read registers
(2.643 ns at the slow corner), so skew has 37 ps left against 0.7 ns.
Sign-off's slack check on run 66 read setup +0.726 ns and hold +0.078 ns;
the setup path is inside the transform (twiddle register to butterfly
sum), not at the memories.

4. Clock slew at the typical corner
===================================

The whole sign-off run on the layout of run 66 (run 67, stopped once its
clocks check had failed) read 181.9 ps of slew at the typical corner on 32
read registers against 150 ps: the eight registers of the leaf that feeds
each gated macro's clk1 buffer, since that copy of the clock gate also
drove the wire to the buffer at the pin. Moving the buffer beside the leaf
in the tree step (run 68) changed the placement enough that global route
kept two gcell edges over capacity beside three new taps that shared one
spot; placing each new tap 60 um towards its registers (run 69) moved the
overflow to the south channel, where five rounds of spreading gave 3, 4, 1,
6 and 5 edges over and did not converge. Both were set aside. Run 70 keeps
the tree of run 66 and moves the four buffers in the ECO stage instead,
which reroutes 108 nets on the routed database: the clock report reads
lag -0.169, -0.093 and -0.060 ns, skew 0.671, 0.362 and 0.235 ns and
insertion 3.317, 1.798 and 1.190 ns at the slow, typical and fast corners.

5. Sign-off
===========

The whole sign-off run on the layout of run 70, from a clean checkout of
commit 54773dd (run 71), ended in ``SIGNOFF PASS fidenza_acq: 29 passed``
in 20.5 minutes; frozen, rebuilt, levels and faults do not apply, and its
figures were recorded with ``--record``.

=====================  ===========  ===========
Figure                 Run 53       Run 71
=====================  ===========  ===========
setup_slack_ns         +1.581       +0.651
hold_slack_ns          +0.043       +0.096
power_mw               151.77       152.46
ir_drop_pct            0.080        0.080
drc_violations         0            0
cell_area_um2          332,610      328,311
synth_cells            19,605       19,497
lines and branches     100%         100%
mutants (control)      29/30 (18)   29/30 (18)
=====================  ===========  ===========

The clocks check, which failed in run 67 on the typical-corner slew, passes
with all 16 items. The surviving mutants are the same three as in run 53.

6. Skew margin
==============

With the read registers the earliest sinks, skew at the slow corner has
29 ps left against 0.7 ns. Run 72 brought the read registers 0.1 ns
before the taps' target in place of 0.2 ns, which would have moved them
and their clk1 about 0.1 ns later, still under the latest sink. Its
placement after the tree differed enough that global route kept one gcell
edge over capacity in the south channel after three rounds of spreading,
as in runs 68 and 69, so run 70 stands. Global route at the inner-gap
mouths of the south channel is close to capacity, and a change of the
tree step moves the overflow rather than removing it.

7. Cells without a load
=======================

An independent review of the changes found that the read leaves had left
cells of the tree builder without a load. Run 73 keeps the tree of run 70
and removes in the ECO stage every clock cell whose output drives nothing,
and then those above it: 40 cells (leaf buffers, copies of the
accumulator's clock gate and one whole tap with its delay cells), up to
two delay cells whose input is a trunk net, which stay so that the trunk
keeps its routes; 106 nets were rerouted with no router violation. The
clock report's read clock item now keeps the 0.05 ns hold uncertainty of
the constraints as its limit. On run 73 it reads lag -0.169, -0.093 and
-0.060 ns, skew 0.669, 0.361 and 0.234 ns and insertion 3.317, 1.798 and
1.190 ns at the slow, typical and fast corners.

The whole sign-off run on run 73, from a clean checkout of commit a0b2ecd
(run 74), ended in ``SIGNOFF PASS fidenza_acq: 29 passed`` in 19.7
minutes, with setup +0.656 ns, hold +0.092 ns, power 152.26 mW, IR drop
0.080%, cell area 327,664 um2, DRC 0, LVS clean, coverage 100% and the
same three surviving mutants; its figures are recorded in
runs/signoff.csv.

