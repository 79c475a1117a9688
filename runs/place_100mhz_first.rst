==================================================
Runs 129 to 133: first placement at 10 ns
==================================================

1. Runs
=======

These are the first runs of release 2.0. The RTL is release 1.1's, folded into the head,
synthesized for a symbol clock of 10.0 ns and placed by ``make place``. Timing is read by the
placement report (``flow/place_report.tcl``) at the slow corner (ss, 1.60 V, 100 C), with
ideal clocks, scan flops in place, the clock gates of the RTL, 0.4 ns of setup uncertainty,
5% derates on cells and nets and 10% on the SRAM's typical view. No clock tree was built and
nothing was routed.

Runs 129 to 132 placed the netlist in the outline that the floorplan still derived from the
netlist's area (2,159.70 x 1,542.24 um), with the pins placed by the pin placer. Run 133 is
the first placement on the release 1.1 floorplan: its outline, its pins drawn from the table
of its final DEF and its spare cells, with the same netlist as run 129. The locked testbench
passed all 12 runs on the folded RTL at 10 ns before these runs (strobe latency 8 cycles,
window 1,066 cycles, format record 38 cycles).

As a reference, the placed database of release 1.0 (which release 1.1 kept), timed with the
same 10 ns constraints, gives setup WNS -2.993 ns and TNS -671.5 ns, with 601 failing
endpoints in eight units.

2. Figures
==========

The table gives each run's synthesis and placement figures. Cells are those of synthesis;
area is the standard-cell area at placement.

===  ==============================  ======  ========  ======  =======  ========
Run  Change                          Cells   Area um2  WNS ns  TNS ns   Overflow
===  ==============================  ======  ========  ======  =======  ========
129  Folded RTL at 10 ns             20,833  333,765   -1.604  -17.080  536
130  Synthesis aims with 1.0 ns of   20,882  333,828   -1.410  -9.530   not read
     setup uncertainty (0.6 before)
131  Adder cells (fa, ha) left out   26,147  354,912   -1.177  -21.244  not read
     of synthesis
132  Runs 130 and 131 together       26,188  356,054   -1.299  -24.384  not read
133  Release 1.1 floorplan, with     20,833  337,769   -0.487  -5.828   116
     run 129's netlist
===  ==============================  ======  ========  ======  =======  ========

Hold with ideal clocks was +0.22 to +0.28 ns in every run. Run 133 places at 46.1%
utilization (337,769 um2 of cells over 732,708 um2 of free core), and its floorplan check
passes every item, the drop-in outline, pins and supply pins included.

3. Failing paths by class
=========================

The classes below are those of the plan's budgets at 10 ns. Each entry gives the worst slack
of the class in each run where it failed.

=====================================  ======  ======  ======  ======  ======
Class (start to end)                   129     130     131     132     133
=====================================  ======  ======  ======  ======  ======
``result_ready`` into the record       -1.604  -0.489  -0.743  -1.299  -0.487
buffer and ``records_sent``
Record buffer into ``result_data``     met     met     -0.279  -0.931  met
Strobe register into the port          met     met     -1.026  met     met
Transform read address into ``addr1``  met     -1.410  met     met     met
Store read register into the fold      met     -0.765  met     met     met
Twiddle products into the sums         -0.300  -0.009  -1.177  met     -0.002
Squares and scaling in the             -0.634  met     met     -0.325  met
accumulator, saturation flag
Phase accumulator of the despreader    -0.245  met     met     met     met
Despreader correlation sums            met     met     met     met     -0.048
Magnitude sum of the detector          -0.158  met     met     met     -0.121
Configured flag into the record        met     -0.167  met     met     met
buffer's drop count
=====================================  ======  ======  ======  ======  ======

In run 129 the path from ``result_ready`` passes 1.1 ns of input slew and buffering and then
the record counter's increment, into which synthesis merged the transfer condition, in
3.6 ns of budget. The adder paths are ripple chains of ``fa_1`` cells at 0.9 ns a bit, which
synthesis chose because its estimate of the wires was short of placement's. The transform's
read address adds an 8-bit offset before it reaches four macros in two columns. The port
paths depend on where the placer puts the record buffer and the strobe register: in run 131
the strobe register sat in the correlator column, 2.1 mm from its pin.

Leaving the adder cells out costs 5,300 cells and 6% of placed area (21,000 um2), most of it
in buffers that repair adds to the wider gate-level carries, against 63 um2 for the larger
margin. Both synthesis levers move the adder classes, but placement then moves the failures between
classes: each run fails in some class that the one before met, while the classes of the
record buffer, the ports and the transform's wires stay. Run 133 differs from run 129 only
in the floorplan and yet misses by 1.1 ns less, so a single run decides nothing on the
classes near zero.

4. Fixes that followed
======================

Every class is fixed at its cause in the RTL and the placement, in changes reviewed before
the RTL was written (design review, sections 12 and 13; specification, section 11.4), and
judged in the record of runs 134 to 138.

5. Not checked
==============

Nothing past placement was run: no clock tree, routing or sign-off timing. Overflow was read
only in runs 129 and 133. The per-unit area is compared with release 1.1's in the record of
the placement of the changed RTL.
