======================================================================
Release 2.3: the status handshake across a reset of the symbol domain
======================================================================

1. Fault and mend
=================

In releases 1.0 to 2.2 a reset of the symbol domain alone clears the symbol side's status
toggle at once, while the APB side keeps its acknowledge and its toggle synchronizer. A reset
that comes while a status transfer is in flight leaves the two sides one transfer apart, and
the symbol side then reloads ``status_hold`` at any phase of the APB copy (specification,
section 14.2). Release 2.3 resets the APB side's two flops of the handshake from a reset
synchronizer of their own on ``apb_pclk``, ``u_status_reset``, whose input is the AND of
``sym_rst_n`` and ``apb_presetn`` (specification, section 14.3). The change is
``eco/release_2_3.patch``, applied after ``eco/eco2.patch``; it also sets the ID to
0x46444123 in the RTL and in the two benches that read it.

The testbench ``status_reset_tb`` pulses ``sym_rst_n`` alone while a transfer is in flight and
asserts at every APB copy edge that ``status_hold`` was not reloaded in the two APB cycles
before it. It sweeps pulses of 1 to 5 ns over offsets of 0.5 to 59.5 ns after a reload with
the APB clock at 20.013 ns, and pulses of 100 ns over 0.5 to 299.5 ns with it at 100.07 ns.
``make r23-status-reset`` runs it on both RTLs:

===============================================  ==================  ==================
Figure                                           Release 2.2's RTL   Release 2.3's RTL
===============================================  ==================  ==================
Trials                                           836                 836
Trials with a miss                               198                 0
Reloads within two APB cycles before a copy      14,535              0
Least reload-to-copy spacing after the pulses,   0.013 APB cycles    2.000 APB cycles
APB clock 20.013 ns
The same, APB clock 100.07 ns                    0.005 APB cycles    2.700 APB cycles
===============================================  ==================  ==================

On release 2.2's RTL a trial that misses keeps missing at nearly every copy until both
domains are reset, for example (the first miss of this trial is in the tool notes, section
5)::

    note: pulse of 3.0 ns at 623556.000 ns, 11.0 ns after a reload: 97 misses, least reload-to-copy spacing 10.087 ns from the pulse on

Each check of the bench was seen to fail on a planted RTL fault outside the project: the copy
taking the live count, SUPPRESSED read from the held word, a wrong reset value of the
acquisition number and an extra synchronizer stage.

2. Runs
=======

Every layout is a new run of release 2.1's flow on the patched copy under ``build/r23``, with
8 threads. The table gives the runs of this release.

===  ==================================================================================
Run  What was run
===  ==================================================================================
189  ``make r23-final``: synthesis to GDS of the patched copy, and the clock report
190  The last stage again, with leaves still 0.1 ns late fed from further up in its second
     round and sized again in a third
191  The last stage again, without run 190's change, with a gate copy put back where a
     buffer after it misses by more; the clock report
192  The last stage with both changes; every own check (``make r23-checks``). Adopted
193  Whole sign-off of run 192's layout: ended in errors, the configuration named release
     2.1's SRAM LEF under ``build/flow``
194  Whole sign-off of run 192's layout with ``--record``, the configuration naming
     ``build/r23/flow/views``
195  ``make signoff`` from a clean clone of commit 50537ed, before this release's changes,
     started before run 189 and stopped after release 2.2's layout (section 6)
196  Release run: ``make signoff`` from a clean clone of commit b89b755 (section 5)
===  ==================================================================================

3. Layouts
==========

Synthesis of the patched copy gives 21,494 cells, 6,196 of them registers, two more than
release 2.2 (the flow's synthesis note), and sign-off counts 21,486. The placement, tree and
routes are new. The global routes needed one spreading round (129 gcell edges over the cut
capacity, then 117, by 3 tracks at most), and detailed routing ended with no violation.

The first layout missed the port registers' clock arrival, which must stay within 0.1 ns of
release 2.0's at every corner (specification, section 13.6). At ss three result registers
came 0.248 ns late (``u_result_stream.out_data[20]``, ``[3]`` and ``[21]``). The placer had put
them at the east edge, where a split copy of their output gate stands on the east tap of the
write column. In the last stage's second round that copy was 0.075 ns late, and the round
gave it a buffer in place of its registers, as the stage does for any gate copy more than
0.06 ns off. The buffer made it 0.233 ns late. The second round could only size it, so it
stayed late.

===  =========================================  ============  ============  ======  ======
Run  Last stage                                 Symbol clock  APB clock     Setup   Hold
                                                at ss         at ss         (ns)    (ns)
===  =========================================  ============  ============  ======  ======
189  Release 2.1's                              +0.248        +0.112        +0.404  +0.106
190  Late leaves fed from further up            -0.248 (1)    not run       +0.405  +0.108
191  Gate copy put back where worse             +0.121        +0.112        +0.404  +0.106
192  Both                                       +0.083        -0.077        +0.405  +0.108
===  =========================================  ============  ============  ======  ======

Note (1): the last stage's own estimate; the clock report was not run on this layout. Setup and
hold are the last stage's figures on its extracted wires.

Run 190 left the east copy where it was, because its mean miss before the buffer (0.075 ns)
was inside the 0.1 ns that the new feed asks for. Run 191 put it back (0.075 ns late at the
stage's estimate), but the APB enable register, whose leaf sits behind a delay cell of the
tree stage, stayed 0.112 ns late on sizes alone. With both changes (run 192) the second round
fed two leaves from further up and a third round sized them again on their routed wires. The
stage now reads (``flow/eco.tcl``)::

    eco: 15 port leaves resized, 2 fed from further up, 3 delay cells added and 2 removed, worst -0.081 ns from release 2.0 at the slow corner
    eco: 7 port leaves resized, 0 fed from further up, 1 delay cells added and 1 removed, worst -0.083 ns from release 2.0 at the slow corner
    eco: after 0.40477246093749997 ns setup, 0.107879638671875 ns hold, 0 limit violations, 0 antenna nets

Release 2.1's build of run 195 was laid out again from its global route with both changes:
its final DEF is ``d065cf1fd6e6...``, release run 177's, since no leaf of it is later than
0.1 ns in the second round and no buffer after a gate copy made a miss larger.

4. Own checks on run 192's layout
=================================

``make r23-checks`` ran every own check of release 2.1's flow on the new layout and its
netlists, each also on its planted bad input, where it failed, and the status reset bench.

=========================  ==================================================================
Check                      Result
=========================  ==================================================================
Clock report, ss           skew 0.567 ns, insertion 3.369 ns, 6,068 of 6,068 pins measured
Clock report, tt / ff      skew 0.306 / 0.227 ns, insertion 1.829 / 1.241 ns, all pins
                           measured
SRAM read registers        at least 0.308 / 0.149 / 0.092 ns ahead of their ``clk1`` at ss /
                           tt / ff (limit 0.05 ns)
Port registers' arrival    symbol clock +0.083 / -0.046 / -0.039 ns, APB clock -0.077 /
against release 2.0        +0.041 / +0.030 ns at ss / tt / ff (limit 0.1 ns)
Floorplan and drop-in      outline, 8 macros, corridors, pin sides, 183 block pins and 512
                           supply pin shapes equal to release 1.1's; 224 spare cells
Scan chains                8 chains of 865, 864, 865, 864, 865, 864, 865 and 144 flops, all
                           shifted on the placed and on the routed netlist
Equivalence                placed and routed netlists equal to the patched RTL
Port comparison            821,621 cycles over all twelve runs, outputs identical on sky130
                           and IHP
Flop count                 6,196 each, 64 listed remaps, no flop added
Four-state check           no unknown control output after reset
Port clock assertion       held; fires 112,384 times on the planted open read gates
STATUS[2] latency          enable 7 APB cycles, disable 6, at 19 phases
Status reset bench         section 1
=========================  ==================================================================

The clock report now counts the pins it measures. On two planted trees, one with the clock
stopped at an SRAM clock pin and one with it inverted at a register, it reports 6,067 of
6,068 pins measured, names the pin and fails.

5. Sign-off and release run
===========================

The whole sign-off run of run 192's layout (run 194) ended in::

    SIGNOFF PASS fidenza_acq_100mhz_lp_2_3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=21486 ... power_mw=183.11 period_ns=10 setup_slack_ns=0.30356 hold_slack_ns=0.084606 timed_endpoints=27233 ...

The table gives its figures beside release 2.2's (run 185).

==============================  =====================================  ========================
Figure                          Release 2.3 (run 194)                  Release 2.2 (run 185)
==============================  =====================================  ========================
Setup at ss, func / shift       +0.304 / +2.146 ns                     +0.450 / +1.103 ns
Hold at ff                      +0.085 ns                              +0.112 ns
Power of the workload run       183.11 mW, of which 134.37 mW in the   182.31 mW
                                SRAMs (estimates)
Static IR drop, vccd1 / vssd1   0.14% / 0.72%                          0.14% / 0.72%
Port skew at ss, sym / APB      0.378 / 0.136 ns (limits 0.5 / 0.6)    0.258 / 0.077 ns (1)
Cells by sign-off's count       21,486                                 20,726 (2)
Cell area                       358,641 um2                            349,834 um2
Wire length                     1,835,590 um                           1,776,340 um
==============================  =====================================  ========================

Note (1): release 2.1's clock tree, which release 2.2 keeps, from run 195's sign-off run.
Note (2): counted on the synthesis of release 2.2's patched RTL, the reference of its equivalence;
release 2.2's layout keeps release 2.1's cells.

The worst setup path at ss runs from ``result_ready`` to the enable of a gate copy of the
result registers (``clock_port_24/GATE``); the worst hold path at ff from ``scan_in[0]`` into the
first flop of chain 0.

The release run (run 196), ``make signoff`` from a clean clone of commit b89b755, built the
copy from synthesis to its GDS in 28 minutes with exit 0. Its final DEF and netlist equal run
192's (SHA-256 ``2554222ec5f3...`` and ``150397947a79...``), its own checks and the status
reset bench passed with every planted failure, and its whole sign-off run and the release bars
both ended in ``SIGNOFF PASS fidenza_acq_100mhz_lp_2_3: 29 passed``, with the lock check not
applicable in a clone that stands alone.

6. Release 2.1 and 2.2 at the head
==================================

Run 195, ``make signoff`` from a clean clone of 50537ed, rebuilt release 2.1 to its GDS with
the final DEF of release run 177 (``d065cf1fd6e6...``), passed its own checks and ended in
``SIGNOFF PASS fidenza_acq_100mhz_lp: 29 passed`` plain and with ``--release``. It rebuilt
release 2.2's ECO layout with the final DEF of release run 188 (``3b18c9959d13...``) and was
stopped in release 2.2's own checks, so that the whole sign-off runs of this release would not
run beside it. ``make signoff-2.2`` keeps that sequence.

7. Weaknesses and what was not run
==================================

- Setup at ss is +0.304 ns against release 2.2's +0.450 ns, hold at ff +0.085 against
  +0.112 ns, and the cell area 2.5% larger. All three are new-run figures of the same flow
  and settings; no repair was aimed at them.
- The port registers' arrival keeps 0.017 ns (symbol clock) and 0.023 ns (APB clock) of its
  0.1 ns at ss.
- The bench runs the RTL without delays. It cannot show a mixed word, a synchronizer that
  resolves late or a reset pulse shorter than the flops' least pulse width. It tests a reset
  of the symbol domain alone; an APB-domain reset in mid-transfer, overlapping resets and
  ``test_mode`` high are not in it. ``records_sent`` and ``records_dropped`` stay 0 in its
  trials.
- Offsets beyond about 2.6 APB cycles (fast clock) and 2.8 (slow clock) after a reload find
  the transfer copied, and 59 offsets were skipped.
- The last stage's port leaf rounds stay a heuristic: a layout can still end outside 0.1 ns,
  and the clock report then fails it.
- Left as they were: the read register enable seen at no port, the 2 mutant survivors, the
  typical-only SRAM estimates, unchecked density rules, and the spare sets' strict track
  count (integration notes, section 7.1), which was not measured on this layout.
- Not run: crosstalk, gate-level simulation with delays, density rules.
