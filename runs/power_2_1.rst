====================================================
Runs 144 to 177: power recovery of the 100 MHz grade
====================================================

1. Runs
=======

These runs recover the power of release 2.0 (specification, section 12) on its floorplan and
under the limits of ``signoff/fidenza_acq_100mhz_lp.toml``. Run 144 is sign-off's power check
on release 2.0's layout. Runs 145 to 148 take the per-port clock gates of measure M1 through
the flow by ``make final`` and the clock report, runs 149 to 164 and 167 to 174 hold the port
registers' clock arrival to release 2.0's, runs 165 and 166 try measure M2, run 172 is the
whole sign-off of run 171's layout, run 175 that of run 174's layout, with ``--record``, and
runs 176 and 177 are ``make signoff`` from clean clones. Each power figure comes from sign-off's power check on a
routed layout (``--only power`` with an output folder of its own, or the whole run), tabled by
``make power-table``.

2. Run 144: where release 2.0's power goes
==========================================

The power check of run 142's database gave 204.54 mW on the workload run, at 10 ns in
functional mode at the typical corner, 128.0 mW of it the flat 16 mW per SRAM of the limits:

::

    pass total: 204.5 mW on the run test=workload, mode func, corner tt_025C_1v80
    figures: power_mw=204.54 ... clock_power_mw=14.503 sequential_power_mw=24.13
             combinational_power_mw=11.031 macro_power_mw=154.87

The instance table, summed by unit and kind, is in section 5 beside release 2.1's. The store
macros took 5.54 mW each, both ports clocked every cycle, and the accumulator macros 1.18 mW
each, clocked while the unit gate is open.

3. Runs 145 to 148: per-port clock gates (M1)
=============================================

The RTL of M1 (specification, section 12.4) synthesized to 21,530 cells against 20,724 for
release 2.0, with the same 6,194 flops and the same estimate (0.22 ns short of 10 ns before
the layout's margin). The new gates account for 17 cells; the rest is synthesis choosing other
cells in units whose RTL did not change (coarse detector +142, transform +213), for 0.16% more
cell area.

Run 145 placed it at +0.267 ns (ss, ideal clocks) and left +0.597 ns after the clock tree, but
the global routes ended 99 gcell edges over their cut capacity by up to 3 tracks, in the
accumulator read channel at the middle corridor, and three spreading rounds took that to 120,
so the stage stopped. Run 146 put a soft blockage over that channel mouth: the placement fell
to -0.547 ns and the routes ended 118 edges over at the south corridor, so it was taken back.
Run 147 took run 145's layout through detailed routing with the global route's limit raised to
120 edges by 3 tracks: detailed routing ended with no violation and no antenna fault, as it had
at 40 edges by two tracks (run 100). The limit stands at that, with both runs named.

Run 147's clock report passed skew (0.566 ns at ss) and read order, but the port registers
came up to 0.226 ns late at ss against release 2.0. In the tree stage the eight ``clk1`` gates
had stood on the clock port's net while the taps were balanced, and loaded the root so that
every tap read 1.2 ns late. Run 148 took them off the net until they are hung below the read
registers: the taps read 2.75 to 2.99 ns again, and the power check of run 148's layout gave
182.15 mW, 22.4 mW below release 2.0. The port registers still missed by up to 0.258 ns.

4. Runs 149 to 157: port registers' clock arrival
=================================================

The chip top balances the frame synchronizer to release 2.0's clock arrival (design review,
P3), so every port register must stay within 0.1 ns of it at ss, tt and ff. The table of
release 2.0's arrivals (82 symbol-clock and 86 APB registers) is generated from release 2.0's
database by the clock report and committed. The table below gives the attempts and the worst
difference of each clock at ss, where each of them missed first; tt missed too in runs 147,
151, 152 and 154.

======  ===================================================================  =========  =========
Run     Change                                                               sym_clk    apb_pclk
======  ===================================================================  =========  =========
147     none (leaves of the tree builder)                                    +0.226     +0.165
148     ``clk1`` gates off the port net during tap balancing                 +0.258     +0.151
149     port registers on leaves of their own, one size or delay cell a      +0.136     +0.120
        round towards the table, on the placement's estimate
151     each leaf's size and feed chosen of all settings together            -0.207     +0.248
152     and on the routed wires, each leaf resized in the ECO stage          +0.155     +0.253
153     and a late leaf fed from further up in the ECO stage                 -0.080     -0.100
154     and no size whose clock slew passes 0.3 ns                           -0.107     -0.248
155     and up to three delay cells ahead of an early leaf                   -0.071     +0.124
156     and a second ECO round on the routed wires of the first              +0.063     +0.151
157     leaves split by 100 um squares: the global routes overflowed         no route   no route
158     sizes judged by the largest miss of each leaf's registers            +0.063     +0.151
159     no feed above a clock gate; slew guard 0.25 ns                       +0.157     +0.119
160     a leaf below a gate is a copy of that gate, which may climb          +0.139     +0.127
161     the ECO stage takes its own delay cells out of a late leaf           +0.146     +0.099
162     the ECO stage sizes those delay cells with the leaf                  +0.148     +0.067
163     groups of at most eight: the global routes overflowed                no route   no route
167     groups that span at most 150 um: the global routes overflowed        no route   no route
168     the ECO stage splits a leaf that spans more than 150 um              +0.145     +0.067
171     and splits again while a half spans too far                          +0.147     +0.067
173     a gate copy still off its target drives a buffer sized with it       +0.135     +0.067
174     a leaf anywhere below a gate's tree becomes a copy of the gate       +0.088     +0.071
======  ===================================================================  =========  =========

The placement's estimate read the port registers' clock 0.07 to 0.16 ns early against the
routed wires of run 147, so a tree balanced on it alone could not hold 0.1 ns, and the ECO
stage finishes the leaves on extracted wires. Run 153 passed but left 50 slew violations,
clkbuf_1 leaves driving ten registers at 0.88 ns. In runs 156 and 158 one APB leaf's middle
sat on its mean target while one register on it was 0.151 ns late, so the ECO stage now judges
each leaf by the largest miss of its registers.

From run 161 to run 171 one leaf of the result registers stayed 0.14 to 0.15 ns late at ss:
a copy of the output clock gate on eleven registers, fed through one delay cell of the ECO
stage, was that late, and without the cell about as early, whatever the sizes of both. Split
finer in the tree stage, the added leaves overflowed the global routes (runs 163 and 167). In
run 173 such a gate copy drives a buffer in place of its registers, and the ECO stage sizes
the gate, the buffer and any delay cell together; a buffer leaf two levels below the output
gate, which could not be fed from above its gate, then came 0.135 ns late. In run 174 a leaf
anywhere below a gate's tree becomes a copy of that gate, which can climb the free tree, and
every port register of both clocks is within 0.1 ns of release 2.0 at every corner:

::

    check port_clock_slow: PASS worst difference +0.088 ns (limit 0.1) at u_result_stream.out_data[4]$_DFF_PN0_, 82 registers of sym_clk
    check port_clock_slow: PASS worst difference +0.071 ns (limit 0.1) at u_apb_registers.gain[0]$_DFFE_PN0P_, 86 registers of apb_pclk
    check port_clock_typical: PASS worst difference +0.045 ns (limit 0.1) at u_result_stream.out_data[39]$_DFF_PN0_, 82 registers of sym_clk
    check port_clock_fast: PASS worst difference -0.040 ns (limit 0.1) at u_result_stream.out_data[17]$_DFF_PN0_, 82 registers of sym_clk

Sign-off's clocks, slack, electrical and equivalence checks passed on run 174's layout, with
setup at +0.450 ns (run 171: +0.644 ns).

5. Runs 158, 164, 172 and 175: whole sign-off runs
===================================================

The whole sign-off of run 158's layout failed three checks:

::

    FAIL  clocks   slew/func/tt_025C_1v80: 157.74 ps (at most 150), u_result_stream.out_data[1]$_DFF_PN0_/CLK; 11 of 6194 pins over
    FAIL  gatesim  final/test=gaps_alternate: ... result_data 00005050b04a0000 while result_valid is low
    FAIL  equiv    registers: 25 of 6210 registers' next states differ from the synthesised netlist: u_result_stream.out_data[10] ...

The port leaves had taken a size whose clock slew passed 0.3 ns at ss, which gave 0.158 ns at
tt against sign-off's 0.15 ns, so the guard became 0.25 ns at ss. The ECO stage and the tree
had fed late leaves from one or two drivers further up, and for the result registers that
reached above their output clock gate, so they loaded in every cycle: the gate-level runs saw
``result_data`` change while ``result_valid`` was low, and equivalence found the 25 registers.
No feed now passes a clock gate, and a leaf below a gate is a copy of the gate (run 160). The
own equivalence of the routed netlist would have shown the same; it was not run on runs 145 to
158, and their port figures are not those of a correct layout. Run 164, run 162's layout built
again, passed equivalence and the gate-level runs and failed only clock slew at tt: 0.266 ns at
11 registers of one gate copy, one of them 250 um from the other ten. The ECO stage now splits a
leaf whose registers span more than 150 um or see more than 0.25 ns of slew at ss, in both of
its rounds, moves both halves to the middle of their registers and splits again while a half
spans too far (runs 168 to 171). Sign-off's clocks, slack, electrical and equivalence checks
passed on run 171's layout.

Run 172, the whole sign-off of run 171's layout, passed every check but ``goals``, which
failed only because ``tb/pending`` still listed the power goal that it met:

::

    FAIL  goals   pending/power_mw: nothing fails under the pending row fidenza_acq_100mhz_lp:goals:power_mw: remove the row
    figures: ... power_mw=182.27 period_ns=10 setup_slack_ns=0.64419 hold_slack_ns=0.11094 ...
    SIGNOFF FAIL fidenza_acq_100mhz_lp (not signed off): 28 passed; failed: goals

The row is removed. The mutants check kept two survivors, the twiddle rounding bit and the
early timing-fraction copy of release 2.0; the SRAM write clock survivor of release 1.1 is no
longer among them. Skew is 0.561, 0.321 and 0.235 ns at ss, tt and ff, insertion 3.359 ns at
ss, and every read register stands at least 0.091 ns ahead of its ``clk1``.

Run 175, the whole sign-off of run 174's layout with ``--record``, passed every check:

::

    figures: ... power_mw=182.31 period_ns=10 setup_slack_ns=0.44985 hold_slack_ns=0.11162 ...
    SIGNOFF PASS fidenza_acq_100mhz_lp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It ran in a copy of the working folder, where the lock has nothing to compare; the same two
mutants survived, and the static drop is 0.14% on vccd1 and 0.72% on vssd1 (estimates). Its
clock figures are those of run 174: skew 0.567, 0.313 and 0.231 ns at ss, tt and ff, insertion
3.358, 1.835 and 1.252 ns, every read register at least 0.091 ns ahead of its ``clk1``, and
every port register within 0.088 ns of release 2.0.

Run 176, the first ``make signoff`` from a clean clone of commit a71804b, built the same final
DEF and netlist as run 174 (SHA-256 d065cf1fd6e6... and 65ecb53f74d8...) and passed every own
check but one planted failure: the port comparison passed its damaged netlist. The damage held
the store's first read register loading in every cycle, which in release 2.0 took the unknown
data that the macro drives after an edge without a read; with ``clk1`` gated the macro keeps
its last read data, so the damage no longer reaches a port. The damage now holds that register
from loading, and the comparison finds 20 differing cycles in the workload run. Run 176 was
stopped during its sign-off run, and run 177 started from the fixed commit.

Run 177, ``make signoff`` from a clean clone of commit 3ab3246, built every stage from
synthesis to the GDS in 47 minutes, with the same final DEF and netlist as run 174. Every own
check passed and failed on its planted input, and both sign-off runs passed:

::

    PORT PASS 821621 cycles compared, outputs identical on sky130 and ihp (workload, ...)
    FLOPS PASS 6194 flops on each kit, 64 mapped differently, all listed
    SCAN PASS 8 chains shift at 40 ns, 6194 of 6194 scan flops, each chain on its own clock alone
    check clock: PASS at every corner
    SIGNOFF PASS fidenza_acq_100mhz_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fidenza_acq_100mhz_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The second is the run with the release bars (``--release``). The record check compared the
figures with those of run 175 and passed. The lock is not applicable in a clone that stands
alone; it passed in the working folder. ``make handoff`` then built every view of release 2.1
on that build.

6. Measure M2 (runs 165 and 166)
================================

Run 165 kept repair off every cell that drives a clock net, which had sized clock buffers up
to ``buf_16``, and gave the read leaves and their hubs ``clkbuf_8`` in place of ``buf_16``. Its
power check gave 181.81 mW against 182.19 mW for run 164's layout, the clock tree's cells
falling from 13.01 to 12.61 mW, but setup after the ECO stage fell from +0.509 to +0.332 ns.
The tree builder itself takes ``buf_16`` as the root of each gated net's tree, 194 of them in
run 165; run 166 named ``clkbuf_8`` as that root, and the global routes ended 151 edges over,
so the stage stopped. M2 was not adopted: 0.38 mW for 0.18 ns of setup margin. Most of a
leaf's power is the switching of its registers' clock pins and wires, which no size changes.

7. Power by unit
================

The table compares release 2.0 (run 144) with release 2.1's layout (run 175), in mW, beside
the flat 128.0 mW of the SRAMs that both carry.

=====================  =============  ==============  ==========
Unit                   Release 2.0    Run 175         Change
=====================  =============  ==============  ==========
Segment store          23.73          5.67            -18.06
Segment correlators    23.32          23.30           -0.02
Clock tree (layout)    12.88          13.11           +0.23
Energy accumulator     6.00           3.11            -2.89
Timing repair          4.69           3.27            -1.42
Transform              1.48           1.50            +0.02
Other units            4.44           4.35            -0.09
Total                  76.54          54.31           -22.23
Sign-off figure        204.54         182.31          -22.23
=====================  =============  ==============  ==========

The store's macros fell from 22.17 to 4.57 mW and the accumulator's from 4.70 to 1.80 mW,
17.6 and 2.9 mW against the plan's 17.7 and 2.35 mW. The store's flops fell from 1.44 to
0.89 mW with the word registers behind their gate. The repair cells fell by 1.42 mW with the
other netlist, which no measure aimed at, and the port leaves added 0.23 mW to the clock tree.
The goal of 185 mW is met with 2.7 mW to spare.

8. Not done or not checked
==========================

Measure M3 was not run. The units that wait between windows are gated in release 2.0 (the
transform, accumulator, peak search, despreader, result stream and APB bank), as the plan
review found (design review, P1), and the segment correlators take a hypothesis every cycle;
the capture control, coarse detector and sample input left ungated take 2 mW in all.
Measure M4 was not run: M1 met the goal, and repair's cells fell by 1.42 mW with the new
netlist alone.

The worst-path tables were first read on run 172's inputs and read again on run 175's, the
layout of the release (record "Run 175: worst timing paths of release 2.1"). The power figures rest
on the SRAM's typical-only view and the flat 16 mW per macro of the limits, and are estimates.
