==============================================
Runs 116 to 128: release 1.1, ECO 1
==============================================

1. Change
=========

A reset of the APB domain alone could cut a configuration load. ``apb_presetn`` returns the
configuration registers and the request to their reset values at once, while the symbol
side's synchronized request stays high for up to two more symbol cycles. Release 1.0 copied
the registers and raised the acknowledge in the same symbol cycle, so the copy could take the
reset values, or in silicon a mix of fields caught while they changed, and the engine started
on it until the fall of the request arrived.

Release 1.1 commits a copy three symbol cycles after taking it, and only if the APB domain's
reset, brought into the symbol domain by a reset synchronizer and then a synchronizer of its
level, stayed inactive from the copy on. After such a reset the APB side raises no request
before the symbol side is settled out of the cut handshake. The change is the patch
``eco/eco1.patch`` (specification, section 8; interface document, sections 5.1 to 5.3). It
was reviewed twice before the layout closed (design review, section 10): the first version
cleared a copy flag asynchronously and left the reset-domain crossing in place (E1), and the
second let a late commit acknowledge a new request at slow symbol clocks (F1).

2. Release 1.0 rebuilt
======================

``make final`` from clean clones of the project, before the ECO's first layout run (run 116)
and after the comment of the floorplan settings was corrected (run 117), rebuilt the release
1.0 database with the final DEF and netlist of run 112 (SHA-256 ``caf173362b47...`` and
``2e2b715255f0...``), in 248 and 220 seconds.

3. Failing case on release 1.0
==============================

The testbench of release 1.1 asserts ``apb_presetn`` at every symbol edge of a load, from the
access cycle of the enable write until after the commit, at 75 MHz and 15 MHz and two phases
of the clocks each (53 cuts), and across a disable (20 cuts), with samples and a
start-of-superframe field arriving. On the release 1.0 RTL it fails runs ``reset_apb`` and
``enable_disable``, and the other ten runs pass.
The table classifies the failing cuts of ``reset_apb``. A cut is the hazard where release 1.0
commits the reset values, and latency where release 1.0 commits the written configuration
earlier than release 1.1.

=====================  ==============  ========  =========================================
Clocks, phase          Reset falls     Class     First failing lines
=====================  ==============  ========  =========================================
75 MHz, 1.7 ns         41.70 ns        Hazard    ``STATUS 00080868 ... busy 1``, engine
                                                 state 6 on reset values
75 MHz, 8.4 ns         48.40 ns        Hazard    Busy 1, engine state 6
15 MHz, 15 ns          68.35 ns        Hazard    Acknowledge 1 in STATUS after the release
15 MHz, 15 ns          135.05 ns       Hazard    Acknowledge 1 in STATUS
15 MHz, 48 ns          101.35 ns       Hazard    Acknowledge 1 in STATUS
15 MHz, 48 ns          168.05 ns       Hazard    Acknowledge, busy and state
75 and 15 MHz          later cuts      Latency   Busy, state and acknowledge one or two
                                                 symbol cycles early
=====================  ==============  ========  =========================================

Simulation without delays shows the hazard at the ports only in STATUS. A run on the reset
values raises no strobe and no record, because the reset threshold (0xFFFF) lies above the
largest detection sum, and a mix of fields cannot occur, because the register bank resets in
one instant. At 75 MHz a reset after the request is sampled but before the symbol side shows
it is not seen at all, since ``configured`` is high for one symbol cycle while the APB side is
still in reset. ``enable_disable`` fails on the latency alone: release 1.0 shows STATUS[2]
after 6 APB cycles at 75 MHz against the 8 that release 1.1 gives.

On the release 1.1 RTL all twelve runs pass, and the function checks of sign-off pass (run
124).

4. Surviving mutants
====================

Sign-off's mutant draw of release 1.0 left four survivors, and its draw of the patched RTL,
which takes the changed expressions afresh, leaves two. The draws are those of the function
checks of sign-off (``mutants/mutants.csv``); the mutants that the draw of release 1.1 no
longer holds were applied by hand to the patched RTL, and all twelve runs were repeated on
it, in run 126's session. Each row says which port-level test sees the mutant, or why none
can in simulation without delays.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Mutant
     - Draw
     - Port-level test
   * - First stage of the STATUS[2] synchronizer (``u_configured_sync``) on the falling
       edge of ``apb_pclk``
     - 1.0
     - Run ``enable_disable``: the sweep over phases checks the least latency of interface
       section 5.3. Applied by hand to the release 1.1 RTL, it fails that run alone, with
       STATUS[2] read after 7 APB cycles against the least of 8 at 75 MHz.
   * - Copy enable of the pretrigger held at 1 (``load`` stuck at 1 in the logic of
       ``config_pretrigger``)
     - 1.0
     - None. The register bank refuses writes while CONTROL.enable, the request or
       STATUS[2] is set, so the bank's pretrigger differs from the copy only after an
       APB-domain reset. The mutant takes the reset value at the first rising edge of
       ``sym_clk`` after the reset falls, and the engine runs for one more cycle, up to the
       second edge. A capture that starts in that cycle is discarded when the engine
       stops, and an estimate whose offset is formed at the second edge is not sent,
       because ``record_enable`` follows the run signal. Applied by hand to the release 1.1
       RTL, it passes all twelve runs, ``reset_apb`` included.
   * - Write clock of accumulator macro 0 inverted
     - 1.0 and 1.1
     - None. The write then lands half a cycle earlier with the same address and data. It
       would change only a read of a word at the edge where that word is written. The
       accumulator reads each word at address ``{position, t[1]}`` (specification, appendix
       A.7) once a window, on an even beat, and writes it back on a later odd beat, and the
       peak search fetches only after it has taken the window's last beat, so no port sees
       it; only the timing of the write port would. This rests on reading the RTL, not on
       a proof or a test.
   * - Timing fraction copied in every state but ``FINISH`` (its condition inverted)
     - 1.0 and 1.1
     - None. The result stream takes ``timing_fraction`` only in the cycle of
       ``estimate_valid``, the one after ``FINISH``. The value that the mutant copies early
       is set in the ``FREQUENCY`` state and does not change until the next window's
       ``FREQUENCY`` state, so both copies agree in that cycle. This rests on reading the
       RTL, not on a proof or a test.

5. ECO plan against the frozen figures
======================================

The plan (``make eco1-plan``) was made on the first version of the fix before its first ECO
run, and the ECO's goals were set from it. The table gives that estimate, the plan of the
final fix and sign-off's frozen figures of the final layout.

==============================  =================  ==============  ==============  =========
Figure                          First plan         Final plan      Final layout    Goal
==============================  =================  ==============  ==============  =========
Registers changed, new          53, 6              54, 9           54, 9
Cells of new logic              80                 120             120
Repair buffers                  not estimated                      107
Spare cells                     240                240             240
cells_added                     up to 1,000        360             467             1,000
cells_removed                   92 and fill        96 and fill     96              780
cells_resized                   0                                  0
cells_moved                     0                                  0               0
Nets with changed pins, new     258, 106           262, 143
nets_rerouted                   up to 1,000                        687             1,000
==============================  =================  ==============  ==============  =========

Fill cells are not counted by sign-off. The stage removed 640 fill cells under the new cells
and placed 564 again around them and in the sites of the removed cones.

6. ECO runs
===========

Run 118, the first run of the stage, reused nets of the release wherever a net of the new
netlist took the same values over 1,024 random patterns. One such net carried the write data
of the APB-side THRESHOLD register instead of its output, since an address compare of eight
bits was never met by the patterns, and setup failed by 4.910 ns on a path from
``apb_paddr`` into ``config_threshold``. The stage now copies the new logic whole from the
registers back and uses patterns that hold leaves mostly low or mostly high as well (run 119).

Run 119 kept synthesis's drive strengths on the new logic, whose loads are spread over the
die, and missed setup by 0.055 ns on a net with 6.1 ns of slew. Repair now runs on the new
nets alone, with every start cell and every unchanged net held (run 120, +1.302 ns).

The first whole sign-off of the ECO layout (run 122) found 16 violations of ``nwell.2a``:
the sites of the removed cones were left empty. The stage now fills them and stops on any
short gap without fill.

The partial sign-off of run 121 failed ``crossings`` and ``frozen``. A synchronizer entry for
the reset's level matched no crossing, since that synchronizer lies within the symbol
domain, and was dropped; the added registers, the spare flops and the removed cones were
listed under the [frozen] exceptions with their reason. ``equiv``, ``slack``,
``electrical``, ``antenna`` and ``placement`` passed. Run 123 carried the settled level of
the second review (F1) and the reset taken from the APB domain's reset synchronizer (F5),
which moved the reset crossing's source to ``u_apb_reset.u_stage1``. Run 125, the whole
sign-off of that layout with the figures recorded, ended in ``SIGNOFF PASS
fidenza_acq_eco1``.

7. Timing before and after
==========================

The table gives sign-off's worst slack of the release 1.0 layout (run 114) and of the ECO
layout (run 125; runs 126 and 127 gave the same figures), in ns.

============  ==========  ===============  ===============  ===============
Mode          Corner      Check            Release 1.0      Release 1.1
============  ==========  ===============  ===============  ===============
func          ss          setup            +1.464           +1.411
func          tt          setup            +4.423           +4.417
func          ff          setup            +5.016           +5.010
func          ss          hold             +0.389           +0.388
func          tt          hold             +0.131           +0.130
func          ff          hold             +0.040           +0.039
shift         ss          setup            +4.024           +3.047
shift         tt          setup            +6.709           +6.185
shift         ff          setup            +7.877           +7.539
shift         ff          hold             +0.040           +0.039
============  ==========  ===============  ===============  ===============

The worst paths of both layouts are tabled in the records of their paths.

8. Routing
==========

The incremental global route of 424 nets left an overflow of 88. Its own rerouting passes
cleared it but for 24 gcell edges one track over the adjusted capacity, each with free
tracks, as the global routes of release 1.0 ended. Detailed routing of the 416 nets whose
wires were removed converged from 240 violations to none in six iterations, with no antenna
violation, and sign-off's routing and antenna checks pass.

::

    eco1: 120 cells placed, the farthest 221.4 um from its connections
    eco1: repair placed 107 new or larger cells and removed 0
    eco1: 564 fill cells placed again, 640 removed
    eco1: 416 nets rerouted, 0 antenna nets
    eco1: 1.280 ns setup, 0.112 ns hold on the extracted wires

9. Release runs
===============

Run 127 is ``make signoff`` from a clean clone of commit fb887d4, on 8 layout threads, in
3,155 seconds. It ran, in order:

- Release 1.0: every stage to the GDS, with the final DEF and netlist of run 112
  (SHA-256 ``caf173362b47...`` and ``2e2b715255f0...``); the own checks (clock report:
  skew 0.528, 0.303 and 0.227 ns and insertion 3.265, 1.792 and 1.222 ns at ss, tt and ff;
  floorplan check; equivalence of the placed netlist, EQUIVALENT; port comparison of
  586,011 cycles, identical; flop count of 6,003 each with 64 listed remaps; scan shift of
  the placed and routed netlists, 6,003 flops; reset X check), each also on its planted
  bad input, where it failed; then ``SIGNOFF PASS fidenza_acq: 29 passed``.
- Release 1.1: the patch applied to a copy, synthesis of both kits (19,768 cells on
  sky130, 31,611 on IHP, 6,012 flops each), the ECO stage in about 40 seconds with the log
  of section 8, final DEF ``f28c01c252b8...`` and netlist ``f5d10407f65e...``, the same as
  the ECO layout of run 125; its own checks, each also on its planted bad input, where it
  failed:

  - ECO check: no start cell moved, 96 logic and 640 fill cells removed with no register
    among them, 224 spare gates and flops against 195 wanted, every spare pin tied, the
    nine added registers on chains;
  - clock report: skew 0.528, 0.305 and 0.228 ns, insertion 3.266, 1.793 and 1.223 ns,
    read registers -0.202, -0.112 and -0.075 ns behind their ``clk1``;
  - floorplan check: outline, macros, corridors, pin sides, read registers, correlator
    column, scan chains (838 837 838 837 838 840 842 142 flops) and routing layers pass;
    utilization (48.6%) and region density (correlator 64% against 62%) are printed as
    NOT JUDGED, since their targets hold at placement and the routed ECO layout keeps
    release 1.0's placement;
  - equivalence of the routed ECO netlist with the patched RTL, EQUIVALENT, and
    NOT-EQUIVALENT with ``apb_pready`` inverted;
  - port comparison of 876,302 cycles over the twelve runs, identical, and flop count of
    6,012 each with 64 listed remaps;
  - scan shift of the routed ECO netlist, 8 chains, 6,012 of 6,012 flops; reset X check.

  Then ``SIGNOFF PASS fidenza_acq_eco1: 30 passed`` (not applicable: lock, rebuilt, levels,
  faults), with the record check matching the figures of run 125: setup +1.411 ns, hold
  +0.039 ns, cells added 467, removed 96, resized 0, moved 0, nets rerouted 687, power
  153.1 mW, IR drop 0.68% on vssd1 and 0.13% on vccd1, mutant survivors 8 and 95.

Run 128 is ``signoff run signoff/fidenza_acq_eco1.toml --release`` on run 127's build, with
nothing in ``signoff/pending``: ``SIGNOFF PASS fidenza_acq_eco1: 30 passed`` (not applicable:
lock, rebuilt, levels, faults), in 1,015 seconds, with the same figures.

Run 126, the same command as run 127 from a clean clone of commit c631c08 in 3,229 seconds, gave the
same layouts, checks and sign-off results; that commit lacks the equivalence check's planted
failure, which was added after it. On run 126's build, ``make handoff`` built every view of
release 1.1 from the ECO database (its netlist view is the ECO's final netlist, and the IHP
reference netlist holds the new registers) and ``make handoff-1.0`` every view of release
1.0. ``.ci/run`` passed from clean clones of c631c08 and fb887d4, with an empty environment
and no HOME, in 635 and 679 seconds.

10. Not checked
===============

The own equivalence check of a routed netlist is a proof from a reset of both domains held
for two rounds of both clocks: the clock tree's gate copies leave the power-up states of a
routed netlist unmatched, and the same job without a reset ends undecided on release 1.0's
routed netlist too. Sign-off's ``equiv`` proves the ECO netlist against the synthesized
netlist of the patched RTL from matching start states. The reset-domain crossing itself is
not judged by sign-off; it rests on the testbench's cuts, which keep half a symbol cycle from
every clock edge, and on the two reviews.
