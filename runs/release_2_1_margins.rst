===================================================================
Runs 178 to 181: release 2.1's margins, hot gcells and spare tracks
===================================================================

1. Runs
=======

These runs read release 2.1's layout for the causes of its margins, the nets of its global
route's hot gcells and the free routing tracks around its spare sets (specification, section
12.7). None of them changes release 2.1's RTL, constraints, flow settings or layout.

=====  ============================================================================================
Run    Work
=====  ============================================================================================
178    Worst setup path of each margin class at ss on three layouts, by ``make margin-paths`` and
       ``make margin-table``: release 2.1 (the build of release run 177), release 2.0 (the build
       of release run 143) and run 171's layout (a clean rebuild of commit ad5740d, the last
       layout before the step that met the port-register arrival, with the same final DEF as
       run 171, SHA-256 5386b8adf690...)
179    Nets of the global route's hot gcells, release 2.1 beside release 2.0, by ``make
       route-hot-gcells`` on the builds of runs 177 and 143, and the picture of section 3
180    Free routing tracks around the sixteen spare sets by ``make spare-tracks`` on the final
       DEF of run 177 and of run 143, and ``make spare-tracks-fails`` on its planted input
181    Trial of the fix of section 2.6 in a scratch copy of run 177's build: the setup repair of
       the tree and global route stages held to a setup margin of 0.6 ns, with ``make final
       clock-report``, sign-off's ``--only slack,electrical,power`` and then a whole sign-off
       run of its layout. Not adopted
=====  ============================================================================================

Each script reads the inputs of the build that it is given and writes into an output folder of
its own. The timing of run 178 uses sign-off's extracted SPEF at ss of each build, the kit's
Liberty views, the run-time SRAM view and the constraints of each build's own commit, loaded as
``make path-tables`` loads them (``flow/timing_inputs.tcl``). Every figure on an SRAM path
rests on the macro's typical-only view and is an estimate.

2. Run 178: causes of the setup margins
=======================================

2.1 Classes
-----------

The classes are those of the worst-path tables of release 2.1 below +0.60 ns at ss in
functional mode and the reset port in scan shift. ``flow/margin_classes.txt`` names each by
its start and end, and ``flow/margin_paths.tcl`` reports the worst setup path of each class and
the path with the same start and end as release 2.1's worst, where that end exists. The table
gives the worst slack of each class on the three layouts.

====================================================  ==========  ==========  ==========
Class (start to end)                                  Release     Run 171's   Release
                                                      2.0         layout      2.1
====================================================  ==========  ==========  ==========
Accumulator's squares (inside the accumulator)        +0.782      +0.644      +0.450
Synchronized symbol reset to the accumulator's gate   +1.337      +1.864      +0.502
enable
Transform (inside ``u_fft16``)                        +0.857      +0.895      +0.546
``result_ready`` to the output gate's enable          +0.890      +0.877      +0.598
``sym_rst_n`` to the accumulator's gate enable, scan  +2.519      +2.262      +1.103
shift, 10 ns maximum delay
====================================================  ==========  ==========  ==========

Release 2.1's figures equal its worst-path tables (record "Run 175: worst timing paths of
release 2.1"). Release 2.0's come from the build of its release run 143, whose layout equals
run 142's.

2.2 Clock or data
-----------------

The table gives each class's worst path of release 2.1 beside the path with the same start and
end on run 171's layout and on release 2.0, split into the launch clock's arrival at the start
register (or the input delay of a port), the capture clock's arrival within its period, the
data delay from the launch, and the setup or clock gating time. A maximum delay has no capture
clock. Times in ns.

=====================  =============  ======  =======  =======  =====  =====  ======================
Class                  Layout         Slack   Launch   Capture  Data   Setup  Data cells (repair)
=====================  =============  ======  =======  =======  =====  =====  ======================
Accumulator's squares  2.1            +0.450  3.072    2.707    8.408  0.440  21 (3)
Accumulator's squares  run 171        +1.072  3.087    2.735    7.803  0.435  22 (4)
Accumulator's squares  2.0            +1.765  3.018    2.764    7.342  0.441  20 (1)
Reset to gate enable   2.1            +0.502  3.051    2.070    7.809  0.420  20 (17)
Reset to gate enable   run 171        +1.878  3.043    2.062    6.406  0.442  14 (11)
Reset to gate enable   2.0            +1.770  2.932    1.763    6.306  0.459  14 (11)
Transform              2.1            +0.546  2.989    2.726    8.501  0.446  13 (1)
Transform              run 171        +1.590  2.977    2.717    7.453  0.447  13 (2)
Transform              2.0            +0.960  2.959    2.605    7.981  0.448  15 (3)
``result_ready`` gate  2.1            +0.598  9.085    2.334    1.795  0.459  5 (4)
``result_ready`` gate  run 171        +0.942  9.086    2.325    1.424  0.473  6 (4)
``result_ready`` gate  2.0 (nearest)  +0.890  9.009    2.067    1.311  0.454  5 (3)
Reset port, shift      2.1            +1.103  0        none     8.456  0.441  25 (22)
Reset port, shift      run 171        +2.310  0        none     7.240  0.450  20 (17)
Reset port, shift      2.0            +2.875  0        none     6.678  0.447  18 (15)
=====================  =============  ======  =======  =======  =====  =====  ======================

Release 2.0 has no ``u_result_stream.u_output_gate.u_cell_12``, since the tree numbers its gate
copies anew, so its row is the worst path of the class (``u_cell_4``). Every class is a data
loss. The clock arrivals at both ends stay within 0.03 ns of run 171's, and within 0.13 ns of
release 2.0's but for two captures, which come later in release 2.1 and so gain slack: the
reset class's by 0.31 ns and ``result_ready``'s by 0.27 ns. The data delays grew by 0.37 to
1.40 ns against run 171 and by 0.48 to 1.78 ns against release 2.0. An excerpt of the make
target's output:

::

    accumulator_squares
    class / layout                  slack   launch  capture     skew     data   setup    crpr  start
    new, worst                     +0.450    3.072    2.707   -0.365    8.408   0.440   0.060  clock
    old, same path                 +1.072    3.087    2.735   -0.352    7.803   0.435   0.060  clock
    old, worst of the class        +0.644    3.187    2.668   -0.519    8.083   0.457   0.107  clock

2.3 What made the data loss
---------------------------

Run 171's layout and release 2.1 share the RTL, the netlist of synthesis and the placement:
every logic cell of synthesis on the five paths stands at the same place in both, within 3 um,
and only repair buffers and logic that the repair rebuilt differ. Between them only the tree
stage and the ECO stage changed (runs 173 and 174: a leaf anywhere below a gate's tree becomes
a copy of that gate, and a gate copy still off its target drives a buffer sized with it), with
the stages after the tree. The tree stage ends with a setup repair in both modes at ss and ff.
In both layouts it starts from three ends that miss, the enables of the output gate's copies
(-0.698 ns at ``u_cell_12`` in release 2.1), and then sizes, buffers and rebuilds logic over
the whole block: it resized 4,975 cells (3,372 up and 1,603 down), removed 1,211 buffers and
inserted 1,070 in release 2.1, and 4,513 cells, 1,581 and 1,371 in run 171. It aims at no setup
margin of its own, only at a small allowance for the wires to come, and once no end misses it
sizes cells down and takes buffers out where slack allows. Each end therefore keeps whatever
slack the repair happens to leave it. The repair's table of both layouts is kept in the tools
page, section 5.

The stage's worst slack after the repair was 0.918 ns in release 2.0, 0.791 ns in run 171's
rebuild and 0.537 ns in release 2.1; at sign-off these became +0.737, +0.644 and +0.450 ns.
On the paths of section 2.2 the repair left smaller cells in release 2.1 than in run 171 at
the same places: the six full adders of the transform path are ``fa_1`` (0.93 ns each) where
run 171 has ``fa_2`` (0.76 ns), three full adders and an ``o21bai`` of the squares path are
one size smaller, the output gate's enable is an ``or2_4`` (0.58 ns) where run 171 rebuilt it
as ``clkinv_16`` and ``nand2_8`` (0.27 ns), and the reset net's buffers from the bypass
multiplexer to the gate's enable logic are seven stages with ``buf_1`` and ``clkbuf_1`` among
them (2.36 ns) where run 171 has four stages of ``buf_6`` and ``buf_12`` (1.20 ns).

Against release 2.0 the netlist and placement differ as well. The RTL of the per-port gates
changed the accumulator, and synthesis chose other cells in units whose RTL did not change
(record of runs 144 to 177, section 3), so the squares and the transform paths are other
logic, and the placement moved the accumulator's squares into the read channel south of the
middle corridor (section 3.4) and the symbol reset synchronizer 400 um south (y 1,064 um
against 1,472 um).

2.4 Each class
--------------

Accumulator's squares (+0.450 ns). A data loss of 0.61 ns against run 171 on the same path:
0.63 ns in three full adders and an ``o21bai`` one size smaller, partly offset by the logic
that the repair rebuilt at the end of the path. Against release 2.0's same path it is 1.07 ns,
and the data path runs 665 um from pin to pin against 178 um, from ``beat_im[3][2]`` at x
1,122 um to its squarer at x 1,589 um.

Synchronized symbol reset into the accumulator's gate enable (+0.502 ns). A data loss of 1.40
ns against run 171: 1.16 ns in the reset net's buffers before the enable logic (section 2.3)
and 0.22 ns in a buffer added between the synchronizer and its bypass multiplexer. The clock
arrivals are those of run 171. The path runs from the synchronizer (x 1,155, y 1,070 um) east
to the gate's enable logic (x 1,642, y 450 um) and back west along the south edge (y 28 um) to
a gate copy at x 668 um, 3,887 um from pin to pin; the enable tree of the unit gate's 33 copies
takes 2.25 ns after the enable logic in release 2.1 and in run 171, against 1.63 ns in release
2.0.

Transform (+0.546 ns). A data loss of 1.05 ns against run 171 on the same path, all of it in
cell delay at equal wire length (329 and 331 um), 0.99 ns of it in the six ``fa_1`` full
adders. The transform's RTL is that of release 2.0.

``result_ready`` into the output gate's enable (+0.598 ns). The capture clock arrives within
0.01 ns of run 171 and 0.27 ns later than release 2.0's nearest path, since the port registers'
leaves hold release 2.0's arrival (the clock report, +0.088 ns worst at ss) and the output
gate's copies stand on those leaves. The launch is the input delay, the budget of the port. The
data delay grew by 0.37 ns against run 171, in the enable's ``or2_4``, 0.31 ns slower than the
``clkinv_16`` and ``nand2_8`` that run 171's repair built there. The class is pinned at both
ends (design review, N2), so only the data delay can move.

Reset port in scan shift (+1.103 ns). Section 2.5.

2.5 The reset cone in both modes
--------------------------------

In scan shift ``test_mode`` selects the reset port through the synchronizer's bypass
multiplexer, so the shift-mode path and the functional +0.502 ns class share the cone from the
multiplexer's output to the gate copies' enables (design review, N4). The table gives it by
part on the same paths, in ns.

=========================================  ===========  ===========  ===========
Part                                       Release 2.0  Run 171      Release 2.1
=========================================  ===========  ===========  ===========
Port ``sym_rst_n`` to the bypass output    1.392        1.920        1.920
Bypass output to the enable logic          1.647        1.198        2.355
Enable logic (``or4b_4``, ``or4_4``)       2.004        1.878        1.934
Enable logic to the gate copy              1.635        2.244        2.247
Bypass output to the gate copy             5.286        5.320        6.536
=========================================  ===========  ===========  ===========

The shift path lost 1.78 ns against release 2.0's same path: 0.53 ns from the port to the
synchronizer, which the placement moved 400 um south, 0.71 ns in the reset net's buffers and
0.61 ns in the enable tree along the south edge, less 0.07 ns in the enable logic. The
functional class loses the same 1.27 ns from the bypass output on. Both fall with the reset
net's buffer tree, which the tree stage's repair rebuilds (section 2.3).

2.6 Fix for a later release
---------------------------

Each class is a data loss that the tree stage's setup repair leaves, and the repair takes a
setup margin (``repair_timing -setup_margin``). Run 181 gave the repair of the tree and the
global route stages a margin of 0.6 ns in a scratch copy of run 177's build, changing nothing
else, and took it from the tree stage to the final layout. The table compares it with release
2.1.

=================================================  ==============  ==============
Figure                                             Release 2.1     Run 181
=================================================  ==============  ==============
Tree stage's worst slack after its repair          0.537 ns        0.903 ns
Global route stage's worst slack                   0.346 ns        0.781 ns
Global route over the cut capacity (stage's line)  116 edges by 3  120 edges by 3
Detailed route violations                          0               0
Setup at ss, functional (sign-off)                 +0.450 ns       +0.876 ns
Setup at ss, scan shift (sign-off)                 +1.103 ns       +1.588 ns
Hold at ff (sign-off)                              +0.112 ns       +0.111 ns
Port-register arrival against release 2.0, ss      +0.088 ns sym,  +0.089 ns sym,
                                                   +0.071 ns APB   +0.073 ns APB
Skew at ss, clock report (limit 0.7 ns)            0.567 ns        0.595 ns
Skew figure of sign-off's clock check              0.551 ns        0.670 ns
Power on the workload run (sign-off)               182.31 mW       182.30 mW
Cell area (sign-off)                               349,834 um2     349,704 um2
=================================================  ==============  ==============

The classes of section 2.1 stand at +0.917 (squares), +2.834 (reset to gate enable), +0.940
(transform), +0.946 (``result_ready``) and +3.297 ns (reset port in shift) in run 181. The
scan-shift figure is now the reset port into the despreader's field gate. The clock report
passed at every corner, and the whole sign-off run of the layout passed every check but
``record``, which holds a layout to the figures recorded for release 2.1 (runs/signoff.csv)
and so fails on the higher setup slack and the 72 more excepted endpoints of another layout:

::

    check port_clock_slow: PASS worst difference +0.089 ns (limit 0.1) at u_result_stream.out_data[1]$_DFF_PN0_, 82 registers of sym_clk
    check port_clock_slow: PASS worst difference +0.073 ns (limit 0.1) at u_apb_registers.gain[0]$_DFFE_PN0P_, 86 registers of apb_pclk
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 1600, recorded as 1528 (within 0.02)
            fail setup_slack_ns: 0.87621, recorded as 0.44985 (within 0.2)
    SIGNOFF FAIL fidenza_acq_100mhz_lp (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The fix costs the route its headroom and the clock tree some skew. The global route ends at 120
edges, the stage's gate, where release 2.1 keeps 4 edges in hand, and the hot gcells of section
3 stay. The skew at ss rose to 0.595 ns in the clock report and to 0.670 ns in sign-off's
figure, 0.03 ns inside the limit, as release 2.0 stood; the repair may change the clock tree
where an end misses its aim by a few percent (tools page, section 5), and which cells moved the
skew was not traced. Power, arrival and cell area held. The figures of run 181 were not
recorded, and its own checks beyond the clock report (scan shift, drop-in, equivalence of the
routed netlist, port measurements) were not run. A release that takes the setting is a flow
change that must close and sign off on its own, and would try keeping the clock tree out of the
repair first.

3. Run 179: the global route's hot gcells
=========================================

Release 2.1's global route stage ended its first round at 116 gcell edges over the detailed
router's cut capacity, by 3 tracks at most, and passed its limit of 120 edges by 3 tracks
without a spreading round. Release 2.0's stage ended at 28 edges by 2 tracks, in its second
round, after its first round (26 edges by 3) had spread 742 cells. This section gives the nets
through the hot gcells of release 2.1 (design review, N1 and N3) and the same gcells of release
2.0. Every figure comes from the global route database, guide file and congestion report of
release run 177 and of release run 143, read by ``make route-hot-gcells`` (script
``flow/route_hot_gcells.tcl``, run by the router on each ``11_global_route.odb``):

::

    make route-hot-gcells HOT_BUILD=<run 177 build> HOT_RELEASE=2.1 \
        HOT_REFERENCE_BUILD=<run 143 build> HOT_REFERENCE_RELEASE=2.0

The two runs took 3 s and the picture 6 s more. ``make route-hot-gcells-fails`` stops the
script on a report line cut short and on a build without its guide file, as expected.

3.1 Method
----------

The report lists each edge over capacity by the gcell below it, with the nets through it,
capacity, usage and tracks over. It gives no layer ("on Layer -"), because the stage sums the
capacity of one direction over its layers, met2 and met4 for these vertical edges. The router's
own table at the end of the stage splits the overflow by layer: met2 121 tracks, at most 2 on
one edge, and met4 39 tracks, at most 1. A 3-track edge therefore holds overflow on both
layers. The database keeps per gcell and layer a track count and a usage with reserved and
blocked tracks counted as used, and its figures are given beside the report's. The database and
the guide file are written after the antenna diodes, whose nets may be routed again, and the
database differs from the report by a track at some gcells.

Release 2.0's report does not list the hot gcells, so their nets are taken from its guide file.
A net counts at an edge when its met2 or met4 guide runs on across the gcell's upper edge. On
release 2.1 this count equals the report's at 83 of the 105 gcells of the window, and the list
equals the report's own at 5 of the 7 hot gcells (the other two lack one net each). The nets
with any met2 guide over a gcell, vias to pins included, are listed too. Release 2.0's report
gives the same capacity as release 2.1's at the two window edges that both list (10 at x 1587.0
and 1697.4 um, y 724.5 um), and the database's track counts are equal at every hot gcell, so
release 2.1's capacities are used for release 2.0.

A net's unit is the module instance that its cells' names start with. Cells that the repair
added (``rebuffer``, ``load_slew``, ``max_cap``, ``hold``, ``input``, ``output``, ``remap``)
have no unit, so a net is traced through them to its real loads, and it takes the unit of the
logic that it serves. Scan pins count only where a net has no other load. A net whose loads lie
in two units is named by both (accumulator and peak search), and ``port`` stands for the result
stream's output ports. The kind is the first that holds of clock (a clock net or pin), gate
enable (ends on a clock gate's ``GATE``), scan (from ``scan_en``, or ending on scan pins only),
repair buffer (driven by or feeding a buffer or inverter that the repair added) and data. A net
is counted as release 2.1's own where its repair chain starts or ends on a per-port SRAM gate,
the store's word gate or a port-register leaf.

3.2 Where the edges lie
-----------------------

The window, x 1500 to 1720 um and y 600 to 800 um, holds the accumulator read channel (x 1588.4
to 1702.9 um) between the read faces of accumulator macros 0 and 2, and reaches 68 um into the
middle corridor (y 732.2 to 813.4 um). The table below counts the report's edges inside and
outside it.

=======  =======  =========  ======  ======  ======
Release  Place    All edges  By 1    By 2    By 3
=======  =======  =========  ======  ======  ======
2.1      inside   105        68      30      7
2.1      outside  11         11      0       0
2.0      inside   3          2       1       0
2.0      outside  25         22      3       0
=======  =======  =========  ======  ======  ======

Nine of release 2.1's edges outside the window lie in the east write channel at the die edge (x
2118 to 2156 um, y 683 to 724 um), one in the write channel between the groups at y 138 um and
one in the accumulator read channel north of the corridor at y 856 um. Of release 2.0's 25
edges outside it, 12 lie at the south end of the write channel between the groups (x 1111 to
1166 um, y 76 to 166 um), 10 at the middle corridor's mouths (y 807 to 842 um) and 3 in the
accumulator read channel south of the window. The router named the tightest area as x 1656.0 to
1683.6 um, y 690.0 to 717.6 um on release 2.1 and x 1159.2 to 1186.8 um, y 96.6 to 124.2 um on
release 2.0.

The seven gcells 3 tracks over are not at the middle corridor itself. They lie in the read
channel 15 to 35 um south of it, six on the read faces of accumulator macros 0 and 2 (x 1587.0
and 1697.4 um, the gcells that straddle the macro edges, capacity 10) and one at x 1683.6 um.

.. figure:: ../doc/images/route_hot_gcells_2_1.png
   :width: 100%

   Global route of release run 177 (left) beside release run 143 (right), each gcell coloured
   by its tracks over the database's count, on met2 (above) and on met2 and met4 together
   (below), with the cell centres of each unit below. Black frames mark the seven gcells that
   release 2.1's report gives 3 tracks over. Drawn by ``flow/route_hot_gcells_image.py``.

3.3 The hot gcells
------------------

The table gives each hot gcell with the report's figures, the database's met2 and met4 usage
over its track count, and the nets across its upper edge by unit and kind. All seven are
vertical edges, and ports stand for the result stream's outputs to the result ports.

.. list-table::
   :header-rows: 1
   :widths: 16 10 11 11 28 24

   * - Gcell (um)
     - Report capacity, usage, over (2.1)
     - Database met2, met4 (2.1)
     - Database met2, met4 (2.0)
     - Nets of release 2.1
     - Nets of release 2.0
   * - x 1587.0 to 1593.9, y 696.9 to 703.8
     - 10, 13, 3
     - 18/15, 11/11
     - 15/15, 11/11
     - 13 nets. Accumulator 9 repair buffer, 3 scan. Peak search 1 repair buffer.
     - 10 nets. Accumulator 8 repair buffer, 1 scan, 1 clock.
   * - x 1587.0 to 1593.9, y 703.8 to 710.7
     - 10, 13, 3
     - 17/15, 11/11
     - 15/15, 10/11
     - 13 nets. Accumulator 8 repair buffer, 3 scan, 1 data. Peak search 1 repair buffer.
     - 9 nets. Accumulator 8 repair buffer, 1 scan.
   * - x 1587.0 to 1593.9, y 710.7 to 717.6
     - 10, 13, 3
     - 17/15, 11/11
     - 15/15, 10/11
     - 13 nets. Accumulator 9 repair buffer, 3 scan. Peak search 1 repair buffer.
     - 9 nets. Accumulator 8 repair buffer, 1 scan.
   * - x 1683.6 to 1690.5, y 703.8 to 710.7
     - 16, 19, 3
     - 17/15, 13/12
     - 15/15, 12/12
     - 19 nets. Accumulator and peak search 13 repair buffer (read data of macro 3).
       Accumulator 1 repair buffer. Result stream 1 scan, 3 data. One ``scan_en`` branch.
     - 16 nets. Accumulator and peak search 7 repair buffer (read data of macro 3). Result
       stream 5 repair buffer, 1 clock. Ports 2 repair buffer. One ``scan_en`` branch.
   * - x 1697.4 to 1704.3, y 696.9 to 703.8
     - 10, 13, 3
     - 17/15, 12/11
     - 15/15, 11/11
     - 13 nets. Accumulator 7 repair buffer. Accumulator and peak search 3 repair buffer.
       Peak search 1 repair buffer. Result stream 2 scan.
     - 10 nets. Accumulator 5 repair buffer. Ports 5 repair buffer.
   * - x 1697.4 to 1704.3, y 703.8 to 710.7
     - 10, 13, 3
     - 17/15, 12/11
     - 15/15, 11/11
     - 13 nets. Accumulator 6 repair buffer. Accumulator and peak search 3 repair buffer.
       Peak search 1 repair buffer. Result stream 2 scan, 1 data.
     - 10 nets. Accumulator 5 repair buffer. Ports 5 repair buffer.
   * - x 1697.4 to 1704.3, y 710.7 to 717.6
     - 10, 13, 3
     - 17/15, 12/11
     - 15/15, 11/11
     - 13 nets. Accumulator 5 repair buffer. Accumulator and peak search 3 repair buffer.
       Peak search 1 repair buffer. Ports 1 repair buffer. Result stream 1 repair buffer, 2
       scan.
     - 10 nets. Accumulator 5 repair buffer. Ports 5 repair buffer.

At the same capacity release 2.0 fills each of these edges exactly (10 of 10, 16 of 16) or
leaves one track (9 of 10), and release 2.1 puts 3 or 4 more nets across each. Together the
seven edges carry 50 nets in release 2.1 and 37 in release 2.0, as in the table below.

=================  ==========  ==========
Hot gcells         2.1         2.0
=================  ==========  ==========
Nets               50          37
Distinct drivers   50          35
Repair buffer      38          33
Scan               7           2
Data               5           0
Clock              0           2
Gate enable        0           0
With a repair      45          35
buffer, any kind
Release 2.1's own  1           0
=================  ==========  ==========

3.4 The window
--------------

The 105 gcells of the window carry 515 nets across their counted edges in release 2.1 against
393 in release 2.0 at the same gcells. The table gives them by unit and kind, with the nets of
several units and the other units grouped.

============================================  ========  ========
Unit and kind                                 2.1       2.0
============================================  ========  ========
Accumulator, data                             151       34
Accumulator, repair buffer                    128       78
Accumulator and peak search, repair buffer    84        55
Accumulator, scan                             13        7
Accumulator, gate enable                      6         2
Accumulator, clock                            7         9
Peak search, data                             19        22
Peak search, repair buffer                    31        63
Peak search, other kinds                      6         5
Result stream, every kind                     26        46
Result ports, repair buffer and scan          4         22
Other units and shared nets                   40        50
Total                                         515       393
With a repair buffer, any kind                311       286
Release 2.1's own                             12        0
============================================  ========  ========

The growth is local to the band south of the corridor. The table counts the nets whose met2 or
met4 guides cross a gcell row boundary within the window's width, at every second boundary.

=========  ==========  ==========
y (um)     2.1         2.0
=========  ==========  ==========
662.4      303         259
676.2      276         247
690.0      290         263
703.8      322         274
717.6      311         248
731.4      282         271
745.2      255         251
759.0      234         207
=========  ==========  ==========

Release 2.1 carries 30 to 63 more nets across each boundary between y 641.7 and 724.5 um, and
about the same number as release 2.0 where the corridor begins (y 731.4 to 745.2 um), so the
extra nets do not come through the corridor. The placement explains them. The table counts the
window's cells by the centre in bands of five gcell rows.

==================  ===========  ===========  ===========  ===========
Band, y (um)        Accumulator  Accumulator  Peak search  Peak search
                    2.1          2.0          2.1          2.0
==================  ===========  ===========  ===========  ===========
593.4 to 627.9      142          42           11           43
627.9 to 662.4      170          21           10           47
662.4 to 696.9      74           31           49           46
696.9 to 731.4      147          14           22           23
731.4 to 765.9      2            3            34           49
765.9 to 800.4      0            25           57           42
==================  ===========  ===========  ===========  ===========

Release 2.1 places 535 accumulator cells in the window against 136, among them all 40
``square_re`` and ``square_im`` registers of the squares and about 480 cells of logic. Release
2.0's accumulator cells there are pipeline position registers and about 60 cells of logic, and
its squares stood further south. The transform's 35 cells left the window in release 2.1, and
the result stream has 41 cells fewer there.

3.5 Report lines
----------------

The stage's lines of release 2.1 and release 2.0, and the first hot gcell in release 2.1's
congestion report. The router's own summary lines of both stages are kept in the tools page,
section 5.

::

    global_route: round 1, 116 gcell edges over the cut capacity, by 3 tracks at most

    violation type: Vertical congestion
        srcs: net:net1532 net:net1734 net:net1739 net:net4061 net:net4532 net:net4731 net:net4738
              net:net6561 net:net6884 net:net7079 net:net7263 net:net7280 net:net846
        comment: capacity:10 usage:13 congestion:3
        bbox = (1587.0000, 696.9000) - (1593.9000, 703.8000) on Layer -

    global_route: round 1, 26 gcell edges over the cut capacity, by 3 tracks at most
    global_route: 742 cells spread around the crowded gcells
    global_route: round 2, 28 gcell edges over the cut capacity, by 2 tracks at most

3.6 What the nets show
----------------------

The hot edges carry accumulator and peak search data and their repair buffers, and no clock
net. On the read face of macro 0 (x 1587.0 um) they are the accumulator's own datapath running
north and south along the face: ``energy_sum[1]`` bits 9 to 14, ``beat_im[3][3]``, two nets of
the adder logic behind ``energy_sum``, one transform sum into ``beat_im[3]`` and one
accumulator ``energy`` bit into the peak search. Release 2.0 ran transform sums into the
accumulator's ``beat`` registers there instead (seven of its ten nets, one of them the same
signal). On the read face of macro 2 (x 1697.4 um) they are the write data of macro 3
(``energy`` bits into ``din0``), which release 2.0 also carried, the read address of macros 1
and 3 (``addr1`` bits 0 and 1), and accumulator data into the peak search, where release 2.0
had five result stream outputs on their way to the ports. At x 1683.6 um both releases carry
the read data of macro 3 south to the peak search and the accumulator (13 bits in release 2.1,
7 in release 2.0).

45 of the 50 nets have a repair buffer, but no signal appears twice (50 nets, 50 distinct
drivers before the buffers), so no buffer chain doubles back across the hot edges. The buffers
mark the nets as long, not as the cause. Seven of the nets are scan: four chain segments
(``square_re[2][19]`` and a transform sum into read registers of macro 0, and two result stream
links into ``out_data[11]`` and ``tail_entry[19]``), one more at x 1683.6 um, and two
``scan_en`` branches.

Of the 50 nets, only a ``scan_en`` branch (x 1683.6 um) reaches a cell that release 2.1 added,
the test enable of new per-port gates, and a ``scan_en`` branch crossed the same edge in
release 2.0. No per-port gate, gate enable, word gate or port-register leaf has a net across
the hot edges. The clocks of the new read gates of macros 0 and 2 have met2 guides in two hot
gcells, for the vias to the gates' clock pins, but do not cross the counted edges. Release
2.0's clock pads fed ``clk1`` there in the same way. Across the window's counted edges, 12 nets
start or end on release 2.1's cells: four enables of the per-port gates, the gated clock of
macro 0's read port, two port-register leaves of the result stream and five ``scan_en``
branches. The extra 3 or 4 nets on each hot edge come from the placement of the accumulator's
squares south of the corridor.

3.7 Fixes and their cost
------------------------

Each figure in this section is an estimate from the data above, and none of these fixes was
run.

Scan chain order. Stitching the four chain segments at the read faces so that none crosses the
hot edges takes two nets off each face gcell, from 13 to 11 against 10, and leaves the seventh
gcell at 18 of 16. The worst edge would fall from 3 to 2 tracks, but the count stays near 116
and the 30 edges already 2 over stand. Done as a metal change on the final layout, the stitch
costs no power, no clock arrival and no functional setup, and the detailed router judges it,
not the global route count. The scan shift check must pass again, and shift-mode hold on the
new links is unchecked.

Placement of the squares. Keeping the accumulator's squares out of the window, as release 2.0
placed them (136 accumulator cells in it against 535), would take back the extra nets of
section 3.4. Run 146's soft blockage over the channel mouth left the placement at -0.547 ns
(run 145, +0.267 ns) and moved the overflow to the south corridor (118 edges). The worst setup
path of release 2.1 (+0.450 ns) lies inside the accumulator's squares, so the cost falls on
that class first, and a new placement rebuilds the clock tree, whose port-register arrival only
run 174 held within 0.1 ns. This is a new layout, not a metal change.

Wider accumulator read channel. The specification sizes the channel for about 300 nets crossing
where the corridor opens (specification, section 9.2), and release 2.1 carries 311 to 322 at y
704 to 718 um. One more 6.9 um gcell column adds 15 met2 and 7 met4 tracks at the layers'
pitches, before the cuts. The outline is fixed by the drop-in, so the width would come from the
correlator column (159.6 um, its units near 60%, about 63% with one gcell column less) or from
a write channel. It is a floorplan change for a later release (design review, N1), with the
tree, the arrival and every setup class to close again.

Moving repair buffer chains. Not proposed, since no signal appears twice at the hot edges.

3.8 Not checked
---------------

The report is written before the antenna diodes and the guides after them, so release 2.0's
counts rest on its guides, not on its router's figures for those edges. Release 2.0's first
spreading round moved 742 cells, and its first-round routes, 26 edges by 3, were not kept, so
the hot spot of release 2.0's first round is not known. The cause of the squares' move lies in
the global placement of a netlist that differs from release 2.0's (per-port gates, and
synthesis choosing other cells in units whose RTL did not change), and was not traced further.

4. Run 180: free tracks around the spare sets
=============================================

``flow/spare_tracks.tcl`` (``make spare-tracks``) measures, on a final DEF, the free tracks of
each routing layer in each direction in a window one gcell wider on every side than each spare
set's cells, against the minimum of integration notes, section 7.1: 4 free met2 V, 4 free met3 H
and 1 free met4 V track, what rewiring one gate of a set needs. A track counts as free only when
it is free over the whole window. The integration notes give the table.

On run 177's final DEF, ten of the sixteen sets stand below the minimum, and nine on run 143's.
Seven sets are below it in both releases. In each failing set more than 40% of the judged track
length is free, so a change in metal there uses tracks that are blocked over part of the window:

::

    spare_tracks: FAIL 10 of 16 sets below the minimum (4 met2 V, 4 met3 H, 1 met4 V) or short of cells: accumulator_read_0 met2 V 2/71, met4 V 0/36; accumulator_read_1 met2 V 0/102, met3 H 1/52, met4 V 0/52; ...

The check also reports the tracks that reach each set from one side across the one-gcell
margin: every set has at least 24 met2 V, 15 met3 H and 4 met4 V of them (integration notes,
section 7.1), so new wires reach each set's edge, though not always over the whole window.

Of the three sets in the accumulator read channel next to the hot gcells, set 1 has no free
met2 V or met4 V track and one met3 H, set 0 two met2 V and no met4 V, and set 2 passes. The
planted input, ``tests/cases/spare_tracks_blocked.tcl``, lays a met2 wire on every vertical and
a met3 wire on every horizontal track over the passing set accumulator_read 2. The check then
fails on it as well (``make spare-tracks-fails``):

::

    spare_tracks: accumulator_read_2   43.2 x 35.6 ...  0/94    0% ... 0/52    0% ...
    check: spare_tracks failed as expected

5. Overflow column of the run table
===================================

The run table's overflow column gives the global route stage's own count of gcell edges over
the cut capacity, from the line ``global_route: round N, E gcell edges over the cut capacity``.
For the routed runs 149 to 177 it was empty. The stage's log survives for these layouts, each
in a build folder of the run or of a rebuild of its layout, and the column now holds its count:

=====================  ===============  ==========================================================
Runs                   Edges by tracks  Log read
=====================  ===============  ==========================================================
159                    116 by 3         the build folder kept for run 159
171, 172               118 by 3         the clean rebuild of commit ad5740d, whose final DEF equals
                                        run 171's (SHA-256 5386b8adf690...)
174, 175               116 by 3         the build folder of run 174, whose final DEF run 175 signed
                                        off (SHA-256 d065cf1fd6e6...)
176, 177               116 by 3         each release run's own build
=====================  ===============  ==========================================================

The logs of runs 149 to 156, 158, 160 to 162, 164, 165, 168 to 170 and 173 are gone, since
each run wrote the stage's log over the last one in the same folder, and their overflow stays
empty. The working folder's log, which gives 118 by 3, belongs to the last tree change before
run 171's layout, and which run of 168 to 171 made it was not recorded, so it fills no row.
Runs 157, 163, 166 and 167 stopped at the global route, and runs 145 to 148 had their count.

6. Not done or not checked
==========================

The causes rest on three layouts. Runs 149 to 174 ended between +0.464 and +0.725 ns of setup
at the ECO stage (run table) with the same netlist, which fits a margin that the tree stage's
repair leaves as it happens to end, but their layouts were not kept, so this was not read on
them. The tree stage's repair was read from its table and its result, not traced step by step.
Run 181 is a trial of one setting, whose figures were not recorded and whose own checks were
not all run. The spare tracks reached from a side stop at the set's edge and say nothing of the
last stretch over its cells to a pin. The SRAM paths and the power rest on the macro's
typical-only view.
