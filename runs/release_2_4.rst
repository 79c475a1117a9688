=====================================================================
Release 2.4: the status handshake across a reset of the APB domain
=====================================================================

1. Fault and mend
=================

Release 2.3 resets the APB side of the status handshake from either domain, but its symbol
side (``status_toggle`` and ``u_status_acknowledge_sync``) only from the symbol domain. A reset
of the APB domain alone that ends before the symbol side has seen its acknowledge fall, which
a symbol clock slower than the APB clock allows, lets the symbol side load a new word on the
acknowledge from before the reset while the APB side takes the toggle that it had already
copied as a new transfer. The two sides then stay one transfer apart until both domains are
reset, and ``status_hold`` is reloaded at any phase of the APB copy (specification, section
14.2). Release 2.4 resets the symbol side from a reset synchronizer of its own on ``sym_clk``,
``u_status_sym_reset``, fed like ``u_status_reset`` by the AND of ``sym_rst_n`` and
``apb_presetn`` (specification, section 14.3). The change is ``eco/release_2_4.patch``,
applied after ``eco/eco2.patch`` and ``eco/release_2_3.patch``; it also sets the ID to
0x46444124 in the RTL and in the two benches that read it.

The testbench ``status_reset_tb`` keeps its pulses of ``sym_rst_n`` and adds pulses of
``apb_presetn`` alone, 1 and 20 ns wide, at symbol clocks of 40 and 50 ns against an APB clock
of 20.013 ns, at offsets in 0.5 ns steps from a reload of ``status_hold`` to past the return of
its acknowledge (220 and 260 ns). After each pulse it reads STATUS in the first cycle, writes
THRESHOLD 0 and the enable again, and asserts that STATUS bits 3 to 31 and SUPPRESSED read 0
until the first copy after the reset and then words within the age bound. At every copy it
asserts that the word was not reloaded in the two APB cycles before and that the copy took the
word last loaded. ``make r24-status-reset`` runs it on both RTLs (run 208):

=================================================  ==================  ==================
Figure, pulses of ``apb_presetn`` alone            Release 2.3's RTL   Release 2.4's RTL
=================================================  ==================  ==================
Trials, four sweeps                                1,440               1,440
Trials with a miss                                 328                 0
Trials with a reload within two APB cycles         92                  0
before a copy
Reloads within two APB cycles before a copy        1,288               0
Reads of a word older than the age bound           237                 0
Least reload-to-copy spacing after the pulses,     0.002, 0.003,       2.000, 2.002,
symbol 40 ns (1, 20 ns) and 50 ns (1, 20 ns),      0.430, 0.003        2.000, 2.001
in APB cycles
=================================================  ==================  ==================

The pulses of ``sym_rst_n`` give the same figures on both RTLs: 836 trials, none with a miss,
least spacing 2.000 and 2.700 APB cycles. On release 2.3's RTL the age misses come from the
same fault: the symbol side keeps the word that was in flight when the reset fell, and the
first copy after the reset takes it, up to 256.8 ns old against a bound of 240.1 ns. The first
spacing miss of the 40 ns sweep is in the tool notes, section 5.

At a symbol clock of 40 ns the bench finds close copies after 58 of 320 pulses of 1 ns and 21
of 320 pulses of 20 ns, and at 50 ns after 7 and 6 of 400. The bench retries an offset until
the pulse lands before the transfer's next reload, so fewer pulses at 50 ns land in the
window in which the fault arises. Each new check of the bench was seen to fail on a planted
fault of release 2.4's RTL outside the project: the status copy left unreset, a wrong
THRESHOLD reset value, an extra wait state after the reset, the first copy held back 64 APB
cycles, and the copy gated by the enable.

2. Runs
=======

Every layout is a new run of release 2.1's flow on the patched copy under ``build/r24``, with
8 threads. Runs 198 to 204 and 206 are the last stages of scratch copies of the repository
that differ from the committed flow as the table says. The table gives the runs of this
release.

===  ==================================================================================
Run  What was run
===  ==================================================================================
197  ``make r24-final``: synthesis to GDS; stopped at global routing
198  The same from global routing with the edge limit lifted; the clock report
199  Run 198's last stage with up to two more rounds on the routed wires, sizes only
200  The same with leaves fed from further up in those rounds
201  The same with a leaf on a tap fed through a copy of the tap from between two of the
     tap's delay cells
202  The same with the copy fed from the trunk ahead of all the tap's delay cells
203  The same with the delay cell ahead of the tap sized for its port leaves
204  Run 203 with no leaf raised onto a net that a tap's delay cell drives
205  Run 203 with a size limit on a leaf's own delay cell. Adopted
206  The last stage as committed, on a scratch copy, rebuilt after each of its last three
     changes: run 205's final DEF each time
207  ``make final`` of release 2.1 with the flow as committed, on a scratch copy
208  ``make r24-checks`` on run 205's layout
209  Whole sign-off of run 205's layout with ``--record``
210  ``make signoff`` from a clean clone of commit 2876aba. Its detailed routing was stopped so
     that two changes of the code's form (one procedure in the last stage, one task in the
     bench) would go into the release commit, but the make went on into its sign-off runs,
     which failed on the missing layout and wrote into the next run's build folder
211  ``make signoff`` from a clean clone of commit 4e7471c in the same folders: run 205's final
     DEF, every own check passed, and the whole sign-off run ended in ``SIGNOFF FAIL`` on the
     record check alone, since that commit held no row of run 209 in ``runs/signoff.csv``;
     its release bars refused the output folder that run 210 had written into
212  Release run: ``make signoff`` from a clean clone of commit 6f4c22a, in folders of its own
     (section 5)
===  ==================================================================================

3. Layouts
==========

Synthesis of the patched copy gives 21,521 cells, 6,198 of them registers, two more than
release 2.3 (the flow's synthesis note). The placement, tree and routes are new.

3.1 Global routes
-----------------

Run 197 stopped at global routing. Its first routes left 169 gcell edges over the cut
capacity, by three tracks at most, and each spreading round added edges::

    global_route: round 1, 169 gcell edges over the cut capacity, by 3 tracks at most
    global_route: 1085 cells spread around the crowded gcells
    global_route: round 2, 195 gcell edges over the cut capacity, by 3 tracks at most
    global_route: 1387 cells spread around the crowded gcells
    global_route: round 3, 186 gcell edges over the cut capacity, by 3 tracks at most

Of the 186 edges, 149 lie in one 200 um square at the north mouth of the accumulator's read
channel (x 1,587 to 1,704 um, y 807 to 828 um), where the read channel meets the bottom edge
of the north macro row, against 81 of 117 in release 2.3. All are vertical, and the router
reports free tracks on every one of them. The channel holds 767 cells between y 700 and
930 um against 702 in release 2.3 (accumulator 304, peak search 286, result stream 130).

The stage's limit of 120 edges came from two runs that closed (40 edges by two tracks, run
100, and 99 by three, run 147). Run 198 routed the first round's routes with the limit
lifted: the detailed router reached no violation in its tenth pass and ended with none. The stage now
passes up to 180 edges by three tracks at most (``flow/global_route.tcl``). Release 2.1 passes
in its first round with 116 edges, so its layout does not change (run 207).

3.2 Port registers
------------------

Run 198's clock report failed the port registers' arrival, which must stay within 0.1 ns of
release 2.0's at every corner. At ss two result registers came 0.134 ns late
(``u_result_stream.out_data[47]`` and ``[48]``) and four APB registers 0.181 ns late
(``u_apb_registers.superframe_length[16]`` to ``[19]``), 0.133 ns at tt.

The last stage's third round sizes the leaves and routes its own edits, but nothing measures
them again. The superframe registers' leaf had taken three delay cells in that round and
came 0.181 ns late once routed. Runs 199 and 200 measure the leaves on the routed wires after
the third round and, where one is outside 0.1 ns, treat them again, up to two more times:
the APB registers came within 0.051 ns (run 200), but ``out_data[47]`` and ``[48]`` stayed
0.134 ns late. The placer had put them in the accumulator's read channel (x 1,691 um, y 974 and
1,025 um), 450 um from their pins, where release 2.3 had them at the east edge. Their leaf is
a copy of the result stream's output gate, at its largest size (``sdlclkp_4``), on the tap of
the read channel's third band, which drives 19 loads and rises at 2.426 ns at ss against
2.282 ns in release 2.3. A gate copy on a tap can be fed from no higher point without
inverting the clock, and sizes alone left it late.

Two trials fed it through a copy of the tap, which keeps the clock's sense. From between two
of the tap's delay cells (run 201) the copy loaded a weak delay cell and slowed every branch
of the tap: insertion at ss rose to 4.208 ns and skew to 1.409 ns. From the trunk ahead of all
the delay cells (run 202) the copy came 0.48 ns early, and the following rounds swung it to
+0.325, -0.237 and +0.585 ns; the clock report failed with a register 0.429 ns early. Neither was kept.

Run 203 sizes the delay cell that balances the tap instead: ``clock_pad_6`` took
``clkdlybuf4s18_1`` in place of ``clkdlybuf4s25_1``, the size that brings the port leaves on
the tap nearest their targets, and the next round sized the leaves again. Every port register
came within 0.1 ns, but the stage left 8 slew violations (0.81 ns against 0.75 ns at ss, func
and shift): the extra rounds had given two leaves' own delay cells ``clkbuf_16`` and one
``clkbuf_8``, all three on the output of ``clock_pad_266``, a ``clkdlybuf4s25_1``. Run 204 kept
leaves from being raised onto such a net, with the same figures, so that guard was dropped.
Run 205 takes no size for a leaf's own delay cell that brings the slew at its input above
0.6 ns at ss, other than the smallest. The stage now reads (``flow/eco.tcl``)::

    eco: port leaves measured on the routed wires, worst -0.181 ns from release 2.0 at the slow corner
    eco: delay cell clock_pad_6 ahead of clock_tap_accumulator_read_band2 from sky130_fd_sc_hd__clkdlybuf4s25_1 to sky130_fd_sc_hd__clkdlybuf4s18_1, worst +0.112 ns on its port leaves
    eco: 10 port leaves resized, 0 fed from further up, 7 delay cells added and 3 removed, worst -0.097 ns from release 2.0 at the slow corner
    eco: port leaves measured on the routed wires, worst -0.097 ns from release 2.0 at the slow corner
    eco: after 0.26882263183593746 ns setup, 0.11223718261718749 ns hold, 0 limit violations, 0 antenna nets

The table gives each layout's figures: the clock report's worst port register arrival at ss,
and the last stage's setup, hold and limit violations on its extracted wires.

===  ====================================  ============  ============  ======  ======  ======
Run  Last stage                            Symbol clock  APB clock     Setup   Hold    Limit
                                           at ss         at ss         (ns)    (ns)    viol.
===  ====================================  ============  ============  ======  ======  ======
198  Release 2.3's                         +0.134        +0.181        +0.269  +0.112  0
199  Two more rounds, sizes only           +0.134 (1)    not run       +0.269  +0.112  8
200  The same, leaves fed from further up  +0.134        +0.051        +0.269  +0.112  8
201  Tap copy between delay cells          +0.095 (2)    +0.051        +0.008  +0.112  34
202  Tap copy from the trunk               -0.429        +0.051        +0.269  +0.112  8
203  Tap delay cell sized                  +0.097        +0.051        +0.269  +0.112  8
205  And a leaf's delay cell size limit    +0.097        +0.051        +0.269  +0.112  0
===  ====================================  ============  ============  ======  ======  ======

Note (1): the last stage's own estimate; the clock report was not run. Note (2): with insertion 4.208 ns and skew 1.409 ns
at ss, over the limits of 3.5 and 0.7 ns.

Release 2.1's layout rebuilds unchanged with the committed flow (run 207, final DEF
``d065cf1fd6e6...``): its port leaves measure -0.088 ns after the third round, so no further
round runs. Run 206 rebuilt run 205's final DEF (``4d0e1e3a3802...``) with the committed last
stage, which no longer holds run 204's guard, counts the tap's delay cell on a line of its
own and collects a leaf's registers in one procedure.

4. Own checks on run 205's layout
=================================

``make r24-checks`` (run 208) ran every own check of release 2.1's flow on the new layout and
its netlists, each also on its planted bad input, where it failed, and the status reset bench.
Run 205's layout was made again during the run, from its last stage, when run 204's guard was
taken out of the stage; the final DEF stayed the same.

=========================  ==================================================================
Check                      Result
=========================  ==================================================================
Clock report, ss           skew 0.609 ns, insertion 3.409 ns, 6,070 of 6,070 pins measured
Clock report, tt / ff      skew 0.393 / 0.284 ns, insertion 1.901 / 1.286 ns, all pins
                           measured
SRAM read registers        at least 0.307 / 0.147 / 0.091 ns ahead of their ``clk1`` at ss /
                           tt / ff (limit 0.05 ns)
Port registers' arrival    symbol clock +0.097 / -0.046 / -0.037 ns, APB clock +0.051 /
against release 2.0        +0.040 / -0.042 ns at ss / tt / ff (limit 0.1 ns)
Floorplan and drop-in      outline, 8 macros, corridors, pin sides, 183 block pins and 512
                           supply pin shapes equal to release 1.1's; 224 spare cells
Scan chains                8 chains of 865, 865, 865, 864, 865, 865, 865 and 144 flops, all
                           shifted on the placed and on the routed netlist
Equivalence                placed and routed netlists equal to the patched RTL
Port comparison            822,382 cycles over all twelve runs, outputs identical on sky130
                           and IHP
Flop count                 6,198 each, 64 listed remaps, no flop added
Four-state check           no unknown control output after reset
Port clock assertion       held; fires 112,384 times on the planted open read gates
STATUS[2] latency          enable 7 APB cycles, disable 6, at 19 phases
Status reset bench         section 1
=========================  ==================================================================

5. Sign-off and release run
===========================

The whole sign-off run of run 205's layout (run 209) ended in::

    SIGNOFF PASS fidenza_acq_100mhz_lp_2_4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=21513 ... power_mw=182.74 period_ns=10 setup_slack_ns=0.30523 hold_slack_ns=0.042893 timed_endpoints=27237 ...

The table gives its figures beside release 2.3's (run 194).

==============================  =====================================  ========================
Figure                          Release 2.4 (run 209)                  Release 2.3 (run 194)
==============================  =====================================  ========================
Setup at ss, func / shift       +0.305 / +1.322 ns                     +0.304 / +2.146 ns
Hold at ff                      +0.043 ns                              +0.085 ns
Power of the workload run       182.74 mW, of which 134.37 mW in the   183.11 mW
                                SRAMs (estimates)
Static IR drop, vccd1 / vssd1   0.14% / 0.72%                          0.14% / 0.72%
Port skew at ss, sym / APB      0.347 / 0.200 ns (limits 0.5 / 0.6)    0.378 / 0.136 ns
Cells by sign-off's count       21,513                                 21,486
Cell area                       350,444 um2                            358,641 um2
Wire length                     1,809,333 um                           1,835,590 um
==============================  =====================================  ========================

The worst setup path at ss runs from ``result_ready`` to the enable of the result stream's
output gate (``u_result_stream.u_output_gate.u_cell_11/GATE``), and in the shift mode from
``sym_rst_n`` to the enable of an accumulator clock gate. The worst hold path at ff runs from
``scan_in[0]`` into the first flop of chain 0 (``g_slice[0].u_slice.tap[12][3]``), in both modes.
The least removal slack is 0.112 ns at ff, from ``u_status_reset`` into the toggle
synchronizer.

The release run (run 212), ``make signoff`` from a clean clone of commit 6f4c22a in folders of
its own, built the copy from synthesis to its GDS in 20 minutes with exit 0. Its final DEF and
netlist equal run 205's (SHA-256 ``4d0e1e3a3802...`` and ``ed4462f9da4e...``), its own checks
and the status reset bench passed with every planted failure, and its whole sign-off run and
the release bars both ended in ``SIGNOFF PASS fidenza_acq_100mhz_lp_2_4: 29 passed``, with
the lock check not applicable in a clone that stands alone.

6. Weaknesses and what was not run
==================================

- The port registers' arrival keeps 0.003 ns of its 0.1 ns at ss on the symbol clock
  (``out_data[27]``, +0.097 ns) and 0.049 ns on the APB clock. The last stage's port leaf
  rounds stay a heuristic, now with three more parts (the rounds on the routed wires, the
  tap's delay cell, the limit on a leaf's delay cell). The clock report fails any layout that
  they leave outside 0.1 ns.
- Hold at ff is +0.043 ns against release 2.3's +0.085 ns, and setup in the shift mode +1.322
  against +2.146 ns. No repair was aimed at them.
- The global route limit of 180 edges rests on one more layout that routed with no violation
  (run 198); a layout at the limit with edges spread elsewhere is not covered by it.
- The tap of the read channel's third band was made earlier by its delay cell for the port
  leaves on it. Its other loads moved with it; the clock report and sign-off judge the result,
  and no path was compared one by one against run 198.
- The bench runs the RTL without delays. It cannot show a mixed word, a synchronizer that
  resolves late or a reset pulse shorter than the flops' least pulse width. Pulses of
  ``apb_presetn`` run at symbol clocks of 40 and 50 ns only, with no APB transfer on the bus,
  and at 50 ns few pulses land in the window where the fault arises (7 and 6 of 400 on
  release 2.3). Overlapping resets and ``test_mode`` high are not in it, and
  ``records_sent`` and ``records_dropped`` stay 0.
- Interface 5.2 states that after a reset of one domain the first status word can be up to
  ``2 T_APB - 4 T_SYM`` older than the age bound when ``T_APB`` exceeds ``2 T_SYM``. The figure is
  derived from the synchronizer edges; no bench checks the age of that first word at such a
  ratio (the ``sym_rst_n`` sweep at 100.07 ns reads with the age check only after the second
  transfer).
- Left as they were: the read register enable seen at no port, the 2 mutant survivors, the
  typical-only SRAM estimates, unchecked density rules, and the spare sets' strict track
  count (integration notes, section 7.1), which was not measured on this layout.
- Not run: crosstalk, gate-level simulation with delays, density rules.
