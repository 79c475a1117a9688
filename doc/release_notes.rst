=====================================
fidenza_acq Release Notes
=====================================

1 Release 2.3
=============

Release 2.3 is a new layout of release 2.2's function with the status handshake mended for a
reset of the symbol domain alone, and its ID reads 0x46444123 (specification, section 14).
Its RTL and testbench are release 2.1's with ``eco/eco2.patch`` and then
``eco/release_2_3.patch`` applied to a copy under ``build/r23``. The patch adds the reset
synchronizer ``u_status_reset`` on the APB clock, fed by the AND of ``sym_rst_n`` and
``apb_presetn``, which resets the APB side of the status handshake. Every stage from synthesis
to the GDS, and every own check, runs in make again with ``BUILD=build/r23`` and the copy's
design description. Its sign-off configuration is
``signoff/fidenza_acq_100mhz_lp_2_3.toml``. The record is "Release 2.3: the status handshake
across a reset of the symbol domain" (``runs/release_2_3.rst``).

Release 2.3 is commit b89b755; the commits after it up to 7647af4 change documents only.

To rebuild it::

    git clone <repository> fidenza_acq && cd fidenza_acq && git checkout b89b755
    make signoff     # release 2.3 to its GDS, its own checks, sign-off and the release bars
    make handoff     # the views of release 2.3 and the IHP reference

1.1 Sign-off
------------

The whole sign-off run of its layout (run 194, configuration ``fidenza_acq_100mhz_lp_2_3``)
ended in ``SIGNOFF PASS fidenza_acq_100mhz_lp_2_3: 29 passed``. The release run, ``make
signoff`` from a clean clone of commit b89b755 (run 196), built release 2.3 from synthesis to
its GDS with run 192's final DEF and netlist (SHA-256 ``2554222ec5f3...`` and
``150397947a79...``), ran its own checks and the status reset bench, its whole sign-off run
and its release bars (``SIGNOFF PASS fidenza_acq_100mhz_lp_2_3: 29 passed`` both times), in 28
minutes. Its own checks passed on run 192's layout, each also on its planted bad input.

1.2 Targets
-----------

The table gives release 2.3's figures that differ from release 2.2's. Its sign-off figures
come from run 194 on run 192's layout, and its own checks from run 192.

========================================  ==================================================
Target                                    Release 2.3
========================================  ==================================================
ID register                               0x46444123 on the patched bench and both netlists
Status word across a reset of the         No reload within two APB cycles before a copy in
symbol domain alone                       836 trials; least spacing 2.000 and 2.700 APB
                                          cycles (release 2.2: 14,535 reloads in 198 trials)
Setup slack at ss, func and shift         +0.304 ns, +2.146 ns
Hold slack at ff                          +0.085 ns
Skew, symbol domain, ss / tt / ff         0.567 / 0.306 / 0.227 ns, 6,068 of 6,068 pins
Insertion delay, ss / tt / ff             3.369 / 1.829 / 1.241 ns
Port registers' clock arrival against     +0.083, -0.046, -0.039 ns (symbol), -0.077,
release 2.0 (0.1 ns at ss, tt and ff)     +0.041, +0.030 ns (APB)
Power of the workload run at 100 MHz      183.11 mW, estimates
Cells                                     21,486 by sign-off's count, 6,196 flops
Ports, IHP against sky130                 821,621 cycles identical; 6,196 flops each, 64
                                          listed remaps
========================================  ==================================================

1.3 Open items and weaknesses
-----------------------------

Release 2.3 had no open item at its release. A reset of the APB domain alone can leave its
status handshake one transfer apart when the symbol clock is slower than the APB clock,
mended in release 2.4 (specification, section 14). As a new layout it comes out below release
2.2 on setup at ss and hold at ff, with 2.5% more cell area and 0.8 mW more power. The port
registers' clock arrival keeps 0.017 ns (symbol clock) and 0.023 ns (APB clock) of its 0.1 ns
at ss.

2 Release 2.2
=============

Release 2.2 is release 2.1 with the block's version in the ID register, made in metal only,
so that the ID reads 0x46444122 (ID[7:4] the major and ID[3:0] the minor release number)
where releases 1.0 to 2.1 read 0x46444101 (specification, section 13). The change rewires three
spare gates and one tie cell of release 2.1's routed database; no cell is added, removed, moved
or resized. Its RTL and testbench are release 2.1's with the patch ``eco/eco2.patch`` applied to
a copy under ``build/eco2``, and ``flow/eco2_edits.txt`` lists the eleven pin connections that
its one scripted stage changes. The seven nets that change are routed on met1 to met3 in a
scratch session that holds every other net as special wiring, and spliced into the patched
DEF. Its sign-off configuration is ``signoff/fidenza_acq_100mhz_lp_eco2.toml``, with release
2.1's locked limits, a [frozen] table against release 2.1's final DEF and the plan's goals.
The record is "Release 2.2: the ID register's version in metal" (``runs/release_2_2.rst``).

Release 2.2 is commit 8b17a3b; the commits after it up to 50537ed change documents only.

To rebuild it::

    git clone <repository> fidenza_acq && cd fidenza_acq && git checkout 8b17a3b
    make signoff     # release 2.1 to its GDS and sign-off, then the ECO and its sign-off
    make handoff     # the views of release 2.2

The head keeps these targets as ``make signoff-2.2`` and ``make handoff-2.2``, and rebuilds
release 2.1's final DEF unchanged (run 195).

2.1 Sign-off
------------

The whole sign-off run of its layout (run 185, configuration ``fidenza_acq_100mhz_lp_eco2``)
ended in ``SIGNOFF PASS fidenza_acq_100mhz_lp_eco2: 30 passed``, with the frozen table kept
(base layers, ports, pins, pin order, outline, clock tree) and the goals met: cells added,
removed, moved and resized 0, nets rerouted exactly 7. The release run, ``make signoff`` from a
clean clone of commit 8b17a3b (run 188), rebuilt release 2.1 to its GDS with release run
177's final DEF (SHA-256 ``d065cf1fd6e6...``), ran its own checks and both its sign-off runs
(``SIGNOFF PASS fidenza_acq_100mhz_lp: 29 passed``), then built the ECO (final DEF
``3b18c9959d13...``, netlist ``5db9ba58021b...``), ran its own checks, the timing comparison,
its whole sign-off run and its release bars (``SIGNOFF PASS fidenza_acq_100mhz_lp_eco2: 30
passed``), in 89 minutes. ``.ci/run`` passed with an empty environment on clean clones of
8db8368 (831 s) and c565505 (727 s).

The ECO's own checks passed on run 184's layout, each also on its planted bad input, where it
failed: the floorplan check with the plan's list of used spares and the drop-in items, the
comparison of the ECO's DEF with release 2.1's (only the seven planned nets changed, no clock
net), the clock report at ss, tt and ff, scan shift through all 8 chains, equivalence of the
routed netlist with the patched RTL, port comparison and flop count against the IHP netlist
of the patched RTL, the four-state check after reset, the port clock assertion, the STATUS[2]
latency, the ID read of the patched bench on release 2.1's netlist, and the timing of every
endpoint against release 2.1.

2.2 Targets
-----------

The table gives release 2.2's figures against its targets. Its sign-off figures come from run
185 on run 184's layout, and its own checks from run 184.

========================================  ==================================================
Target (limit)                            Release 2.2
========================================  ==================================================
ID register (0x46444122)                  0x46444122 on the patched bench and the netlists
Period at ss (10.0 ns)                    setup slack +0.450 ns, shift +1.103 ns
Hold at ff (0 ns)                         +0.112 ns
Changed paths (1.0 ns of setup at ss,     +4.485 ns setup, +0.256 ns hold worst
hold met at ff)
Every other path (at most 0.02 ns lost)   0.0195 ns worst
Nets rerouted (exactly 7)                 7
Skew, symbol domain (0.7 ns)              0.567 ns (ss), 0.313 (tt), 0.231 (ff)
Insertion delay, symbol domain (3.5 ns)   3.358 ns (ss), 1.835 (tt), 1.252 (ff)
Port registers' arrival against release   +0.088, +0.045, -0.040 ns (symbol), +0.070,
2.0 (0.1 ns at ss, tt and ff)             +0.037, +0.028 ns (APB)
Power of the workload run (185 mW)        182.31 mW, estimates
Ports: IHP against sky130 (identical)     821,621 cycles identical; 6,194 flops each
========================================  ==================================================

2.3 Open items and weaknesses
-----------------------------

Release 2.2 had no open item. Its weaknesses, each in its record:

- The worst endpoint outside the changed paths loses 0.0195 ns against release 2.1 (ss, shift
  mode, into the configuration copy), 0.5 ps inside the 0.02 ns rule, from the new wires'
  coupling to neighbouring nets; routing them with twice the spacing made it worse (run 186).
- The used spare set fails the strict free-track count of integration notes 7.1 before and
  after (met2 V 3 and then 1 free track against 4), as nine other sets do.
- The port registers' clock arrival keeps 0.012 ns (symbol clock) and 0.030 ns (APB clock) of
  its 0.1 ns at ss.
- Parts of releases 1.0 to 2.1 still read 0x46444101 and cannot be told apart (interface
  document, section 4.1). Release 2.1's open items carry over (section 3).
- A reset of either domain alone can leave the status handshake one transfer apart, as in
  every release before it; releases 2.3 and 2.4 mend it (specification, section 14).

3 Release 2.1
=============

Release 2.1 is release 2.0 with its power recovered, as a drop-in for release 2.0
(specification, section 12). Its sign-off configuration is
``signoff/fidenza_acq_100mhz_lp.toml``, with the locked limits
``fidenza_acq_100mhz_lp.limits.toml``: the grade's limits, the power workload fixed to the
testbench run ``workload`` in functional mode at the typical corner, and a goal of 185 mW
against release 2.0's 204.5 mW. CI runs this configuration, and ``make signoff`` signs it off.

Each port of the eight SRAMs now has a clock gate of its own, open only in a cycle with an
access, since the SRAM's view charges every clock edge (measure M1), and the store's word
registers load only with a write. The clock gate changes were reviewed before their RTL was
written (design review, sections 14 and 15), and every testbench run asserts that a port clock
rises only with its access. The RTL is frozen at e3439af (specification, section 12.6). The
port registers of both clocks get clock leaves of their own, balanced to a table of release
2.0's arrivals and finished on the routed wires, so that the chip top's balance to the block's
clock holds (record of runs 144 to 177). Measure M2 gave 0.38 mW for 0.18 ns of setup margin
and was not adopted; M3 and M4 were not run (record, sections 6 and 8).

Its figures stand beside release 2.0's in the table of section 3.1. The power of the
workload run fell from 204.5 to 182.3 mW (run 175, estimates); the table by unit is in the
record of runs 144 to 177. Mutants leave two survivors, the twiddle rounding bit and the early
timing-fraction copy (run 175).

Release 2.1 is commit 3ab3246. The commits after it add records and measurement scripts that
no stage of the build reads (section 1.2). The release run (run 177) is recorded
in "Runs 144 to 177: power recovery of the 100 MHz grade", with the worst paths in "Run 175:
worst timing paths of release 2.1", and its margins, hot gcells and spare tracks in "Runs 178
to 181: release 2.1's margins, hot gcells and spare tracks".

Open items and weaknesses of release 2.1:

- Setup at ss fell from +0.737 ns (release 2.0) to +0.450 ns, inside the accumulator's
  squares, and the classes below +0.60 ns are the synchronized symbol reset into the
  accumulator's gate enable (+0.502), the transform (+0.546) and ``result_ready`` into the
  output gate's enable (+0.598, release 2.0 +0.890). Each is a data loss: on run 171's layout,
  with the same netlist and placement, the same paths kept +0.94 to +1.88 ns with the same
  clock arrivals, and the tree stage's setup repair, which aims at no margin of its own, left
  smaller cells and longer buffer chains on them in release 2.1 (run 178). In scan shift the
  reset port's path into the accumulator's gate enable fell from +2.519 to +1.103 ns, through
  the same reset cone. A setup margin of 0.6 ns on that repair gave +0.876 ns in a trial with
  the arrival, power and area held, the skew at 0.670 ns of 0.7 in sign-off's figure and the
  route at its gate, and its whole sign-off passed all but the check against release 2.1's
  recorded figures (run 181); it is a flow change for a later release, not part of release
  2.1 (specification, section 12.7).
- The global route's gate stands at 120 gcell edges by 3 tracks (release 2.0: 40 by 2), and
  release 2.1 ends at 116 by 3, with 105 of the edges at the accumulator's read faces south of
  the middle corridor. The seven edges 3 tracks over sum met2 and met4 and carry accumulator
  and peak search data and their repair buffers, no clock net; the placement put the
  accumulator's squares there (run 179). A detailed route closes them with no violation. A
  wider accumulator read channel would be a floorplan change. In run 181 the count reached
  the gate, 120 edges.
- The port registers' clock arrival is +0.088 ns against release 2.0's at ss, within the
  0.1 ns that the drop-in allows by 0.012 ns (run 177).
- Ten of the sixteen spare sets have fewer free routing tracks around them than rewiring one
  gate needs (4 met2 V, 4 met3 H and 1 met4 V over the set's window), among them two of the
  three in the accumulator read channel; release 2.0 has nine such sets (integration notes,
  section 7.1, run 180). The count is strict, a track free over the whole window. In each of
  them more than 40% of the judged track length is free, and every set is reached from some
  side by at least 24 met2 V, 15 met3 H and 4 met4 V tracks, which says that new wires reach
  its edge, not that they reach its pins.
- The store's read register loads only after a read, but no port shows it once ``clk1`` is
  gated and the macro keeps its last data, so a mutant of that enable would survive the locked
  testbench; the port comparison's planted fault was changed for this reason (run 176).
- In run 158 the clock report and the ECO stage read one APB port register's clock 0.2 ns
  apart. Later runs agree, and the cause was not found.
- Synthesis gives 21,530 cells against release 2.0's 20,724, 3.9% more. Seventeen of them are
  the new gates, and the largest growths lie in units whose RTL did not change (coarse
  detector +142, transform +213 cells); the cell area grew by 0.16%.
- Two mutants survive sign-off's draw: the twiddle rounding bit, which cannot change a result,
  and the early copy of the timing fraction, which no port-level test without delays can see.
  Both arguments rest on reading the RTL, not on a proof.
- Power, IR drop and every SRAM path rest on the SRAM's typical-only view and are estimates;
  DRC and LVS take the kit's SRAM as a black box; density rules were not checked. The
  reference and payload scrambler sequences and the SFFI code construction stand in from a
  stated construction (specification, section 10, items O1 and O2).

To rebuild it::

    git clone <repository> fidenza_acq && cd fidenza_acq && git checkout 3ab3246
    make signoff     # every stage, the own checks, sign-off and the release bars
    make handoff     # the views of release 2.1

3.1 Targets
-----------

Each figure names the run that made it (run table in ``runs/runs.csv``, sign-off figures in
``runs/signoff.csv``). Runs 174 to 177 built the same layout, so figures of any of them hold for
release 2.1, and run 143 rebuilt run 142's layout, so figures of either hold for release 2.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1
     - Release 2.0
   * - Period at ss, 1.60 V, 100 C
     - 10.0 ns
     - setup slack +0.450 ns, shift +1.103 ns (run 175)
     - +0.737 ns, shift +2.519 ns (run 142)
   * - Hold at ff, 1.95 V, -40 C
     - 0 ns
     - +0.112 ns (run 175)
     - +0.039 ns (run 142)
   * - Setup and hold uncertainty
     - 0.4 and 0.05 ns
     - as limited, in both modes (run 175)
     - as limited (run 142)
   * - Skew, symbol domain, SRAM clock pins included
     - 0.7 ns
     - 0.567 ns (ss), 0.313 (tt), 0.231 (ff) (run 177)
     - 0.671, 0.356, 0.257 ns (run 143)
   * - Insertion delay, symbol domain
     - 3.5 ns
     - 3.358 ns (ss), 1.835 (tt), 1.252 (ff) (run 177)
     - 3.285, 1.784, 1.213 ns (run 143)
   * - Port registers' clock arrival against release 2.0
     - within 0.1 ns at ss, tt and ff
     - +0.088, +0.045, -0.040 ns worst (run 177)
     - the reference
   * - SRAM read register clock ahead of its clk1
     - 0.05 ns at least
     - 0.306 ns (ss), 0.147 (tt), 0.091 (ff) (run 177)
     - 0.199, 0.111, 0.075 ns (run 143)
   * - Power of the workload run at 100 MHz (goal)
     - 185 mW
     - 182.31 mW, 134.4 mW of it in the SRAMs, estimates (run 175)
     - 204.5 mW (run 142)
   * - Static IR drop per rail
     - 3% (16 mW per SRAM)
     - 0.72% vssd1, 0.14% vccd1, estimates (run 175)
     - 0.90%, 0.18% (run 142)
   * - Strobe latency, fixed
     - 10 cycles, spread 0
     - 8 cycles on every strobe (run 175)
     - 8 cycles (run 142)
   * - Window processing
     - 2,500 cycles
     - 1,068 cycles (run 175)
     - 1,068 cycles (run 142)
   * - Format record after the last SFFI symbol
     - 40 cycles
     - 38 cycles (run 175)
     - 38 cycles (run 142)
   * - Die area (goal)
     - 3,320,000 um2, release 1.1's outline
     - 3,318,528 um2 (run 175)
     - 3,318,528 um2 (run 142)
   * - Utilization
     - reported, not a target
     - 46.5% at placement (run 177)
     - 46.1% (run 143)
   * - Cells
     - 39,000
     - 21,512 by sign-off's count (run 175)
     - 20,706 (run 142)
   * - Ports: same output sequences on IHP and sky130
     - identical
     - 821,621 cycles over all twelve runs at 10 ns, identical (run 177)
     - identical (run 143)
   * - Ports: flop counts
     - equal apart from listed remaps
     - 6,194 each, 64 listed remaps (run 177)
     - 6,194 each (run 143)

3.2 Sign-off
------------

Release 2.1 is signed off. ``make signoff`` from a clean clone of commit 3ab3246 (run 177)
built every stage from synthesis to the GDS, ran the own checks, the whole sign-off run and
the release bars (``--release``), and both runs ended in ``SIGNOFF PASS fidenza_acq_100mhz_lp: 29
passed``, in 47 minutes in all. Its final DEF and netlist are those of run 174 (SHA-256
d065cf1fd6e6... and 65ecb53f74d8...). Each own check (clock report with the port registers'
arrival against release 2.0, floorplan and drop-in check with the spare count, scan shift
through every chain, four-state check after reset, the port clock assertion, the STATUS[2]
latency, equivalence of the placed and of the routed netlist, port comparison and flop count)
passed and was also run on its planted bad input and failed there. ``make handoff`` built every
view of release 2.1, and ``.ci/run`` passed with an empty environment on clean clones of
a71804b and of 60630b5 (the release's README), and later of 6b44e6a, 0c43e31, f80a5a1 and
cdf5324 (the records of runs 178 to 181). ``tb/pending`` holds no row.

The commits after 3ab3246 add records of release 2.1 (the causes of its margins, the global
route's hot gcells, the spare sets' free tracks), the measurement scripts that made them and
the documents. No stage of the build or of ``make signoff`` reads them, and the worst-path
tables, which now load their inputs through ``flow/timing_inputs.tcl``, give the same figures on
run 177's build. Release 2.2's commits, from feb5d34 on, add the ECO beside release 2.1 and
change none of its sources, constraints or stage scripts: its release run (run 188) rebuilt
release 2.1's final DEF unchanged and signed it off again.

**Sizes.** Synthesis gives 21,530 cells and 6,194 flops at 10 ns (release 2.0: 20,724 and
6,194; release 1.1: 19,768 and 6,012), and sign-off counts 21,512 logic cells (run 175),
against the 19,500 planned and the ceiling of 39,000. Nothing was padded or cut to reach a
size. The outline is release 1.1's, 2,155.56 x 1,539.52 um (3,318,528 um2, against the goal of
3,320,000 um2), and the placed cells fill 46.5% of its free core (run 177).

4 Release 2.0
=============

Release 2.0 is commit be9ae57. The commits after it up to 298143a change documents, and one
CI check (commit 133254a: the constraint check's planted failure now fails its own item, where
it had ended in an error), which no stage of the build or sign-off reads. It is the 100 MHz
grade: the function of release 1.1 with the symbol clock at 10.0 ns at ss, one hypothesis per
cycle, and the same outline, block pins and met5 supply pins as release 1.1, so that it drops
into the chip in its place (specification, section 11). The port contract is the one that the
locked testbench holds: the strobe exactly 8 cycles after the last SOSF symbol, records in
order with the same contents, each estimate record within 2,500 cycles of its window and each
format record within 40 cycles of the last SFFI symbol. Its sign-off configuration is
``signoff/fidenza_acq_100mhz.toml``, with the locked limits ``fidenza_acq_100mhz.limits.toml``.

Release 1.1's ECO was folded into ``rtl/`` and ``tb/``, and its spare cells into the placement
stage. The first placement at 10 ns missed by 1.6 ns in seven classes of path (record of runs
129 to 133). Each class was fixed at its cause, in changes reviewed before their RTL was
written (design review, sections 12 and 13; specification, section 11.4): registered record
outputs behind a clock gate of their own, so that ``result_ready`` meets only its enable, a port
copy of the strobe held halfway across the die, the transform's read address from a register,
register stages after the twiddle rounding and after the bin energy, and a synthesis margin of
1.4 ns that widens adders where placement needs it. Estimate records leave two cycles later
than in release 1.1. The RTL was frozen at placement with +0.549 ns (run 138), and the routed
layout passed sign-off in run 142.

To rebuild it::

    git clone <repository> fidenza_acq && cd fidenza_acq && git checkout be9ae57
    make signoff     # every stage, the own checks, sign-off and the release bars
    make handoff     # the views of release 2.0

Open items and weaknesses of release 2.0, as released:

- The skew of the symbol domain at ss is 0.671 ns against its limit of 0.7 ns (run 143's
  clock report), with an input register of the accumulator as the earliest sink; release 1.1
  kept 0.17 ns of margin. Hold at ff keeps +0.039 ns, on the sample port's minimum input delay.
- Three mutants survive sign-off's draw (28 of 30 caught, and 19 of 20 control mutants). The
  inverted write clock of an accumulator macro and the early copy of the timing fraction are
  release 1.1's survivors, which no port-level test without delays can see. The third, a bit
  of the transform's twiddle sum stuck at 0 ahead of the rounding, cannot change any result:
  the rounding computes ``(value + 512) >>> 10``, whose bits depend only on bits 9 and up of
  the value, and the mutant forces bit 8. These arguments rest on reading the RTL, not on a
  proof, and the locked testbench cannot be changed to reach the first two.
- The locked testbench sweeps the STATUS[2] latency at 75 and 15 MHz whatever the period of
  the rest of its run, so the latency at 100 MHz (7 APB cycles in simulation) is computed from
  the bounds of the interface document, not measured.
- The result port registers are placed by the placer, beside the record buffer's logic west
  of the east accumulator column, not at the east edge: held at the edge they doubled the nets
  across that column and the routes overflowed (run 139). Their outputs keep more than 1 ns of
  the 3.6 ns budget at ss.
- Power, IR drop and every SRAM path rest on the SRAM's typical-only view and are estimates;
  DRC and LVS take the kit's SRAM as a black box; density rules were not checked. The vssd1
  figure (0.90%) carries the solver's join of the north-row straps that the integration notes
  describe for release 1.x.
- The reference and payload scrambler sequences and the SFFI code construction of
  EN 302 307-2, Annex E, stand in from a stated construction (specification, section 10,
  items O1 and O2).
- The global routes end 28 gcell edges over the capacity cut for the detailed router, by at
  most 2 tracks; detailed routing closes them with no violation.

5 Release 1.1
=============

Release 1.1 is commit fb887d4; the commits after it up to 9cc7691 change documents only. It
changes the configuration load, which a reset of the APB domain alone could cut in release
1.0: the reset returns the configuration registers to their reset values at once, while the
symbol side's synchronized request stays high for up to two cycles, so the symbol side could
copy reset values, or in silicon a mix of fields, and start the engine on them. The symbol
side now commits a copy three cycles after taking it, only if the APB domain's reset, brought
across as a level through its own synchronizers, stayed inactive, and after such a reset the
APB side raises no request before the symbol side has settled out of the cut handshake
(specification, section 8; interface document, section 5.2). A load takes three more symbol
cycles.

The change is an ECO on the release 1.0 database. The RTL and testbench changes are the patch
``eco/eco1.patch``, which make applies to a copy under ``build/eco1``; release 1.0's sources and
scripts are unchanged. One scripted stage (``flow/eco1_stage.tcl``) finds the 54 registers whose
next state changed and the nine new ones, copies their cones from the new netlist into the
routed database, removes the 96 cells left without a load, adds 240 spare cells in every
placeable column, sets every new cell into former fill sites with no start cell moved, repairs
the new nets only and routes them incrementally. Its sign-off configuration
``signoff/fidenza_acq_eco1.toml`` includes the same locked limits, a [frozen] table that keeps
ports, pins, pin order, outline, clock tree and placement of the release 1.0 DEF, and goals on
the frozen figures from the plan made before the first ECO run. The record of runs 116 to 128
gives the failing case on release 1.0, the plan against the frozen figures and the timing
before and after.

To rebuild it::

    git clone <repository> fidenza_acq && cd fidenza_acq && git checkout fb887d4
    make signoff     # release 1.0, then the ECO, with both sign-off runs
    make handoff     # the views of release 1.1

The ECO's patch, stage, checks and sign-off configurations (``eco/eco1.patch``,
``flow/eco1_*.tcl``, ``signoff/fidenza_acq_eco1.toml``, ``signoff/fidenza_acq.toml``) and the
make targets ``eco1-*`` and ``handoff-1.0`` stand at that commit; the head no longer holds
them. Its sign-off runs and open items follow.

Release 1.1 is signed off. ``make signoff`` from a clean clone of commit fb887d4 (run
127) rebuilt release 1.0 to the GDS with the same SHA-256 sums of the final DEF and netlist
as run 112, ran the own checks and the whole sign-off of release 1.0, then built the ECO on
that database, ran its own checks and the whole sign-off of the ECO configuration, and ended
in ``SIGNOFF PASS fidenza_acq: 29 passed`` and ``SIGNOFF PASS fidenza_acq_eco1: 30 passed``,
in 53 minutes. Each own check of both releases (clock report, floorplan check, ECO check,
equivalence, port comparison, flop count, scan shift, reset X check) was also run on its
planted bad input and failed there. Run 126, from commit c631c08, whose build and checks
lack only that planted failure of the equivalence check, gave the same layouts and figures,
and ``make handoff`` and ``make handoff-1.0`` built every view of both releases on its build.
``signoff run signoff/fidenza_acq_eco1.toml --release`` on that build ended in ``SIGNOFF PASS
fidenza_acq_eco1: 30 passed`` (run 128). ``.ci/run`` passed on a clean clone of fb887d4 with an
empty environment in 679 seconds. Nothing stands in ``signoff/pending``.

**Sizes.** The requirements estimated about 37,000 cells. Synthesis at SEGMENTS = 8, the top
of its range, gives 19,586 cells and 6,003 flops in release 1.0 and 19,768 and 6,012 in
release 1.1, because the logic maps into fewer cells than estimated; the planned size is
19,500 cells, and nothing was padded or cut to reach a size. The outline is computed from the
placed netlist of release 1.0 at 45% utilization and 1.40:1, 2,155.56 x 1,539.52 um
(3.319 mm2, against the goal of 3.35 mm2), and the ECO kept it.

Open items and weaknesses:

- The reference and payload scrambler sequences and the SFFI code construction of
  EN 302 307-2, Annex E, stand in from a stated construction (specification, section 10,
  items O1 and O2).
- The clock tree's margins after routing are 0.17 ns of skew and 0.23 ns of insertion at the
  slow corner, and 25 ps on the order of each SRAM read register before its clk1 at the fast
  corner (specification, section 9.4); the ECO added nine sinks and kept them.
- The global routes end with a few gcell edges one track over the capacity cut for the
  detailed router; detailed routing closes them with no violation.
- Two mutants survive sign-off's draw of release 1.1, and no port-level test can see either
  in simulation without delays. With the write clock of an accumulator macro inverted, each
  write lands half a cycle earlier with the same address and data, and no word is read at the
  edge where it is written; only timing analysis sees it. An early copy of the timing fraction
  follows a value that does not change before the result stream takes it. Of the four
  survivors of release 1.0, the falling-edge first stage of the STATUS[2] synchronizer is
  caught by the latency sweep of run ``enable_disable``, and the copy enable of the pretrigger
  held at 1 still passes every run when applied by hand, since it differs only in the one
  symbol cycle that the engine runs after an APB-domain reset, when no record can leave. The
  arguments for these three rest on reading the RTL, not on a proof (record of runs 116 to
  128, section 4).
- The reset-domain crossing of release 1.1 is not judged by sign-off. It rests on the
  testbench's cuts, which stay half a symbol cycle from every clock edge, and on two
  reviews (design review, section 10). Part of the fix, the synchronizer of the reset's level,
  is not visible in simulation without delays.
- A configuration copy that an APB-domain reset cuts leaves its gain in use for the
  requantization of samples until the next load, while the engine is idle (interface
  document, section 5.2).
- The own checks of the routed ECO layout are weaker in three places. The floorplan check
  prints utilization (48.6%) and region density as NOT JUDGED, since their targets belong to
  placement and the ECO keeps release 1.0's placement. The equivalence of the routed netlist
  is a proof from a reset of both domains held for two rounds of both clocks. The planted
  failure of the equivalence check is an inverted output port, since a fault deep in a
  register's input ended with no answer.
- The ECO's repair put three buffers on the symbol domain's reset ahead of release 1.0's
  reset tree, so the shift-mode reset bound kept 3.047 ns of its 10 ns, against 4.024 ns in
  release 1.0 (record "Run 126: worst timing paths of release 1.1").
- Power, IR drop and every SRAM path rest on the SRAM's typical-only view and are estimates;
  DRC and LVS take the kit's SRAM as a black box; density rules were not checked. The IR-drop
  figure of vssd1 (0.68%) is the solver's join of the north-row straps, against about 0.14%
  on both rails when those straps are joined as drawn (integration notes, section 6).

6 Release 1.0
=============

Release 1.0 is commit 1d33bc3. From a clean clone of it, ``make signoff`` built every stage to
the GDS, ran the own checks and ended in ``SIGNOFF PASS fidenza_acq: 29 passed`` (run 114),
with a layout identical to that of run 112; ``signoff run signoff/fidenza_acq.toml --release``
then ended in SIGNOFF PASS (run 115). The floorplan check and the equivalence of the placed
netlist passed on the same build.

Closed in this release: the outline at 45% utilization (3,318,528 um2 against the goal of
3,350,000 um2), the four-phase configuration handshake, the bound on the format record
latency, the clock tree's margins, a final netlist with no cell without a load, and the
hand-off views with the IHP reference netlist and its report, the port table and the
integration figures.

Open in release 1.0 and fixed in release 1.1: a reset of the APB domain alone during a
configuration load can leave the engine running on reset values, or in silicon on a mix of
fields (interface document, section 5.2). The testbench of release 1.1 shows it on the
release 1.0 RTL in STATUS. The worst timing paths of the two layouts are tabled in the
records "Run 114: worst timing paths of release 1.0" and "Run 126: worst timing paths of
release 1.1".

Commit fb887d4 rebuilds release 1.0's database unchanged (``make final`` there gives the final
DEF and netlist of run 112, SHA-256 caf17336... and 2e2b7152...). To rebuild release 1.0 from
its own commit::

    git clone <repository> fidenza_acq && cd fidenza_acq && git checkout 1d33bc3
    make signoff     # about 30 minutes on 8 threads
    make handoff

At commit fb887d4, ``make handoff-1.0`` builds the views of release 1.0.
