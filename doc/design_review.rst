=====================================
fidenza_acq Design Review
=====================================

1 Scope
=======

The plan was reviewed once before design work by readers who had no part in it and had only
the requirements and the plan. Each finding was shown with a failing case, and the plan and
the specification were fixed before the RTL was written. The last column names the testbench
run (``+test=NAME``), the own check (a make target) or the flow run that shows the fix.

2 Findings
==========

The table lists every finding of the review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Valid low for cycles 1 to 3 after the last SOSF symbol delays the strobe to edge 11
       and repeats it.
     - Only the delay-line shift waits for valid. Every later stage runs each cycle with a
       valid bit (specification section 4).
     - Runs ``gaps_alternate`` and ``gaps_random``: exact strobe cycle with one to three empty
       cycles after the last SOSF symbol, every other cycle and random valid.
   * - R2
     - High
     - Two neighbouring hypotheses cross and give two strobes. A noise crossing 400 cycles
       after a hit swaps banks mid-transform.
     - Strobe on the first crossing after arming, hold-off until the window closes, capture
       only from the search state, suppressed strobes counted (section 5). The hold-off was
       later cut to four hypotheses (S1).
     - Run ``gaps_alternate`` (half-symbol timing, two equal neighbouring sums, one strobe)
       and run ``gaps_random`` (a forced SOSF 1,100 symbols after the capture: no second
       capture, counted as suppressed).
   * - R3
     - High
     - Counting 256 writes from the strobe overwrites H. A hit 50 symbols after enable
       transforms stale words.
     - Pre-trigger count P counted from the hit hypothesis. A hit is accepted only after P
       writes since the search began.
     - Run ``gaps_random`` (hit 50 symbols after enable, no capture), run ``reset_symbol``
       (capture exactly when P hypotheses are written), run ``window_edges`` (P = 2 and 253).
   * - R4
     - Medium
     - A peak at position 0 interpolates against position 255.
     - Interpolation only at positions 1 to 254, a flagged result at an edge, bins wrap.
     - Run ``window_edges`` (peak at positions 0 and 255, bins 0 and 15).
   * - R5
     - High
     - Bin energy needs 21 bits. A wrapping adder picks the wrong bin, and a saturating one
       gives a zero denominator.
     - Shift by 5 + ceil(log2 N), saturating addition, flagged result for a zero denominator.
     - Run ``full_scale`` (gain 3 at full scale over 16 windows: peak energy 64,512, no
       wrap; a flat spectrum gives the frequency-flat flag).
   * - R6
     - High
     - A symbol-domain reset alone runs with threshold 0. A reload mid-window changes the
       window.
     - Symbol-side configured flag cleared by its reset, load handshake, disable finishes,
       idles and acknowledges.
     - Runs ``reset_symbol``, ``reset_apb``, ``enable_disable`` and ``stop_states``.
   * - R7
     - High
     - Three macros in 2,170 um leave no channels for the side pins.
     - 35 um hard-blocked gaps, four channels of about 78 um, outline from the arrangement.
     - ``make check-floorplan`` on the placed run, and global route of the routed run
       (run table).
   * - R8
     - Medium
     - The correlator slot is 65 to 78% dense.
     - Despreader in the south channel, the slot with its share of the inner channels.
     - Placement density report of the placement runs (runs 7 to 24): correlator slot at 41%.
   * - R9
     - High
     - The clock trunk over 3.7 mm misses the 3.5 ns insertion cap.
     - 2.9 mm trunk of placed buffers on met4, cloned clock gates, a per-stage budget.
     - ``make clock-report`` on the clock tree at every corner.
   * - R10
     - Medium
     - sky130 read data is unknown after an edge without a read.
     - The wrapper register loads only after a read and holds (section 7).
     - ``make port-compare`` on both netlists, and ``make port-compare-fails``, which loads
       the register every cycle and fails.
   * - R11
     - High
     - The 0.04 ns slew limit on SRAM address and mask pins stops repair.
     - Run-time copy of the view without it, a design-wide SDC limit, listed macro pins.
     - Sign-off electrical check.
   * - R12
     - Medium
     - ``dout1`` may drive 27.6 fF and a read register 100 um away loads it fully.
     - Read registers within 50 um of ``dout1``.
     - ``make check-floorplan`` (distance report, 25.2 um at most) and the sign-off
       electrical check.
   * - R13
     - Medium
     - Fixed 30-symbol segments at SEGMENTS = 6 shorten the delay line.
     - The delay line stays 240 symbols, cut into 240 / SEGMENTS symbols.
     - First synthesis at SEGMENTS = 8 in the run table (19,581 cells).
   * - R14
     - Medium
     - An 11-cycle strobe or a 2,600-cycle window passes unread.
     - The testbench fails by itself on both, and the locked goals bound the figures.
     - Every testbench run, and the goals of the sign-off run.

3 Changes after the review
==========================

The layout work changed the plan in three places. Each change is shown by the run that forced
it and is covered by the same checks as the findings above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Case
     - Change
     - Covered by
   * - C1
     - About 190 nets cross a macro row at one inner gap against 111 vertical tracks of a
       35 um gap; placement overflow 13,896 (runs 25 and 26).
     - Inner gaps widened to 74 um, channel heights reshared towards the inner channels;
       die 2,267.3 x 1,618.4 um, still 1.40:1.
     - Global route without overflow and a clean detailed route (run 48), and
       ``make check-floorplan``.
   * - C2
     - The sum of eight magnitudes in one stage missed the slow corner by 0.266 ns at
       placement (run 24).
     - Two half sums at edge 7, added inside the compare at edge 8; the strobe stays in
       cycle 8.
     - Every testbench run (latency 8) and the sign-off slack check.
   * - C3
     - A trunk of buffers made the symbol-clock insertion too long, and met4 east-west
       crossed the power straps (runs 31 to 43).
     - Trunk of inverters, east-west on met3 and north-south on met4, with 17 regional taps.
     - ``make clock-report`` at every corner: insertion 3.175 ns and skew 0.466 ns at the
       slow corner.

4 Review of the changes
=======================

The three changes were reviewed in the same way as the plan, by a reader who had only the
requirements, the plan and the changes. The table lists the faults shown and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C1-1
     - Medium
     - At 200 crossing nets, the side-face control wires of two macros and a clock drop, a
       74 um gap is 97% full (228 of about 234 tracks).
     - None. The routed demand is lower than the worst case: 174 nets at the busiest gap, and
       global route has no overflow with the stated capacity cuts.
     - Global route without overflow and detailed route without violation (runs 52 and 53).
   * - C1-2
     - Medium
     - 31% utilization misses the 45% target, and at 1.4:1 this macro arrangement cannot
       reach it; 45% would need a die of about 1.54:1.
     - Kept open for decision. The plan's rule takes the larger of the 45% size and the
       smallest outline that holds the arrangement, and the arrangement is the larger. No
       logic is added to raise utilization.
     - ``make check-floorplan`` (31.6%, outline from the arrangement) and the README.
   * - C3-1
     - Low
     - A driver halfway down a full-height east drop would land in the hard blockage of the
       gap between the middle-row macros.
     - The second inverter stands in the lower inner channel, about 1,050 um below the
       north edge, where the gap column crosses it.
     - ``make clock-report`` at every corner (run 52).
   * - C3-2
     - Low
     - Insertion and skew were stated at the slow corner only and without saying whether the
       late derate counts.
     - The clock report measures every corner with the late derate of the constraints: at
       ss 3.260 ns and 0.414 ns, at ff 1.184 ns and 0.154 ns.
     - ``make clock-report`` (run 52).

No fault was shown in C2.

5 Second review of the plan
===========================

A second reading of the plan against the requirements gave four cases, shown by reasoning
alone. Each was turned into a directed testbench case or a layout check and run on the design
as it then stood (RTL of the previous release, layout of run 52).

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 27 26

   * - ID
     - Case
     - Outcome
     - Fix or reason for none
     - Covered by
   * - S1
     - A hold-off that lasts until a window closes never ends when the crossing opens no
       window (hit 50 hypotheses after arming with P = 128), and a noise crossing between two
       windows hides the next SOSF's strobe.
     - Fixed
     - The design held off for 255 - P hypotheses, so it never hung, but a crossing up to
       255 - P hypotheses before an SOSF hid its strobe (seen on the previous RTL). The
       hold-off is now four valid hypotheses whatever the capture does (specification,
       section 5.2).
     - Run ``holdoff``: early hit with P = 128, then a capture; crossings 60 and 3
       hypotheses before an SOSF inside an accumulation.
   * - S2
     - The capture trigger re-arms when the read bank is released, so a noise crossing
       before the SFFI field moves the superframe timer.
     - Already handled
     - The trigger is armed only in the search state, which follows the format record; the
       rule is now stated (specification, section 5.3).
     - Run ``holdoff``: crossings while the estimate is awaited, in the format phase and
       before P writes of the new search; no capture, records correct.
   * - S3
     - Disable waits for a window in capture to fill, and never completes when
       ``sample_valid`` stays low.
     - Fixed
     - A window in capture is discarded at once; only the bounded processing of a window
       and the format decision finish before the acknowledge (specification, section 5.6).
     - Run ``stop_stalled``: disable in the first and a later window and an APB reset, each
       with the samples stopped and ``result_ready`` low; the bench allows 2,519 cycles, and
       the acknowledge falls within 22 to 37.
   * - S4
     - The read register behind an SRAM loads ``dout1`` at the rising edge at which the
       macro ends it; timing analysis, which launches ``dout1`` from the falling edge, sees
       half a cycle of hold slack.
     - Fixed
     - The previous layout clocked read registers up to 0.310 ns after their ``clk1`` at
       the slow corner. Each macro's read registers now have leaves of their own, and
       ``clk1`` hangs one buffer behind them (specification, section 7).
     - ``make clock-report`` (run 73): worst lag -0.169, -0.093 and -0.060 ns at the slow,
       typical and fast corners, with the derates and the shared tree credited, against
       -0.05 ns; ``make clock-report-fails``.


6 Review of the second changes
==============================

The four changes of section 5 were reviewed in the same way as the plan, by a reader who had
only the requirements, the plan and the changed text, RTL and clock-tree scripts. The table
lists the faults shown and the outcome. No fault was shown in the logic of S1, S2 or S3.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1-1
     - Low
     - The interface document said that every crossing SOSF gives its strobe; a strobe one to
       four hypotheses before its first crossing hides or delays it.
     - The interface document states the exception, as the specification did.
     - Interface document, section 2.
   * - S2-1
     - Low
     - "Handed to the result stream" does not say what happens to a format record that finds
       the buffer full.
     - The search restarts after the format decision whether the record is queued or dropped.
     - Specification, section 5.3.
   * - S4-1
     - Medium
     - The accumulator macros' ``clk1`` now comes from copies of the accumulator's clock gate;
       an enable that covers only the load cycle would suppress the read edge.
     - None needed. The RTL clocks each accumulator wrapper, macro and read register alike,
       from the accumulator's gated clock, so ``clk1`` was behind that gate before the change,
       and the copies share its enable. Stated in the specification.
     - Specification, section 7; sign-off's equivalence of the routed netlist with the RTL
       (run 74).
   * - S4-2
     - Medium
     - The work tree held the read registers 0.1 ns before the taps' target, which no run
       backed and which would move ``clk1`` later.
     - That was the trial of run 72, which did not route; the flow keeps 0.2 ns.
     - Run 72 in the run record.
   * - S4-3
     - Low
     - The specification said ``clk1`` hangs on the latest leaf, the scripts take the leaf
       nearest the pin.
     - The specification follows the scripts and points to the clock report.
     - Specification, section 7.
   * - S4-4
     - Low
     - A lag limit of zero ignores the 0.05 ns hold uncertainty of the constraints.
     - The clock report now requires a lag of -0.05 ns or less; the register's own hold time,
       at or below zero on these pins, is still left out.
     - ``make clock-report`` (run 73): -0.169, -0.093 and -0.060 ns.

The reader also found that the read leaves left some cells of the tree builder with no load.
The ECO stage removes such clock cells (40 in run 73); two delay cells whose input is a trunk
net stay, so that the trunk keeps its routes.


7 Review of the outline correction
==================================

The outline was fixed from 45% utilization at RTL freeze, with a goal of 3,350,000 um2 on
the die area. A reader who had the requirements, the plan, the locked limits, the SRAM
abstract and the first floorplan's figures and run records reviewed that correction. The
table lists the faults shown and the outcome on the floorplan of runs 75 to 112.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 27

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - O1
     - High
     - Two rows of four quarter-turned macros with every strip in front of the macros
       placeable give 1,017,900 um2 of free core (32.7%); shrunk to 45%, 93 um of corridor
       remain for about 320 crossing nets.
     - The strips north and south of the turned macros are hard-blocked corridors. They
       come to 43.7, 81.2 and 37.6 um, 162.5 um in all (specification, section 9.2).
     - ``make check-floorplan``, item ``corridors``; global route of run 112.
   * - O2
     - High
     - Two R0 columns of three with two turned macros leave about 270 um of height for four
       channels against the 369 um that routed.
     - Dropped from the candidates; not counted as an attempt.
     - No run; the arithmetic is in the plan.
   * - O3
     - High
     - At the ceiling about 490 um of width remain for the correlator column and four
       channels, which fit only with the correlator logic near 60%.
     - The arrangement was placed and globally routed at the outline before other flow work
       (runs 75 to 99). It fits with the correlator column at 60%, read channels of 114.5 um
       and write channels of 59.3 and 31.3 um.
     - Runs 75 to 99, run record of the outline floorplan.
   * - O4
     - Medium
     - After a quarter turn the macro's met4 ring sides run east-west, parallel to the
       block's met5 straps, and north-south met5 laid over east-west met5 shorts.
     - Over each turned macro 30 met5 straps run north-south, each ending on the nearest
       east-west strap of its own net beyond the macro edge; met5 is kept off the macros
       otherwise. 240 straps, 480 vias, none left out.
     - CI supply check (``make ci``); sign-off grid, LVS and IR drop (run 113).
   * - O5
     - Low
     - 2,166 x 1,547 um is 3,350,802 um2, over the goal, and rounding to whole rows makes it
       worse.
     - The outline is snapped down to whole sites and rows: 2,155.56 x 1,539.52 um,
       3,318,528 um2.
     - Sign-off goal ``die_area_um2`` (run 113).


8 Review of the turned arrangement
==================================

The arrangement of section 9 of the specification changes the architecture, so it was
reviewed once before its flow work, by a reader who had only the requirements, the plan, the
draft of that section, the SRAM abstract and the technology LEF. The reader ran no layout.
The table lists the faults shown by arithmetic and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 27

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - T1
     - High
     - The correlator column of the draft (153.2 um) held its units at 61% only without the
       13% of repair applied elsewhere; with it, 68.9%, the failing band of R8. The
       despreader had no place.
     - The column is 159.6 um and holds its units at 60% after repair. The despreader
       settles by its wiring in the accumulator read channel; fenced into the east channel
       it overflowed the global routes (run 96).
     - ``make check-floorplan``, items ``region_density`` and ``correlator_column``
       (60%, 96.8% of the units' area in the column).
   * - T2
     - Medium
     - With supply fed at the west and east ends of the met5 straps, one net carries all
       eight macros' current through the middle corridor: 2.94% of drop before any cell.
     - The block's supply pins are the whole east-west met5 straps, which the chip top
       joins along their length; sign-off reads the drop with 12 mW on each macro.
     - Sign-off ``ir`` (run 113).
   * - T3
     - Medium
     - The north-south strap rule holds only if the nearest straps beyond a row's two
       edges are of opposite nets, which fails for 39% of met5 offsets or a row moved by
       about 3 um.
     - The condition is stated (specification, section 9.4), and the power grid stage
       stops if any strap over a macro finds no strap of its own net.
     - Power grid stage of every run (240 straps, none left out).
   * - T4
     - Low
     - Utilization at the draft's own estimates was 45.15%, over the target.
     - The outline is computed from the cell area expected at placement; the placed
       netlist measures 44.8%.
     - ``make check-floorplan``, item ``utilization``.
   * - T5
     - Low
     - The list of nets crossing a macro column left out the transform results across the
       west accumulator column and the read address bits on the write data faces.
     - The placement report counts every net with pins on both sides of each macro column
       against its corridors' tracks.
     - Placement report of run 112.
   * - T6
     - Low
     - A via on a turned met4 data pin inside the macro misses the spacing to the macro's
       met3 obstruction by 0.005 um, so each data pin needs a short stub outside the face.
     - The router reached every pin: detailed routing ended with no violation.
     - Detailed routing of runs 100 and 112.
   * - T7
     - Low
     - met4 runs north-south, so the east-west legs of the trunk take met3, and the trunk
       needs 1.63 ns against its 1.6 ns budget.
     - The budget is split as 1.65, 0.5 and 1.15 ns (specification, section 9.4).
     - ``make clock-report`` (run 112).
   * - T8
     - Low
     - The read register must lead clk1 by at least 0.05 ns, but nothing bounds the lead,
       which comes off the read path.
     - The read registers stand one buffer delay before clk1, and the clock report gives
       the lead at every corner.
     - ``make clock-report`` (run 112).


9 Review of the first full pass
===============================

The first full pass (run 74) was reviewed against the requirements. The table lists the
findings and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 33 12 25 25

   * - ID
     - Case
     - Outcome
     - Fix or reason for none
     - Covered by
   * - F1
     - The utilization and outline misses stood in the README as open items that fail no
       check, with the pending list empty, because the floorplan check passed below 45%.
     - Fixed
     - The floorplan check holds utilization to 45% within one point, the outline to the one
       computed at 45% and 1.40, each macro to its planned slot and faces, and the
       corridors. The misses were listed as pending until the new floorplan met them.
     - ``make check-floorplan``; ``make check-floorplan-fails`` (an outline 5% larger
       fails).
   * - F2
     - Software writes enable and then disable on consecutive APB transfers; the request
       is high for one or two APB cycles, and only the clock ratio lets the symbol side see
       it.
     - Fixed
     - A four-phase handshake: the request changes only while it equals the synchronized
       acknowledge. The supported ratios and the STATUS age bound are stated (interface
       document, section 5.3).
     - Run ``enable_disable`` with the symbol clock at 66.7 ns: 21 failed checks on the
       previous RTL, none now; equivalence, mutants, coverage and the port comparison rerun.
   * - F3
     - No bound on the latency from the last SFFI symbol to the format record; the model
       allowed 1,500 cycles.
     - Fixed
     - At most 40 cycles with ``result_ready`` high (38 measured); the bench fails on a
       longer latency.
     - Testbench figure ``format_latency_cycles``; seen to fail with the bound set to 30.
   * - F4
     - A full-height line at the die centre of the layout picture was never traced.
     - Fixed
     - It is the picture's pin markers of the two supply pins, whose met5 shapes do not
       touch the die edge, so the marker of each stands at the shape's centre. The picture
       script leaves the supply pins' markers out.
     - Pictures of runs 112 and later.
   * - F5
     - The clock tree of run 73 kept 31 ps of skew margin at the slow corner and 10 ps of
       read clock margin at the fast one.
     - Improved
     - Leaves are balanced below the taps, each read leaf takes eight registers in order
       along its face, and an accumulator macro's clk1 has a clock gate copy of its own.
       After routing the margins are 0.17 ns of skew, 0.23 ns of insertion and 25 ps on the
       read order at the fast corner, stated as the tree's design figures (specification,
       section 9.4); the read order stays the thinnest.
     - ``make clock-report`` (run 112); run record of runs 101 to 113.
   * - F6
     - The README's targets table gave about 37,000 cells as the size target.
     - Fixed
     - The planned size is 19,500 cells at SEGMENTS = 8, stated in the README and the
       specification, section 2.
     - README targets table.
   * - F7
     - Two delay cells on trunk nets drove nothing and stayed in the signed-off netlist.
     - Fixed
     - The ECO stage removes every clock cell without a load, on trunk nets too, and routes
       the trunk net again.
     - ECO stage of run 112.

10 Review of the release 1.1 change
===================================

The change of release 1.1 (specification, section 8) was reviewed by a reader who had no part
in it and had the requirements, the plan, the interface document and the patch of its first
version. That version cleared a copy flag asynchronously with the synchronized APB-domain
reset and committed one cycle after the copy. The table lists the findings and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1
     - High
     - ``apb_presetn`` falls 0.41 to 0.62 ns before the commit edge at 75 MHz. The copy
       flag, cleared at once, reaches ``load_acknowledge`` in time but not ``configured``,
       so ``configured`` rises alone, the configuration takes the reset values at the next
       edge while the engine runs, and the engine samples a run on them two edges later.
       The asynchronous clear fed the commit logic without a synchronizer.
     - Fixed. The stretched reset passes a two-flop synchronizer as a level, and the copy is
       committed three cycles after it is taken, only if that level stayed high. No
       register of the symbol side sees the reset's assertion unsynchronized.
     - Run ``reset_apb`` (cuts at every symbol edge of a load at two ratios and two phases);
       the second review below.
   * - E2
     - Low
     - The interface still gave ``4 T_APB + 4 T_SYM`` for an enable write to STATUS[2]
       high, and described the copy and the commit as one step.
     - Fixed. Interface document, sections 5.1 to 5.3: ``4 T_APB + 7 T_SYM`` for the revised
       change.
     - Run ``enable_disable`` (least and greatest latency of STATUS[2] over phases).
   * - E3
     - Medium
     - The change fails run ``full_scale``: the model's window for a change of
       ``engine_state`` trailed the design by about 11 cycles, and the later commit moved
       one STATUS read into that gap.
     - Fixed. The testbench takes the model's cycle times afresh at every falling edge of the
       symbol clock.
     - Run ``full_scale`` on releases 1.0 and 1.1.

The revised change was reviewed again by another reader, with the same documents and the
first findings. E1 held at 75 MHz over 97,848 directed cases. The table lists the new
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - F1
     - High
     - ``sym_clk`` at 4 MHz, a 10 ns pulse of ``apb_presetn`` between the copy and the
       commit. The commit sees the reset two edges late and lands after the APB side has
       left reset and raised a new request, which the symbol side never saw low. The old
       commit acknowledges the new request, and the engine keeps the old configuration
       while STATUS reads the new one as loaded.
     - Fixed. The symbol side raises a settled level once it sees the APB domain out of reset
       with the request and its acknowledge low. The level is cleared at once by the reset
       and crosses to the APB side through a synchronizer, and no request rises before it
       reads high.
     - Run ``reset_apb`` at the slowest ratio of the testbench; the crossing list names the
       level.
   * - F2
     - Medium
     - The same late commit at ``sym_clk`` of 33 MHz and below shows STATUS[2] high for a
       load that software had not made.
     - Fixed. By the fix of F1.
     - Run ``reset_apb``.
   * - F3
     - Low
     - The first load after an APB-domain reset takes longer than ``4 T_APB + 7 T_SYM``,
       because the commit waits for the reset to leave the symbol domain.
     - Fixed. The interface gives that load its own bound, counted from the end of the reset
       (section 5.3).
     - Interface document, section 5.3.
   * - F4
     - Low
     - The interface did not give the outcome of a reset in each phase of a load, and its
       section 6 claimed that no configuration write can touch a copy in progress, which
       did not hold in the first cycles after an APB-domain reset.
     - Fixed. Sections 5.2 and 6 give each phase and its outcome at the ports.
     - Run ``reset_apb``.
   * - F5
     - Low
     - A glitch of ``apb_presetn`` near the flops' minimum pulse width could clear the
       configuration registers without reaching the symbol side.
     - Fixed. The symbol side takes the APB domain's synchronized reset, the one that clears the
       registers, which lasts at least two APB cycles.
     - Specification, section 8.

11 Review of the 100 MHz grade plan
===================================

The plan of release 2.0, the 100 MHz grade (specification, section 11), was reviewed with its
limits and the locked testbench by a reader who had no part in it and had the requirements,
the plan and both limits files. The table lists the findings and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G1
     - High
     - The twiddle product needs 11.9 ns at 75 MHz. A register stage in the transform makes
       ``result_valid`` rise one cycle later than in release 1.1, and one on the phase
       accumulator moves the format record from 38 to 39 cycles, which a port contract of
       the same cycle behaviour forbids.
     - Fixed. The port contract is the one that the locked testbench holds: the strobe exactly
       8 cycles after the last SOSF symbol, records in order with the same contents, each
       estimate record within 2,500 cycles of its window and each format record within
       40 cycles of the last SFFI symbol. The model checks records against these bounds,
       not by cycle.
     - The locked testbench at 10 ns in every run.
   * - G2
     - Medium
     - The 332,610 um2 placed at 44.8% grow by the spare cells and about 9% of faster
       adders, so about 50% in the same free core, while the plan still named 45%.
     - Fixed. The outline stays. Its 45% belongs to the RTL freeze of release 1.0, and the
       grade's utilization is a result that the floorplan check reports with its
       derivation. Each unit's placed area is compared with release 1.1's.
     - ``make check-floorplan`` and the placement records of release 2.0.
   * - G3
     - Low
     - The limits carry no bound on ``set_max_delay``, so a crossing bound of 13.333 ns
       carried over from release 1.x would pass at 10 ns.
     - Fixed. The constraints of both kits take the crossing bound from the symbol period, which
       one constraints file sets for every mode and kit.
     - Sign-off's sdc and exceptions checks, and the release record, which reads the
       longest maximum delay of sign-off's report.
   * - G4
     - Low
     - An outline of 2,150.50 x 1,536.80 um passes the die-area goal of 3,320,000 um2 and
       the aspect ratio but is not release 1.1's, and the floorplan check tested only the
       edge of each pin.
     - Fixed. The floorplan check compares the outline, every block pin (edge, position, layer,
       order) and the met5 supply pins with a table generated from release 1.1's final DEF.
     - ``make check-floorplan``, and ``make check-floorplan-fails`` with a moved pin.

12 Review of the changes for 10 ns
==================================

The changes of release 2.0's RTL (specification, section 11.4) were reviewed before their RTL
was written by a reader who had no part in them and had the requirements, the plan and the
proposal: registered outputs of the record buffer with ``result_ready`` only into selects
(C1), a port copy of the strobe register (C2), the transform's read address from a register
(C3), a register after the twiddle rounding (C4), a register after the bin energy (C5) and the
saturation flag from four registers (C6). The reader worked the record buffer through every
combination of a full or empty head and tail, a new record and ``result_ready``, the read and
write spacing of the accumulator macros over a position's four beats, and the window and
format budgets, and found no fault there. The table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - H1
     - Medium
     - The output data register of C1 had no reset. ``sym_rst_n`` falls in mid-traffic:
       ``result_valid`` clears at once while ``result_data`` still shows the last record
       until the first clock edge, and is unknown after power-up.
     - Fixed. The 64 output data flops reset to 0 with ``result_valid``.
     - Runs ``reset_symbol`` and the four-state reset check (``make sim-xcheck``).
   * - H2
     - Low
     - C1 did not say how a record from the tail is formatted. Copied raw, a tail record
       would leave with bit 63 at 0.
     - Fixed. Both the tail and a new record are formatted ahead of the output register.
     - Run ``backpressure``, which fills both entries.
   * - H3
     - Medium
     - The port copy of the strobe has the same inputs as the detector's register, and a
       synthesis that merges equal registers would drop it, in one kit or both.
     - Fixed. Synthesis keeps every register of the RTL by name in both kits, and the placement
       stage stops if no register drives ``detect_strobe``.
     - Flop count of the two netlists; the placement stage.
   * - H4
     - Medium
     - C2 gave no budget for the wire that moves to the copy's input. With the copy at the
       east edge, the compare's arrival (7.8 ns at placement) and about 2.4 ns of wire across
       the die exceed the cycle.
     - Fixed. The copy is held halfway, in the middle write channel at the pin's height, so the
       2.1 mm are split between the compare's cycle and the port's 3.6 ns.
     - Placement record of the changed RTL; sign-off slack.
   * - H5
     - Medium
     - The read address register of C3, loaded at ``window_start`` with the old offset,
       would read hypothesis 0 of a later window at the previous window's offset.
     - Fixed. The register takes the offset and count that hold in the next cycle, so it equals the
       old address by construction; an assertion in every run compares the two whenever the
       transform reads.
     - Every testbench run. The assertion was seen to fire on a copy that took the present
       count (1,530 times in run ``workload``).
   * - H6
     - Low
     - Points the reader could not check from the documents: selects after the new
       registers, reset of the new valid bits, idle and disable conditions that look at the
       pipeline, and the clearing of the transfer count.
     - Checked in the RTL. The sums after C4 use fixed quarter turns; both new valid bits reset asynchronously;
       the accumulator's clock gate and its fetch assertion include the new valid bit, and
       the engine's idle condition reads no valid bit; the count is cleared only by reset.
     - Every testbench run.

13 Review of the output clock gate
==================================

The first placement of the changes of section 12 still missed 0.59 ns from ``result_ready``
into the record buffer's 65 output flops, because synthesis turned the selects into an
enable that fanned out through two buffer levels into a multiplexer in front of each scan
flop. The change that followed (C7) clocks the output register and the transfer count by a
clock gate of their own, whose enable is ``result_ready`` or an empty output register, so that
``result_ready`` reaches only that enable and the tail's valid bit. It was reviewed before its
RTL was written by a reader with the requirements, the plan and both proposals, who traced
``result_ready`` toggling with back-to-back records, a full buffer with the head leaving,
reset in mid-traffic, glitches on the enable, scan and the IHP build, and found the function
equal to C1 in each. The table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - J1
     - High
     - The gain was not shown. The enable is checked at the gate's clock pin, which comes
       earlier than the flops by the gate's delay and the gated branch, so a placement with
       ideal clocks shows a gain that the clock tree takes back in part.
     - Judged with propagated clocks. The budget is 3.6 ns from the port to the gate's enable, less the gate's setup and
       the earlier arrival of its clock pin. The old path spent 2.4 ns on the enable's
       buffers and the multiplexer before the 0.79 ns setup of the scan flop; the new one
       spends one gate. The slack is read after the clock tree, not at placement.
     - Sign-off slack of release 2.0's routed layout.
   * - J2
     - Low
     - A reset term in the gate's enable does nothing, because the reset clears the output
       valid bit, which holds the gate open, so a mutant that drops the term survives.
     - Fixed. The enable has no reset term; the RTL says why.
     - Every testbench run.
   * - J3
     - Low
     - The plan asks that ``result_ready`` meet a register, and C7 brings it to a gate's
       enable and the tail's valid bit.
     - Fixed. The specification gives the gate's enable as the capture point of ``result_ready``
       (section 11.4).
     - Specification, section 11.4; sign-off port timing.

14 Release 2.1 plan review
==========================

The power recovery of the 100 MHz grade (specification, section 12) was reviewed by one reader
with the requirements, the plan, the grade's limits, the released RTL, constraints and
documents, the SRAM view and sign-off's power figures of release 2.0. The table keeps the
three findings with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - P1
     - Medium-high
     - The goal does not close on the first list of measures. Gating both ports of the four
       store macros saves about 17.7 mW and leaves 186.8 mW, since the view charges
       13.81 pJ at every ``clk0`` and ``clk1`` edge and the store's read port is busy in 1,536 of
       the workload's 29,642 cycles and its write port in about 10,500.
     - Fixed. The accumulator's four macros get per-port gates too, hung on the free clock,
       and the store's word registers load only with a write.
     - Power record of release 2.1: 182.15 mW after the per-port gates (run 148), each
       measure with its own figure from sign-off's power check on a routed layout.
   * - P2
     - Medium
     - Macro clock gates spend skew that the grade lacks. Release 2.0 keeps 29 ps of the
       0.7 ns skew limit at ss with a ``clk1`` as its latest sink, and a gate in place of the
       ``clkbuf_2`` above each ``clk1`` adds delay there.
     - Fixed. The per-port gates are accepted only with skew, insertion, clock slew and read
       order within their limits at every corner. The read-order rule stands unchanged for
       every macro (section 15, Q1).
     - Clock report at every corner with its planted failures: skew 0.567, 0.313 and
       0.231 ns at ss, tt and ff (run 174); sign-off's clock slew.
   * - P3
     - Medium
     - Clock arrival moves under a drop-in. The chip top balances the frame synchronizer to
       the block's insertion delay at each corner, and rebuilding the macro branches can
       shift the port registers' arrival and with it every port budget at the chip.
     - Fixed. The port registers keep release 2.0's clock arrival within 0.1 ns at ss, tt
       and ff. The clock tree gives them leaves of their own, balanced to a table generated
       from release 2.0's database, and the integration notes give the new figures.
     - Clock report item ``port_clock`` with its planted failure (a strobe register 0.2 ns
       late): every port register within 0.088 ns at ss, 0.045 ns at tt and 0.040 ns at ff
       (run 174).

Wording was also fixed with no fault: equivalence proves the netlist equal to release 2.1's
RTL, not that RTL equal to release 2.0's, so the claim that no port cycle changes rests on the
locked testbench and the port comparison, and hold is checked at every corner.

15 Review of the per-port clock gates
=====================================

The per-port clock gates on the eight macros, with the clock tree changes that hang them, were
reviewed before their RTL was written by a reader with only the requirements, the plan and the
proposal. The reader worked the store and accumulator ports cycle by cycle, the gates'
enables against their clocks, scan shift, both kits and the expected power, and found the
function sound in each. The table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - Q1
     - Medium
     - A gate in place of the ``clkbuf_2`` above each store ``clk1`` is slower than that
       buffer, and release 2.0 kept 29 ps of skew margin at ss with a ``clk1`` latest.
     - Measured. Each ``clk1`` gate hangs on the read leaf nearest its pin and stands one
       gate delay after its registers. Skew at ss is 0.567 ns against release 2.0's 0.671,
       with an accumulator ``clk1`` the latest sink. The read-order rule is kept for every
       macro, so no spacing assertion is needed for it.
     - Clock report at every corner (run 174): read registers at least 0.091 ns ahead of
       their ``clk1``, skew 0.567, 0.313 and 0.231 ns.
   * - Q2
     - Medium
     - The gates' enables are checked at the gate's clock pin, earlier than the flops and
       ``clk1`` that the same signals fed before: the word gate by its regional tree, the
       store's read gate by 0.3 ns.
     - Timed. Sign-off's clock gating checks time every enable with propagated clocks at
       every corner, setup and hold.
     - Sign-off slack in both modes and at every corner of the routed layout.
   * - Q3
     - Medium
     - A gate enable held at 1 changes no port, because the read register loads only after a
       read and the word registers are written only with ``store_enable``. Such a mutant
       survives the locked testbench.
     - Fixed. Each port gate's clock is asserted to rise only with its enable or in scan
       shift, in every testbench run.
     - ``make sim-gate-fault``: the store's read gates held open stop the workload run on
       that assertion.
   * - Q4
     - Low
     - The accumulator's saving is half its 4.70 mW, 2.35 mW, not 2.4 to 3 mW.
     - Fixed in the plan of measures (specification, section 12).
     - Power record: 2.90 mW measured (run 148).

16 Review of the margin release not pursued
===========================================

A release 2.2 that would win back release 2.1's margins (the global route back to 40 edges by 2
tracks, setup at ss of at least +0.60 ns, the reset port in scan shift at +2.0 ns, the
port-register arrival aimed at 0.08 ns) was reviewed by one reader with the requirements, the
plan, release 2.1's records, path tables and run table, the flow's scripts, and the global
route log and congestion report of a rebuild of release 2.1's commit. The release was not
planned. The table keeps the five findings, each with its decision and the record that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Decision
     - Covered by
   * - N1
     - Critical
     - The gate of 40 edges by 2 tracks cannot be reached by the levers named. Release 2.0
       routed at 28 by 2, the per-port gates alone gave 99 by 3 (runs 147 and 148), and every
       attempt to lower it raised it (runs 146, 157, 163, 166 and 167: 118 to 191). Of the 116
       edges over in the rebuild, 105 lie at x 1,500 to 1,700 and y 600 to 800 um, and the seven
       gcells 3 tracks over carry accumulator and peak search data, no clock net. Put back at 40
       by 2, the stage stops and no routed database is produced.
     - No gate change. The record gives the hot gcells' nets and the spare sets' free tracks. A
       wider accumulator read channel is a floorplan change for a later release.
     - Record of runs 178 to 181, section 3 (run 179): 50 nets on the seven hot edges against
       37 in release 2.0, none a clock or a gate enable, one ``scan_en`` branch of release
       2.1's cells; the squares placed in the window (535 accumulator cells against 136).
   * - N2
     - High
     - Setup at +0.60 ns with the arrival met was never shown. Every correct leaf layout from
       run 159 to 173 missed the arrival by 0.135 to 0.157 ns with setup from +0.509 to +0.644
       ns, and run 174 met it at +0.450 ns. The ``result_ready`` class (+0.598, release 2.0
       +0.890) is pinned by the arrival at its capture and by the 6.0 ns budget at its launch.
     - No setup target. The record gives the cause of each class below +0.60 ns, clock or
       data, on release 2.1's database.
     - Record of runs 178 to 181, section 2 (run 178): every class is a data loss that the tree
       stage's setup repair leaves; a trial with a setup margin of 0.6 ns on that repair gave
       +0.876 ns with the arrival met (run 181, not adopted).
   * - N3
     - Medium-high
     - The route count does not measure what a later change in metal needs. It is taken at
       global route, before the ECO stage splits leaves, adds delay cells and repairs, and the
       router's own line (136 edges, 160 tracks) differs from the stage's (116 by 3). Three
       spare sets stand in the accumulator read channel about 50 um from the hot gcells.
     - The stage's line is the figure. The free met2 and met3 tracks around each spare set are
       measured on the final DEF.
     - Integration notes, section 7.1, and record of runs 178 to 181, section 4 (run 180):
       ten sets below the minimum, two of them in the accumulator read channel.
   * - N4
     - Medium
     - The shift-mode reset target could not be missed. "At least +2.0 ns, or a reason for
       less" passes every outcome, and sign-off's single setup figure is the functional one.
       The bound is a 10 ns maximum delay from the reset ports, moved only by the cone from the
       test bypass into the accumulator's gate enable, the cone of the +0.502 ns class.
     - No target. The record reads that cone once for both modes.
     - Record of runs 178 to 181, section 2.5: the shared cone from the bypass output takes
       6.54 ns in release 2.1 against 5.29 ns in release 2.0.
   * - N5
     - High
     - The rule of three attempts reached the locked limits and the drop-in. Read as written,
       three layouts like run 171 (+0.644 ns, arrival 0.147 ns late) would have shipped a 2.2
       that breaks every chip top balanced to release 2.0.
     - Withdrawn with the release. For any later release the locked limits, the drop-in items
       and the arrival are pass or fail, and such a rule applies to the plan's own targets only.
     - Specification, section 12.7.

17 Hand-off findings on release 2.1
===================================

Reading what landed up to the README of release 2.1 gave seven findings on the hand-off
records. The table gives each with the record that closes it.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Finding
     - Closed by
   * - H1
     - The README's status gave release 2.0's sizes (20,716 cells, 46.1%) under the head.
     - README, status section: 21,530 cells at synthesis, 21,512 by sign-off's count (run 175)
       and 46.5% at placement (run 177).
   * - H2
     - Release 2.1's section said "Open items: none" while its closing list had weaknesses, and
       release 2.0's list stood under the head.
     - README: release 2.1's open items and weaknesses, release 2.0's list in its own section.
   * - H3
     - The records said that the cause of the setup loss (+0.737 to +0.450 ns) and of the
       shift-mode reset loss (+2.519 to +1.103 ns) was not read.
     - Record of runs 178 to 181, section 2; specification, section 12.7.
   * - H4
     - The route gate was raised to 120 edges by 3 with the release layout at 116 by 3, the hot
       gcells' nets were not given, and the run table's overflow column was empty for runs 149
       to 177.
     - Record of runs 178 to 181, sections 3 and 5; run table rows 159, 171, 172 and 174 to
       177.
   * - H5
     - Three spare sets stand in the accumulator read channel and no figure gave any set's free
       tracks.
     - Integration notes, section 7.1.
   * - H6
     - The record of runs 144 to 177 said the worst-path tables were read on run 172's inputs;
       they were read again on run 175's.
     - Record of runs 144 to 177, section 8.
   * - H7
     - The README named clean clones up to a71804b for the CI run, not the final head.
     - README, the line on the CI run, with the clean clone of the final head of this work.

18 Release 2.2 plan review
==========================

The plan of release 2.2 (specification, section 13), the ID register's version changed from
0x01 to 0x22 in metal only on release 2.1's routed database, was reviewed by one reader with
the requirements, the plan, the locked limits of the grade, the project at release 2.1 with
the ECO files of release 1.1, and the documentation of the sign-off command. The table keeps
the four findings with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1
     - High
     - The floorplan check fails a correct ECO. Its item ``spare_pins`` fails on any spare
       input not driven by a tie cell and on any spare output that drives a net. The ECO
       wires at least two spare gates of one set to functional nets and into the next-state
       logic of ``apb_prdata[1]`` and ``apb_prdata[5]``, so ``make signoff`` fails on a
       correct layout, and its planted untied spare then fails for the wrong reason.
     - Fixed. The floorplan check of the ECO layout takes the plan's list of used spares,
       which must connect exactly as planned, while every other spare stays tied with its
       output open. Its planted failures are an unlisted spare connected and a listed one
       left tied.
     - The ECO's floorplan check with the list of used spares (specification, section 13.7)
       and its two planted failures, in ``make signoff``.
   * - E2
     - High
     - The router moves neighbours and clock wires that the [frozen] table does not see.
       Release 1.1's stage logged 416 nets rerouted and sign-off counted 687, so the router
       changed 271 neighbours, and a goal of at most the planned count, about six nets,
       fails. The clock tree item compares cells, places and sinks, not wires, while the port
       registers' clock arrival keeps only 0.012 ns (symbol clock) and 0.029 ns (APB clock)
       of its 0.1 ns at ss, and clock wires of both clocks pass near the APB logic.
     - Fixed. The stage routes in a scratch session read from the DEF with every other net
       held as special wiring, routes only the planned nets and splices their wiring into the
       patched DEF. A comparison of the DEFs before sign-off shows that only the planned nets
       and no clock wire changed, and the goal on ``nets_rerouted`` is exactly the planned
       count, 7 (specification, section 13.5).
     - The DEF comparison before sign-off in the record "Release 2.2: the ID register's
       version in metal", sign-off's ``nets_rerouted`` goal, and the clock report on the ECO
       layout at ss, tt and ff.
   * - E3
     - Medium
     - The 0.02 ns rule fails on a shared ID decode. The value 0x46444101 sets bits 0, 8, 14,
       18, 22, 25, 26 and 30 from one ID read. Where synthesis shares one decode net, a branch
       of 150 to 200 um from it to a store read spare set adds about 36 to 48 fF at maximum
       RC to a driver that cannot be resized, and seven endpoints outside the three changed
       cones lose more than 0.02 ns.
     - Fixed. A path through a net whose connections, load or wiring changed counts as
       changed. It keeps at least 1.0 ns of setup at ss and meets hold at ff, and the 0.02 ns
       limit holds for every other path. A term that feeds the changed bits alone is
       preferred. Release 2.1's netlist has none, so the paths of bits 8, 14, 18, 22, 25, 26
       and 30 through the ID decode ``net6736``, which the new terms load, count as
       changed (specification, sections 13.6 and 13.8).
     - The before-and-after path table in the record "Release 2.2: the ID register's version
       in metal", with every changed path and the worst unchanged path at each corner.
   * - E4
     - Low
     - The motive overstated what the new ID tells. Releases 1.0 to 2.1 all read 0x01, and
       parts already built keep that value, so they cannot be told apart.
     - Fixed. The fix serves release 2.2 and later. The interface document lists 0x01 for
       releases 1.0 to 2.1 and says that software reading it must assume release 1.0's
       behaviour on a reset of the APB domain alone.
     - The version table of the interface document (fidenza_acq Interface, section 4.1).

The reader found the rest sound. The change from 0x01 to 0x22 moves bits 0, 1 and 5 alone, on
the input side of the registered read data, with no crossing, scan chain or flop added. Only
two testbenches expect the ID, and the reference model does not hold it. Equivalence against
a synthesis of the patched RTL follows the method of release 1.1, and one spare set's gates
and tie cell can build both new terms.
