==========================================================
Release 2.2: the ID register's version in metal
==========================================================

1. ECO plan
===========

This section is the plan as it stood before the first ECO run (run 182), with the second form
that replaced it after that run (section 3.2). It was made on release 2.1's routed database,
the build of release run 177 (final DEF SHA-256 ``d065cf1fd6e6...``), by reading the next-state
cones of the read data registers and the spare sets there. ``make eco2-plan`` repeats the
reading for the rows of ``flow/eco2_edits.txt`` without editing anything: it finds the three
registers behind their ports, holds each row to the database, and lists the sets by distance.

1.1 Change
----------

The ID register reads 0x46444101 in releases 1.0 to 2.1 and must read 0x46444122 from release
2.2 (specification, section 13; interface document, section 4.1). Read data is registered as
``apb_prdata <= (psel & ~pwrite) ? read_value : 0``, so the change is the next state of
``apb_prdata[0]`` (1 to 0), ``[1]`` and ``[5]`` (0 to 1) on an ID read, and nothing else. The
patch ``eco/eco2.patch`` changes ``BLOCK_ID`` and the expected ID of the two benches that read
it (section 8).

1.2 Next-state logic in release 2.1's netlist
---------------------------------------------

The table gives the cells and nets of release 2.1's netlist that the change reads. Each read
bit ends in an AOI gate whose B1 is the read strobe's complement ``u_apb_registers._0037_``,
so its output is 0 outside a read.

===============================  ==============================================================
Cell or net                      Role in release 2.1
===============================  ==============================================================
``u_apb_registers._0036_``       Read strobe, ``psel & ~pwrite``
``net6736``                      ID decode, address 0x00 without the strobe, from ``rebuffer6744``
                                 (``buf_2``); loads B1 of ``_0384_`` (bit 0), ``_0429_``,
                                 ``_0447_``, ``_0454_`` (bits 8 and 14) and A of ``_0461_``
``u_apb_registers._0101_``       NOT(ID read), ``_0461_`` = NAND(``net6736``, strobe), a
                                 ``nand2_2``; loads the ID terms of bits 18, 22, 25, 26 and 30
``u_apb_registers._0384_``       ``a21oi_1``, bit 0: A1 ``net2633``, A2 ``status_copy[28]``, B1
                                 ``net6736``, the ID term of bit 0
``u_apb_registers._0403_``       ``a21oi_1``, bit 1's last gate: A1 ``_0040_``, A2 ``net3092``
                                 (``clkbuf_1`` from ``_0042_``), B1 ``_0037_``, to the D pin
                                 through ``rebuffer3383``
``u_apb_registers._0419_``       ``a21oi_1``, bit 5's last gate: A1 ``_0057_`` (``a21oi_2``
                                 ``_0417_``), A2 ``_0058_`` (``a22oi_1`` ``_0418_``), B1
                                 ``_0037_``, to the D pin through two inverters
===============================  ==============================================================

Synthesis folded the ID constant into this logic, so bits 1 and 5 have no ID term to
reconnect, and no ID term feeds bits 0, 1 and 5 alone: the decode also feeds bits 8 and 14,
and through ``_0461_`` bits 18, 22, 25, 26 and 30. Every path through a net whose
connections, load or wiring change counts as changed (specification, section 13.6). In
release 2.1 the ``apb_prdata`` D pins keep 5.21 to 6.70 ns of setup at ss on sign-off's
parasitics (run 177's build), so the changed paths start far above their 1.0 ns target.

1.3 Terms, spare set and connections
------------------------------------

The new terms AND NOT(ID) into one input of the last AOI gate of bits 1 and 5; bit 0's ID input
is tied low. Since that gate already takes the strobe's complement, the first form took
NOT(ID read), ``_0101_``, which is 1 outside an ID read:

- bit 1: A2 of ``_0403_`` becomes ``net3092`` AND ``_0101_`` through the set's ``and2_2``;
- bit 5: A2 of ``_0419_`` becomes ``_0058_`` AND ``_0101_`` through the set's ``mux2_2``
  (select ``_0101_``, A1 ``_0058_``, A0 left on the tie-low net);
- bit 0: B1 of ``_0384_`` moves from ``net6736`` to the set's tie-low net.

The spare set is ``spare_store_read_2`` (cells at x 630 to 646 um, y 1,270 to 1,287 um). The
functional cells that the edits join are centred at x 642.8, y 1,368.2 um; that set lies 95 um
from them and the next ones 585 um or more (``spare_correlator_3`` 585, ``spare_write_middle_2``
587, ``spare_store_read_1`` 605 um), and each new wire loads a driver that cannot be resized.
On the strict free-track count of integration notes 7.1 the set has 3 free met2 V tracks
against the minimum of 4 and 9 met3 H and 10 met4 V tracks; 33 met2 V and 30 met3 H tracks
reach it from one side (run 180). The tie connections removed are those of the used gates'
inputs from ``spare_store_read_2_low``, and the set's tie cell gains ``_0384_``/B1.

The nets to route were the five that change pins (``net3092``, ``_0101_``, ``_0058_``,
``net6736``, ``spare_store_read_2_low``) and the two new ones (``eco2_id_bit1``,
``eco2_id_bit5``). Every other net is held. The expected figures were: cells added, removed,
moved and resized 0; nets rerouted exactly 7; changed paths at 4 ns or more of setup at ss,
from 5.2 ns less an added gate and up to 200 um of wire; hold at ff unchanged or better on
the changed paths, which only gain delay, and the bits of ``net6736``'s other loads faster by
the load that bit 0 gives up.

1.4 Second form
---------------

After run 182 (section 3.1) the terms take the decode ``net6736`` itself, whose loads lie
within 120 um of the set, and bit 5's other input ``_0057_``, whose ``a21oi_2`` stands 25 um
from it. The table gives the rows of ``flow/eco2_edits.txt`` that the stage applies.

================================  ====  ==========================  ==========================
Instance                          Pin   Release 2.1 net             Release 2.2 net
================================  ====  ==========================  ==========================
``spare_store_read_2_5_inv_2``    A     ``spare_store_read_2_low``  ``net3092``
``spare_store_read_2_5_inv_2``    Y     none                        ``eco2_id_bit1_n``
``spare_store_read_2_3_nor2_2``   A     ``spare_store_read_2_low``  ``eco2_id_bit1_n``
``spare_store_read_2_3_nor2_2``   B     ``spare_store_read_2_low``  ``net6736``
``spare_store_read_2_3_nor2_2``   Y     none                        ``eco2_id_bit1``
``u_apb_registers._0403_``        A2    ``net3092``                 ``eco2_id_bit1``
``spare_store_read_2_9_mux2_2``   A0    ``spare_store_read_2_low``  ``u_apb_registers._0057_``
``spare_store_read_2_9_mux2_2``   S     ``spare_store_read_2_low``  ``net6736``
``spare_store_read_2_9_mux2_2``   X     none                        ``eco2_id_bit5``
``u_apb_registers._0419_``        A1    ``u_apb_registers._0057_``  ``eco2_id_bit5``
``u_apb_registers._0384_``        B1    ``net6736``                 ``spare_store_read_2_low``
================================  ====  ==========================  ==========================

Bit 1's A2 is then ``net3092`` AND NOT ``net6736`` (inverter and NOR), and bit 5's A1 is
``_0057_`` AND NOT ``net6736`` (the multiplexer passes ``_0057_`` with the decode low and its
tie-low A1 with the decode high). The nets rerouted are again seven: ``net3092``, ``net6736``,
``u_apb_registers._0057_`` and ``spare_store_read_2_low``, and the new ``eco2_id_bit1_n``,
``eco2_id_bit1`` and ``eco2_id_bit5``. The expected figures stand as in section 1.3.

2. Runs
=======

The ECO's runs read release 2.1's database, the build of release run 177 (a clean clone of
commit 3ab3246, copied into the working build folder, whose stamps then matched every
committed input, so that make rebuilt no stage). Each layout is one run of ``make eco2-final``,
which applies the edits, routes the planned nets in the scratch session and splices them.

=====  ============================================================================================
Run    Work
=====  ============================================================================================
182    First form of the plan (section 1.3), nets on met1 to met4: ``make eco2-final``, sign-off's
       ``--only frozen,slack,electrical``, the clock report and the routed equivalence
183    Second form (section 1.4), nets on met1 to met4: the same runs
184    Second form, nets on met1 to met3: the same runs and every own check of section 5. Adopted
185    Whole sign-off of run 184's layout with ``--record``
186    Trial on run 184's edits: the nets routed with twice the layers' spacing, then sign-off's
       ``--only frozen,slack,electrical`` and the timing comparison of section 6. Not adopted
187    First release run: ``make signoff`` from a clean clone of commit 9753af4 (section 7)
188    Release run: ``make signoff`` from a clean clone of commit 8b17a3b, which makes the patched
       copy's description before the first ECO check group (section 7)
=====  ============================================================================================

The run table (``runs/runs.csv``) gives each run's sign-off slack and cell area, which equal
release 2.1's. Its overflow column stays empty for these runs: the layout keeps release 2.1's
global route, and the scratch session's own global route of the seven nets ended with none.

3. Layouts
==========

3.1 Run 182: slew on the first form
-----------------------------------

The router finished the seven nets with no violation and no antenna fault. Sign-off's frozen
and slack groups passed, and its electrical group failed the slew limit of 0.75 ns at ss on
nine pins of two nets. ``u_apb_registers._0101_``, driven by the ``nand2_2`` ``_0461_``, took
396 um of wire: its loads stand 65 um north of the driver and the set 180 um south, and the
slew reached 0.771 ns at each of its pins. ``u_apb_registers._0058_``, driven by the
``a22oi_1`` ``_0418_``, took 100 um to the multiplexer, at 0.802 ns. No buffer can be added, so
the plan took terms with stronger drivers nearer the set (section 1.4). The routed netlist was
proved equivalent to the patched RTL, and the clock report passed.

3.2 Run 183: coupling on met4
-----------------------------

The second form passed frozen, slack and electrical. The clock report passed, but the APB
clock's worst port register, ``u_apb_registers.gain[0]``, arrived 0.080 ns after release
2.0's table at ss, against 0.071 ns in release 2.1 (0.042 against 0.037 at tt, 0.031 against
0.028 at ff). The router had put 70% of the new wire on met4, where the APB clock trunks run
beside the APB logic. Release 2.1's own final DEF, read through the same load script and
reported the same way, gives 0.071, 0.037 and 0.028 ns, so the reading of the DEF adds
nothing, and the 9 ps at ss are the coupling of the new met4 wires to the clock. No clock wire
moved.

3.3 Run 184: met1 to met3
-------------------------

With the nets held to met1 to met3 in the scratch session the router again finished clean,
and the APB port register arrives 0.070, 0.037 and 0.028 ns after release 2.0's table at ss,
tt and ff, within 1 ps of release 2.1. The table gives each net as routed.

==========================  ==========  ==================================  ==========
Net                         Wire (um)   By layer (um)                       Pins
==========================  ==========  ==================================  ==========
``net6736``                 228.5       met2 182.9, met3 45.0, met1 0.6     7
``spare_store_read_2_low``  195.9       met2 128.6, met3 38.0, met1 29.2    30
``eco2_id_bit1``            112.4       met2 97.3, met3 13.8, met1 1.2      2
``eco2_id_bit5``            99.8        met2 84.1, met3 14.5, met1 1.2      2
``net3092``                 76.2        met2 58.0, met3 16.7, met1 1.5      2
``u_apb_registers._0057_``  38.9        met2 29.7, met3 9.2                 2
``eco2_id_bit1_n``          5.4         met2 2.3, met3 3.1                  2
==========================  ==========  ==================================  ==========

The scratch session held 30,609 nets as special wiring, 30,339 of them with wires, and took
10 s for the edits, the hold, both routes and the checks. Its global route had one track of
overflow on one gcell edge in its first routes and none after; the detailed route left no
violation, and the antenna check found none. Sign-off counts 1,776,340 um of wire against
1,775,870 um in release 2.1 (run 175).

3.4 Run 186: twice the spacing
------------------------------

The timing comparison of run 184 (section 6) found the worst unchanged endpoint 0.0195 ns
slower than in release 2.1, from the new wires' coupling to neighbouring nets. Routed with a
non-default rule of twice each layer's spacing, the nets took 6 to 9% more wire, and the
worst unchanged loss rose to 0.021 ns on three endpoints, over the limit: the longer detours
passed more neighbours. The trial was not adopted.

4. Frozen database and DEF comparison
=====================================

Sign-off's frozen group compares run 184's final DEF with release 2.1's: base layers (the same
cells in the same places, fill included), ports, pins, pin order, outline and clock tree are
kept, and the figures are cells added, removed, moved and resized 0, nets rerouted 7, the goals
of the plan (run 185). ``make eco2-def`` compares the two DEFs section by section before
sign-off: every section but the nets is identical (header, blockages, die area, gcell grid,
non-default rules, 185 pins, 2,810 rows, special nets, tracks, vias and 101,639 components),
and of 30,613 nets in the release and 30,616 in the ECO exactly the seven planned ones
changed, four in their connections and wiring and three new, with no other net and none of the
934 clock nets changed. Each of its eight planted inputs failed with its own cause.

5. Own checks on the ECO layout
===============================

The table gives each own check on run 184's layout and patched netlists, each also run on its
planted bad input, where it failed. ``make eco2-checks`` runs them all; the release run
(section 7) ran them again from a clean clone.

==================================  ========================================================
Check (make target)                 Result on run 184
==================================  ========================================================
Floorplan with the used spares      PASS. ``spare_pins``: the 11 listed pins on their planned
(``eco2-floorplan``)                nets, the used spares' other pins tied or open, every other
                                    spare tied with its output open, and the set's tie cell
                                    feeding ``_0384_``/B1. Planted: the layout without the list,
                                    a list naming a missing cell, an unlisted spare's input on
                                    ``net3092``, a listed pin tied back to the low net, and the
                                    three planted faults of release 2.1's check, each failed
Drop-in (same check)                PASS. Outline 2,155.56 x 1,539.52 um, 183 block pins and
                                    512 met5 supply pin shapes equal to release 1.1's table,
                                    so to release 2.1's
DEF comparison (``eco2-def``)       PASS, section 4; eight planted inputs failed
Clock report (``eco2-clock``)       PASS. Skew 0.567, 0.313, 0.231 ns and insertion 3.358,
                                    1.835, 1.252 ns at ss, tt and ff; read registers 0.306,
                                    0.147, 0.091 ns ahead of their clk1; port registers'
                                    arrival against release 2.0's table +0.088, +0.045, -0.040
                                    ns (symbol clock) and +0.070, +0.037, +0.028 ns (APB clock).
                                    Its three planted late clocks failed
Scan shift of the routed netlist    PASS, 8 chains, 6,194 of 6,194 scan flops; a cut chain
(``eco2-scan``)                     failed
Equivalence of the routed netlist   EQUIVALENT with the patched RTL from a reset of both
(``eco2-routed``)                   domains; NOT-EQUIVALENT with ``apb_pready`` inverted
Port comparison (``eco2-ports``)    PASS, 821,621 cycles over all twelve runs, outputs identical
                                    on the sky130 and IHP netlists of the patched RTL; a
                                    damaged netlist failed with 5 faults
Flop count (same target)            PASS, 6,194 on each kit, the 64 listed remaps, no flop
                                    added; a damaged netlist failed
Reset four-state check              PASS on the patched RTL; without reset it failed with 435
(``eco2-sim``)                      unknown control outputs
Port clock assertion (same)         Fired 112,384 times with the read gates held open
STATUS[2] latency (same)            PASS, enable 7 and disable 6 APB cycles at every one of 19
                                    phases; shifted figures failed
ID read (``eco2-bench-id``)         The patched bench passes run ``stop_stalled`` on the
                                    patched RTL and fails it on release 2.1's netlist at the ID
                                    read alone (``APB read at 00: 46444101, expected
                                    46444122``); the patched latency bench fails on release
                                    2.1's RTL at its ID read alone
Timing against release 2.1          PASS, section 6; a planted load and five damaged tables
(``eco2-timing``)                   failed
==================================  ========================================================

Free routing tracks around the used set, by ``make spare-tracks`` on both final DEFs: on the
strict count over the whole window the set had 3 of 78 met2 V tracks free (65% of their length
free), 9 of 48 met3 H (74%) and 10 of 39 met4 V (39%) in release 2.1, and has 1 of 78 (59%),
7 of 48 (70%) and 10 of 39 (39%) after the ECO. From one side, 33 and 31 met2 V and 30 and 30
met3 H tracks reach it, before and after. The other fifteen sets are unchanged, and the same
ten sets stay below the strict minimum of integration notes 7.1.

6. Timing against release 2.1
=============================

``make eco2-timing`` times every endpoint of both layouts at each corner and mode, each from
the DEF and SPEF of its own whole sign-off run (release 2.1: run 175's figures on the build of
release run 177; release 2.2: run 185), as sign-off times them. An endpoint in the fan-out of a
net whose connections, load or wiring changed is a changed endpoint, with every path that ends
there; the other endpoints are held to a loss of at most 0.02 ns. The classification is by
endpoint, so a path into a changed endpoint that touches no changed net is held to the 1.0 ns
target and not to the 0.02 ns rule. Of the 30 endpoints in the fan-out of the seven nets, 10
are timed (``apb_prdata`` bits 0, 1, 5, 8, 14, 18, 22, 25, 26 and 30); the other 20 are open
spare outputs and the tied spare flops, which have no check in either layout.

The table gives the worst slack of each corner, mode and check in both layouts. Every slack
is positive, and none of these worst endpoints is a changed one.

======  =====  =====  ==========  ==========
Corner  Mode   Check  Release     Release
                      2.1 (ns)    2.2 (ns)
======  =====  =====  ==========  ==========
ss      func   setup  +0.450      +0.450
ss      func   hold   +0.346      +0.346
ss      shift  setup  +1.103      +1.103
ss      shift  hold   +0.346      +0.346
tt      func   setup  +1.964      +1.963
tt      func   hold   +0.185      +0.185
tt      shift  setup  +5.271      +5.271
tt      shift  hold   +0.185      +0.185
ff      func   setup  +2.495      +2.495
ff      func   hold   +0.112      +0.112
ff      shift  setup  +6.963      +6.963
ff      shift  hold   +0.112      +0.112
======  =====  =====  ==========  ==========

The table gives each changed endpoint's worst path through a changed net in functional mode,
at ss for setup and at ff for hold, before and after, and the endpoint's worst slack after,
which the targets judge (at least 1.0 ns of setup at ss and hold met at ff). Bit 0's ID term
is tied low, so no timed path through a changed net reaches it in release 2.2. Shift mode
gives the same hold figures and 20 ns more of setup, since the APB clock runs at 40 ns there.

===================  ==========  ==========  ==========  ==========  ==========  ==========
``apb_prdata`` bit   Setup ss    Setup ss    Endpoint    Hold ff     Hold ff     Endpoint
(through)            2.1 (ns)    2.2 (ns)    2.2 (ns)    2.1 (ns)    2.2 (ns)    2.2 (ns)
===================  ==========  ==========  ==========  ==========  ==========  ==========
0 (``net6736``)      +6.416      none        +5.574      +0.409      none        +0.256
1 (``net3092``)      +5.400      +4.753      +4.753      +0.410      +0.518      +0.401
5 (``_0057_``)       +5.206      +4.485      +4.485      +0.385      +0.527      +0.347
8 (``net6736``)      +6.184      +6.046      +5.355      +0.475      +0.515      +0.341
14 (``net6736``)     +6.448      +6.309      +5.617      +0.422      +0.462      +0.315
18 (``net6736``)     +6.509      +6.354      +6.353      +0.389      +0.428      +0.266
22 (``net6736``)     +6.460      +6.264      +6.264      +0.450      +0.489      +0.304
25 (``net6736``)     +6.539      +6.326      +6.326      +0.432      +0.471      +0.300
26 (``net6736``)     +6.515      +6.307      +6.307      +0.438      +0.477      +0.296
30 (``net6736``)     +6.632      +6.416      +6.416      +0.386      +0.425      +0.257
===================  ==========  ==========  ==========  ==========  ==========  ==========

The changed paths lost 0.14 to 0.72 ns of setup at ss, from the new gates and up to 230 um of
wire, against the plan's estimate of at most about 1.2 ns, and gained hold. The worst changed
endpoint keeps 4.485 ns, above its target of 1.0 ns.

The table gives the unchanged endpoint that lost most at each corner, mode and check, and its
loss against release 2.1. No unchanged endpoint loses more than 0.02 ns.

======  =====  =====  ==========  ==================================================
Corner  Mode   Check  Loss (ns)   Endpoint
======  =====  =====  ==========  ==================================================
ss      func   setup  0.013       ``u_apb_registers.pretrigger[1]`` SCD
ss      func   hold   0.006       ``u_apb_registers.superframe_length[2]`` SET_B
ss      shift  setup  0.020       ``u_apb_registers.config_pretrigger[0]`` D
ss      shift  hold   0.006       ``u_apb_registers.superframe_length[2]`` D
tt      func   setup  0.006       ``u_apb_registers.pretrigger[1]`` SCD
tt      func   hold   0.002       ``u_apb_registers.superframe_length[2]`` SET_B
tt      shift  setup  0.009       ``u_apb_registers.config_pretrigger[0]`` D
tt      shift  hold   0.002       ``u_apb_registers.superframe_length[2]`` D
ff      func   setup  0.004       ``u_apb_registers.pretrigger[1]`` SCD
ff      func   hold   0.001       ``u_apb_registers.superframe_length[2]`` SET_B
ff      shift  setup  0.005       ``u_apb_registers.config_pretrigger[0]`` D
ff      shift  hold   0.001       ``u_apb_registers.superframe_length[4]`` D
======  =====  =====  ==========  ==================================================

The worst, 0.0195 ns at ss in shift mode on the path from ``u_apb_registers.pretrigger[0]``
into the configuration copy, is 0.5 ps inside the limit. It comes from coupling: between the
two sign-off runs' SPEF at ss, 211 nets changed capacitance, 204 of them outside the edits,
the largest by 1.66 fF (``u_apb_registers.accumulation[1]``) and 1.54 fF
(``u_apb_registers.pretrigger[0]``, the worst path's start). Routing the nets with twice the
spacing made it worse (run 186, section 3.4). The rule counts the edits' nets as the changed
ones; a neighbour whose load changed by coupling alone is held to the 0.02 ns rule, which it
meets. ``make eco2-timing-fails`` saw the comparison fail on a 10 fF load planted on one net of
release 2.1's worst setup path and on five damaged tables (missing table, unparsed line,
renamed endpoint, changed endpoint at 0.9 ns, negative hold).

8. Patch and its test
=====================

``eco/eco2.patch`` changes three lines: ``BLOCK_ID`` in ``rtl/apb_registers.sv`` from
``32'h4644_4101`` to ``32'h4644_4122``, and the expected ID of the two benches that read it.
``make eco2-source`` applies it to a copy under ``build/eco2/src``. The test part of the patch:

::

    --- a/tb/fidenza_acq_tb.sv
    +++ b/tb/fidenza_acq_tb.sv
    -    localparam logic [31:0] ID_VALUE             = 32'h46444101;
    +    localparam logic [31:0] ID_VALUE             = 32'h46444122;
    --- a/tb/status_latency_tb.sv
    +++ b/tb/status_latency_tb.sv
    -    localparam logic [31:0] ID_VALUE        = 32'h46444101;
    +    localparam logic [31:0] ID_VALUE        = 32'h46444122;

The locked bench stays release 2.1's, and the patched copy differs from it in this line alone;
the reference model does not hold the ID. Of the twelve bench runs, ``stop_stalled`` (27,035
cycles, one ID read after a reset of the APB domain) and ``reset_apb`` (two reads) read the
ID. ``make eco2-bench-id`` runs ``stop_stalled`` of the patched bench on the patched RTL,
which passes, and on release 2.1's synthesized netlist with the kit's cell models, which fails
with one failed check, ``APB read at 00: 46444101, expected 46444122``, and no other error;
the patched latency bench fails on release 2.1's RTL with ``ID reads 0x46444101`` alone. All
twelve runs of the patched bench pass on the patched RTL, and sign-off's bench, coverage,
mutants and gate-level simulation passed on the patched copy (run 185).

The synthesis of the patched RTL, which sign-off's equivalence compares the ECO netlist with,
gives 20,744 cells and 6,194 flops against 21,530 and 6,194 for release 2.1's RTL: the same
synthesis settings on a changed constant reached another mapping. It is only the reference of
the equivalence checks; the layout is release 2.1's netlist with the edits.

9. Picture
==========

``make eco2-image`` draws the seven nets of run 184's layout over the cells of the spare set
and the APB register logic, from the ECO's final DEF (``doc/images/eco2_nets.png``). Inset A
shows the set, with the inverter, the NOR, the multiplexer and the tie cell in use and its
other eleven cells tied; inset B the three changed AOI gates of bits 0, 1 and 5.

.. image:: ../doc/images/eco2_nets.png
   :alt: ECO 2 nets over spare set store_read_2 and the APB logic

10. Weaknesses and what was not run
===================================

- The worst unchanged endpoint keeps 0.5 ps of the 0.02 ns rule (section 6). Coupling is
  read as grounded capacitance in the SPEF; no crosstalk analysis was run.
- The used set fails the strict free-track count before and after (3 and 1 free met2 V
  tracks against 4), and the router finished clean all the same; a later change in this
  set has less room.
- The APB port registers' clock arrival keeps 0.030 ns of its 0.1 ns at ss, as in release 2.1;
  the symbol clock's keeps 0.012 ns.
- The timing comparison classifies by endpoint, and counts only the edits' nets as changed;
  the 204 neighbours whose capacitance changed by coupling are held to the 0.02 ns rule.
- The routed equivalence and sign-off's equivalence prove the ECO netlist against a synthesis
  of the patched RTL, not against release 2.1's netlist with the edits applied by hand.
- No silicon, no gate-level simulation with delays, no crosstalk and no density rule were
  checked, as for release 2.1. The SRAM figures rest on the typical-only view.
- Parts of releases 1.0 to 2.1 still read 0x46444101 and cannot be told apart (interface
  document, section 4.1).

7. Sign-off and release run
===========================

Run 185, the whole sign-off of run 184's layout with the configuration
``signoff/fidenza_acq_100mhz_lp_eco2.toml``, ended in ``SIGNOFF PASS
fidenza_acq_100mhz_lp_eco2: 30 passed`` (not applicable: rebuilt, levels, faults, and record,
which it wrote). Its figures are in ``runs/signoff.csv``: setup +0.450 ns at ss, hold +0.112
ns at ff, power 182.31 mW on the locked workload, IR drop 0.72%, skew 0.551 ns, 0 router and
DRC violations, LVS clean, antenna clean, equivalence of the ECO netlist with the synthesis of
the patched RTL, and the frozen table and goals as in section 4.

Run 187, the first release run, was ``make signoff`` from a clean clone of commit 9753af4. It
rebuilt release 2.1 from synthesis to the GDS with the final DEF of release run 177 (SHA-256
``d065cf1fd6e6...``), ran release 2.1's own checks, its whole sign-off run and its release
bars, each ``SIGNOFF PASS fidenza_acq_100mhz_lp: 29 passed``, then built the ECO with the
final DEF and netlist of run 184 (SHA-256 ``3b18c9959d13...`` and ``5db9ba58021b...``), ran
every own check of section 5 with its planted failures, the ECO's whole sign-off run, the
timing comparison of section 6 with the same figures, and the ECO's release bars, each
``SIGNOFF PASS fidenza_acq_100mhz_lp_eco2: 30 passed``, in 90 minutes, and exited 0. The lock
check is not applicable in a clone that stands alone, and ``signoff lock`` passes in the
working folder. Its log showed one fault of the build: the inner make of the ECO's clock and
floorplan groups parsed the patched copy's design description before any target had made it,
and printed a Python error; their checks ran and passed all the same. Commit 8b17a3b makes
each group make the description first.

Run 188, the release run, was ``make signoff`` from a clean clone of commit 8b17a3b. It built
the same final DEFs of release 2.1 and release 2.2 (SHA-256 ``d065cf1fd6e6...`` and
``3b18c9959d13...``), and ended as run 187: release 2.1's own checks and both its sign-off runs
(``SIGNOFF PASS fidenza_acq_100mhz_lp: 29 passed``), release 2.2's own checks with every
planted failure failing as expected, its whole sign-off run and its release bars (``SIGNOFF
PASS fidenza_acq_100mhz_lp_eco2: 30 passed``), and the timing comparison (``eco2_timing: PASS
... worst unchanged loss +0.020 ns``), in 89 minutes, with exit 0 and no error in its log.
``make handoff`` built release 2.2's views on run 184's build: the GDS, netlist, LEF, the
Liberty view and SPEF of each corner and both SDC from the ECO database, and the IHP netlist
and synthesis report of the patched RTL.
