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
