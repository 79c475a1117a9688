==============================================
Runs 114 and 115: release 1.0
==============================================

1. Runs
=======

Release 1.0 is commit 1d33bc3. From a clean clone of it, ``make signoff``
synthesized both kits, built every stage to the GDS, ran the own checks
and the whole sign-off run (run 114, 29 minutes on 8 threads); then
``signoff run signoff/fidenza_acq.toml --release`` ran the sign-off again
with the release bars, under which nothing may be open (run 115). The
floorplan check and the equivalence of the placed netlist were run on the
same build afterwards, since ``make signoff`` does not call them.

The layout came out identical to that of run 112: the final DEF and the
final netlist have the same SHA-256 sums as run 112's, with the same global route
(16 gcell edges one track over the cut capacity), the same ECO figures
(+1.335 ns setup, +0.112 ns hold before sign-off) and the same clock
report at every corner. The record check compared the 19 figures with
``runs/signoff.csv`` and found them equal.

2. Report lines
===============

Run 115 ended:

::

    PASS  lvs          10 of 10 items passed, 848 s
            note: black boxes, not checked inside:
            sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_detect_latency_cycles=8 bench_window_cycles=1066
    bench_format_latency_cycles=38 synth_cells=19578 die_area_um2=3.3185e+06
    cell_area_um2=3.4087e+05 power_mw=153.04 setup_slack_ns=1.4636
    hold_slack_ns=0.040143 detect_latency_spread=0
    SIGNOFF PASS fidenza_acq: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

The lock check had nothing to compare in the clone, which stands apart
from the locked limits' source; the limits file is the locked one.

3. Own checks of run 114
========================

The table lists each own check and its last line.

====================  ===========================================================
Check                 Result
====================  ===========================================================
Clock report          skew 0.528 / 0.303 / 0.227 ns, insertion 3.265 / 1.792 /
                      1.222 ns, read lag -0.202 / -0.112 / -0.075 ns; PASS
Port comparison       PORT PASS 586011 cycles compared, outputs identical
Flop count            FLOPS PASS 6003 flops on each kit, 64 mapped differently
Scan shift            SCAN PASS 8 chains, 6003 of 6003 scan flops (placed and
                      routed netlists)
Reset X check         pass reset_xcheck
Floorplan check       utilization 44.8%, outline, macros, corridors, pins, read
                      registers, density, correlator column, chains, layers: PASS
Equivalence           EQUIVALENT (placed netlist with scan chains, scan_en = 0)
====================  ===========================================================

Each of the first five also failed on its planted bad input in the same
run, and the floorplan check on its damaged layout afterwards.
