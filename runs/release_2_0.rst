==================================================
Run 143: release run of release 2.0
==================================================

1. Run
======

Run 143 is ``make signoff`` from a clean clone of commit be9ae57, on 8 layout threads. It built
every stage from synthesis to the GDS, ran the project's own checks of the routed block and
both netlists, each on its planted bad input as well, then ``signoff run
signoff/fidenza_acq_100mhz.toml`` and ``signoff run signoff/fidenza_acq_100mhz.toml
--release``. It took 44 minutes. The final DEF and netlist have the SHA-256 sums of
run 142's (``ea777c586134...`` and ``48a470f91efb...``), so the layout of run 142, whose worst
paths are tabled in the record "Run 142: worst timing paths of release 2.0", is the one that was
signed off.

2. Verdicts
===========

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS fidenza_acq_100mhz: 29 passed; not applicable: lock, frozen, rebuilt,
    levels, faults
    signoff run signoff/fidenza_acq_100mhz.toml --release --out build/signoff/release
    SIGNOFF PASS fidenza_acq_100mhz: 29 passed; not applicable: lock, frozen, rebuilt,
    levels, faults

The lock check is not applicable in a clone that stands alone, as CI runs it; in the working
folder it passed in run 142.

3. Own checks
=============

Each own check passed on the release build and failed on its planted bad input:

=================================  =============================================  ================================
Check                              Result on the release build                    Planted input, result
=================================  =============================================  ================================
Clock report                       skew 0.671 / 0.356 / 0.257 ns, insertion       SRAM clock pin 1 ns late, and a
                                   3.285 / 1.784 / 1.213 ns (ss / tt / ff),       read register 0.5 ns late: fail
                                   read registers ahead of clk1 by 0.199 /
                                   0.111 / 0.075 ns
Floorplan and drop-in              outline, 183 pins and 512 supply shapes        larger outline, turned macro,
                                   equal to release 1.1's; 224 spares in every    moved port, far read register;
                                   column; utilization 46.1%                      bare column, untied spare, moved
                                                                                  supply shape; moved pin: fail
Scan shift, routed netlist         8 chains, 6,194 of 6,194 scan flops            one chain cut: fail
Reset X check                      no control output unknown after reset          resets never asserted: fail
Equivalence, placed netlist        EQUIVALENT                                     inverted output: NOT-EQUIVALENT
Equivalence, routed netlist        EQUIVALENT, from a reset of both domains       inverted output: NOT-EQUIVALENT
Port comparison, IHP and sky130    821,621 cycles identical over all twelve       planted faults: 5 differences
                                   runs at 10 ns
Flop count                         6,194 on each kit, 64 listed remaps            untied reset: one unlisted
                                                                                  difference
=================================  =============================================  ================================

4. Review finding G3
====================

Sign-off's sdc figures give the longest maximum delay of the constraints as 10 ns
(``max_delays_ns=10``), the crossing bound and the reset bound, so no bound of 13.333 ns from
release 1.x is left in them.

5. Not run
==========

Gate-level simulation with delays, density rules and a DRC of the kit's SRAM inside its black
box were not run. Every SRAM figure rests on the typical-only view and is an estimate.
