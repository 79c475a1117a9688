==================================================
Runs 139 to 142: first routed layouts at 10 ns
==================================================

1. Runs
=======

These runs took the frozen RTL (specification, section 11.5) through every stage of the flow
by ``make final``, from synthesis to the GDS, on the release 1.1 floorplan, and then through
the whole sign-off run of ``signoff/fidenza_acq_100mhz.toml``. Run 139 held the result port
registers in front of their pins at the east edge, run 140 left them to the placer, run 141
is the first whole sign-off on run 140's layout, and run 142 rebuilt every stage after the
one RTL change that run 141 asked for.

2. Run 139: routes over capacity at the east edge
=================================================

The clock tree stage ended at +0.500 ns setup and +0.101 ns hold, but the global routes
ended 288 gcell edges over their cut capacity, by up to 6 tracks, after three rounds of
spreading, and the stage stopped:

::

    global_route: round 3, 288 gcell edges over the cut capacity, by 6 tracks at most
    Error: global_route.tcl, 120 global_route: the routes overflow

The congested gcells lay in two places: 206 of them in the accumulator read channel at the
south end of the middle corridor (x 1,500 to 1,700 um, y 600 to 800 um) and 33 at the east
edge in front of the result pins. The nets crossing the east accumulator column had risen
from 73 in release 1.1 to 136. The placer had split the record buffer's logic between the
accumulator read channel, where its record fields arrive, and the output registers held at
the east edge, so each data bit crossed the column twice. Release 1.1 left those registers
to the placer, and so does run 140.

3. Run 140: routed layout
=========================

With the result port registers free and the strobe's port copy still held halfway, the
global routes ended 27 edges over by at most 2 tracks, and detailed routing ended with no
violation and no antenna fault. The ECO stage found 16 cells that drive nothing, removed
22, rerouted 92 nets and ended at +0.774 ns setup and +0.110 ns hold in the flow's timing.
The clock report passed at every corner:

=================================  ========  ========  ========  ==========
Figure                             ss        tt        ff        Limit
=================================  ========  ========  ========  ==========
Skew, symbol domain, SRAMs in      0.519     0.252     0.185     0.7 ns
Insertion delay, symbol domain     3.285     1.788     1.215     3.5 ns
Read register before its clk1      -0.201    -0.111    -0.075    -0.05 ns
=================================  ========  ========  ========  ==========

4. Run 141: first whole sign-off
================================

The sign-off run on run 140's layout passed 27 checks and failed three:

::

    FAIL  crossings    6 of 7 items passed
          fail unlisted/func: 3 crossings with no [[crossing]] entry:
          u_apb_registers.apb_settled (sym_clk) to u_apb_registers.u_settled_sync...,
          u_apb_reset.u_stage1 (apb_pclk) to u_apb_reset_sym.u_stage1 (sym_clk)
    FAIL  rtl          5 of 6 items passed
          fail registers: 112 of 6207 registers' next states differ from the RTL:
          u_energy_accumulator.energy_sum[0][10], ...
    ERROR record       runs/signoff.csv has no row for fidenza_acq_100mhz

The two crossings are release 1.1's, whose entries stood in its own configuration; they
joined the shared list, and the crossings check then passed alone. The register check read
the new accumulator stage ``energy_sum``, declared ``[21:5]`` in an unpacked array, with its
bits renumbered from 0, while synthesis kept the declared numbers, so every bit was paired
with the wrong one. The range now starts at 0 (the RTL change listed in the specification,
section 11.5). The record check needs a first run with ``--record``.

Every other check passed. Its figures:

=================================  ==============  ===========================================
Figure                             Run 141         Limit or note
=================================  ==============  ===========================================
Setup, func, ss                    +0.690 ns       ``result_ready`` to the output gate's enable
Setup, shift, ss                   +2.887 ns
Output setup, func, ss             +1.518 ns       strobe port copy to ``detect_strobe``
Hold, ff                           +0.103 ns
Port register skew, sym_clk, ss    0.250 ns        0.5 ns
IR drop, vssd1 and vccd1           0.90%, 0.18%    3%, 16 mW per SRAM (estimates)
Power, workload run at tt          204.4 mW        of which SRAMs 154.9 mW (estimate)
Mutants caught                     28 of 30        93.3%, control 19 of 20
Cells (sign-off count)             20,706          39,000
DRC, LVS, antennas, routing        0 faults
=================================  ==============  ===========================================

The surviving mutants are an inverted write clock of an accumulator macro and an early copy
of the timing fraction, as in release 1.1, and a rounding bit of the transform's twiddle
product stuck at 0 (``rtl/fft16.sv``, bit 7 of ``im_cos - re_sin`` ahead of the rounding add),
which is new in the draw of release 2.0.

5. Run 142: SIGNOFF PASS
========================

After the range of ``energy_sum`` was changed, every stage was built again from synthesis by
``make final``. The global routes ended 28 edges over by at most 2 tracks, detailed routing
ended clean, and the ECO stage ended at +0.465 ns setup and +0.114 ns hold in the flow's
timing. ``signoff run signoff/fidenza_acq_100mhz.toml --record`` then passed every check:

::

    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fidenza_acq_100mhz: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

Its figures, against run 141:

=================================  ==========  ==========
Figure                             Run 141     Run 142
=================================  ==========  ==========
Setup, func, ss                    +0.690 ns   +0.737 ns
Hold, ff                           +0.103 ns   +0.039 ns
Cell area (sign-off)               347,135     345,351 um2
Power, workload run                204.4 mW    204.5 mW
Synthesis cells                    20,716      20,716
=================================  ==========  ==========

The worst hold path is ``sample_i[2]`` into its port register, whose minimum input delay of
0 ns counts from the mean clock arrival (record "Run 142: worst timing paths of release 2.0").
The clock report of run 142's layout passed at every corner with 0.671 ns of skew at ss,
0.029 ns under the limit, its earliest sink an input register of the accumulator.

6. Not checked
==============

Runs 139 to 142 were built in the working folder, not from a clean clone; the release run
rebuilds from a commit.

