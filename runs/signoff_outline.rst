==============================================
Runs 111 and 113: sign-off at the 45% outline
==============================================

1. Run 111
==========

The first whole sign-off run on the turned floorplan (layout of run 110,
commit 9a86584) passed every check but one:

::

    FAIL  clocks       14 of 16 items passed, 191 s
            fail slew/func/tt_025C_1v80: 236.66 ps (at most 150),
            u_energy_accumulator.g_ram[1].u_ram.read_data[31]$_DFFE_PP_/CLK;
            104 of 6003 pins over
    SIGNOFF FAIL fidenza_acq (not signed off): 28 passed; failed: clocks

The cause and the fix are in the run record of the clock tree on the new
floorplan: the read leaves took their registers in order of x across the
turned face. Run 112 took them along the face.

2. Run 113
==========

The whole sign-off run on the layout of run 112 (commit 2e90a33) ended:

::

    PASS  clocks       16 of 16 items passed, 217 s
    PASS  ir           2 of 2 items passed, 458 s
            note: static, with ideal supplies: vccd1 over its 256 pin shapes
            on met5; vssd1 over its 256 pin shapes on met5
    PASS  lvs          10 of 10 items passed, 725 s
            note: black boxes, not checked inside:
            sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  rtl          7 of 7 items passed, 740 s
            note: not a full proof: 844 of 18608 compare points rest on
            20000 random cycles
    PASS  drc          3 of 3 items passed, 967 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_window_cycles=1066 bench_format_latency_cycles=38
    synth_cells=19578 die_area_um2=3.3185e+06 cell_area_um2=3.4087e+05
    power_mw=153.04 setup_slack_ns=1.4636 hold_slack_ns=0.040143
    SIGNOFF PASS fidenza_acq: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The table compares the two floorplans' sign-off figures.

==============================  =====================  =====================
Figure                          Run 74 (R0 columns)    Run 113 (turned)
==============================  =====================  =====================
Die area                        3,669,400 um2          3,318,528 um2
Utilization at placement        31.2%                  44.8%
Setup slack at ss               +0.656 ns              +1.464 ns
Hold slack at ff                +0.092 ns              +0.040 ns
Power of the workload run       152.3 mW               153.0 mW
IR drop, worse rail             0.080%                 0.68% (vssd1)
==============================  =====================  =====================

The IR drop grew because the SRAMs' current now reaches the block's pins
through the corridor straps and the north-south straps over the macros,
as the review of the turned arrangement foresaw (design review, T2).

3. Not checked
==============

The sign-off command's own notes stand: density was not checked, the
SRAM is a black box in DRC and LVS, power and IR drop rest on the
typical-only SRAM view, and 844 compare points of the RTL check rest on
random simulation.
