=====================================
fidenza_acq Interface
=====================================

1 Ports
=======

The block has the ports below. Inputs are sampled on the rising edge of the named clock.

=====================  ===  =====  ==========  =====================================
Port                   Dir  Width  Clock       Function
=====================  ===  =====  ==========  =====================================
sym_clk                in   1      -           Symbol clock, 100 MHz
sym_rst_n              in   1      async       Symbol-domain reset, active low
sample_valid           in   1      sym_clk     Sample qualifier
sample_i               in   8      sym_clk     In-phase sample, two's complement
sample_q               in   8      sym_clk     Quadrature sample, two's complement
detect_strobe          out  1      sym_clk     Coarse detection strobe, registered
result_valid           out  1      sym_clk     Record valid
result_ready           in   1      sym_clk     Record accepted when valid and ready
result_data            out  64     sym_clk     Record, section 3
apb_pclk               in   1      -           APB clock, 50 MHz
apb_presetn            in   1      async       APB-domain reset, active low
apb_psel               in   1      apb_pclk    APB select
apb_penable            in   1      apb_pclk    APB enable
apb_pwrite             in   1      apb_pclk    APB write
apb_paddr              in   8      apb_pclk    APB byte address
apb_pwdata             in   32     apb_pclk    APB write data
apb_prdata             out  32     apb_pclk    APB read data, registered
apb_pready             out  1      apb_pclk    APB ready, registered
apb_pslverr            out  1      apb_pclk    APB error, registered
scan_en                in   1      -           Scan shift enable, 0 in functional mode
test_mode              in   1      -           Test mode, bypasses reset synchronizers
scan_in                in   8      -           Scan chain inputs
scan_out               out  8      -           Scan chain outputs
=====================  ===  =====  ==========  =====================================

2 Sample input and coarse strobe
================================

A sample is taken in every cycle in which ``sample_valid`` is high. Valid may be low in any
cycle. If the last SOSF symbol is on the port in cycle 0, ``detect_strobe`` is high in cycle 8
and in no other cycle for that hypothesis, for every pattern of ``sample_valid`` after cycle
0. The strobe is a one-cycle pulse. It is raised only while the engine runs, once the delay
line has been filled after the symbol-domain reset (from the 241st valid sample on), and at
most once in every five valid hypotheses, whether or not it starts a capture (fidenza_acq
Specification, sections 5.1 and 5.2). An SOSF that crosses the threshold therefore gives its
strobe, during an accumulation as well, unless an earlier strobe lies one to four
hypotheses before its first crossing hypothesis.

3 Result stream
===============

3.1 Handshake
-------------

A record is transferred in a cycle in which ``result_valid`` and ``result_ready`` are both
high. While ``result_valid`` is high and ``result_ready`` low, ``result_valid`` stays high and
``result_data`` holds. ``result_data`` is zero while ``result_valid`` is low. The buffer holds
two records. A record produced while both entries are full at the start of the cycle is
dropped and counted in STATUS, even if the oldest record leaves in that cycle. Records leave
in the order they were produced.

3.2 Records
-----------

Each accumulation gives an estimate record when its last window has been searched, and a
format record after the SFFI of the next superframe. Both carry the acquisition number,
which is incremented when a capture starts, so that they can be paired.

The estimate record has these fields.

=======  ==================  ================================================================
Bits     Field               Meaning
=======  ==================  ================================================================
63:62    type                01
61:54    acquisition         Acquisition number
53       saturated           A value of the last window reached 65,535
52       frequency_flat      Frequency interpolation denominator zero, fraction 0
51       timing_flat         Timing interpolation denominator zero, fraction 0
50       timing_edge         Peak at window position 0 or 255, timing fraction 0
49:34    peak_energy         Accumulated energy of the peak
33:26    frequency_fraction  Signed, units of 1/128 bin
25:22    frequency_bin       Bin 0 to 15; 8 to 15 are negative offsets
21:14    timing_fraction     Signed, units of 1/128 symbol
13:9     reserved            0
8:0      timing_offset       Signed, peak position minus P, in symbols
=======  ==================  ================================================================

One bin is ``1 / (16 * SEGMENT_LENGTH)`` of the symbol rate. A timing offset of 0 means that
the peak lies on the hypothesis that raised the strobe of the first window.

The format record has these fields.

=======  ==================  ================================================================
Bits     Field               Meaning
=======  ==================  ================================================================
63:62    type                10
61:54    acquisition         Acquisition number
53:36    reserved            0
35:20    runner_up_metric    Largest metric of the other formats
19:4     format_metric       Metric of the decided format
3:0      format              Decided SFFI format
=======  ==================  ================================================================

3.3 Format record latency
-------------------------

With ``result_ready`` held high, the format record is on ``result_valid`` at most 40 cycles
after the cycle in which the last SFFI symbol is on the sample port, for every pattern of
``sample_valid``. The despreader takes 38 of these cycles, because every stage after the
delay line runs each cycle: 9 cycles until the last group is summed, 8 to add its sum to
the 16 format correlations, 16 to read them out one a cycle, 3 for the metric, one for the
decision and one to register the record in the buffer. With ``result_ready`` low the record
may also wait behind earlier records (section 3.1).

4 Registers
===========

4.1 Map
-------

The registers are 32 bits wide at the byte addresses below. Fields not listed read 0.

=======  ============  ======  ===========  ======================================================
Address  Register      Access  Reset        Fields
=======  ============  ======  ===========  ======================================================
0x00     ID            RO      0x46444122   Block code and release number
0x04     CONTROL       RW      0x00000000   [0] enable
0x08     THRESHOLD     RWL     0x0000FFFF   [15:0] detection threshold
0x0C     WINDOW        RWL     0x00000080   [7:0] pre-trigger count P, field value clamped to 2..253
0x10     SUPERFRAME    RWL     0x000958BC   [19:0] superframe length L in symbols, field value clamped to at least 3,072
0x14     ACCUMULATION  RWL     0x00000003   [3:0] accumulation count N minus 1
0x18     INPUT         RWL     0x00000000   [1:0] gain, samples multiplied by 2^gain
0x1C     STATUS        RO      0x00000000   Section 4.3
0x20     SUPPRESSED    RO      0x00000000   [15:0] strobes that started no capture, saturating
=======  ============  ======  ===========  ======================================================

RWL registers are configuration. They can be written only while CONTROL.enable is 0 and
the load handshake is idle (STATUS[1] and STATUS[2] both 0). A write at any other time leaves
the register unchanged and ends with ``apb_pslverr`` high. A write to a read-only register or
an access to an unmapped address also ends with ``apb_pslverr`` high, reads 0 and changes
nothing. All eight bits of ``apb_paddr`` are decoded and only the addresses in the table are
mapped, so an address whose bits 1:0 are not 00 (0x05, for example) is unmapped. The reset
value of SUPERFRAME is 612,540 symbols. Clamps apply to the field bits
alone, so writing 0x180 to WINDOW reads back 128 and writing 0x100000 to SUPERFRAME reads
back 3,072.

The ID register is constant and has the fields below. The values are those of release 2.2.

=======  =======  ========  ======================================================
Bits     Field    Value     Meaning
=======  =======  ========  ======================================================
31:8     block    0x464441  Block code, ASCII "FDA"
7:4      major    0x2       Major release number
3:0      minor    0x4       Minor release number
=======  =======  ========  ======================================================

The table gives the value that each release reads and what changed for software in it.

=======  ==========  ==============================================================
Release  ID          Change seen by software
=======  ==========  ==============================================================
1.0      0x46444101  First release, symbol clock 75 MHz
1.1      0x46444101  A load takes three more symbol cycles, and a load cut by an
                     APB-domain reset is never committed (section 5.2)
2.0      0x46444101  Symbol clock 100 MHz. Each estimate record leaves two cycles
                     later than in release 1.1
2.1      0x46444101  None. The power is recovered with the same port cycles
2.2      0x46444122  The release number in ID[7:0]
2.3      0x46444123  STATUS bits 3 to 31 and SUPPRESSED stay whole across a reset
                     of the symbol domain alone (section 5.2)
2.4      0x46444124  STATUS bits 3 to 31 and SUPPRESSED stay whole across a reset
                     of the APB domain alone (section 5.2)
=======  ==========  ==============================================================

Bits 7 to 0 read 0x01 in releases 1.0 to 2.1, so parts of these releases cannot be told
apart by the ID. Software that reads 0x01 must assume release 1.0's behaviour on a reset of
the APB domain alone. In release 1.0 a load that such a reset cuts can be committed with the
reset values of the RWL registers, or in silicon with a mix of old and reset fields, and the
engine runs on that configuration until it sees the request low (fidenza_acq Specification,
section 8). The outcomes of section 5.2 hold for release 1.1 and later, and software can rely
on them only on a part whose ID[7:0] gives release 2.2 or later, except for the status
transfer after a reset of one domain alone, which holds from release 2.3 on for the symbol
domain and from release 2.4 on for the APB domain. In the releases before, such a reset can
leave the status handshake one transfer apart until both domains are reset together, and a
copy can then come as the symbol side reloads the word, so that STATUS bits 3 to 31 and
SUPPRESSED can read, in silicon, a mix of two words. After a reset of the APB domain alone
this needs a symbol clock slower than the APB clock.

4.2 Transfers
-------------

Every transfer completes in its first access cycle: ``apb_pready`` is high in the cycle in
which ``apb_penable`` is first high, and ``apb_prdata`` and ``apb_pslverr`` are valid in that
cycle. All three are registered at the end of the setup cycle. A write takes effect at the
end of the access cycle. While the APB domain is in reset ``apb_pready`` is low, so no
transfer completes. The reset synchronizer holds the domain in reset for two APB cycles after
``apb_presetn`` rises, so a transfer that starts then sees one or two wait states.

4.3 STATUS
----------

=======  ==================  ===================================================================
Bits     Field               Meaning
=======  ==================  ===================================================================
0        enable              CONTROL.enable
1        request             Load request to the symbol side (section 5.1)
2        acknowledge         Symbol side holds a loaded configuration
3        busy                Engine not idle
6:4      engine_state        0 idle, 1 search, 2 window 0, 3 later windows, 4 estimate, 5 format, 6 stopping
15:8     acquisition         Acquisition number
23:16    records_sent        Records transferred on the stream, wrapping
31:24    records_dropped     Records dropped with the buffer full, wrapping
=======  ==================  ===================================================================

Bits 3 to 31 come from the symbol domain through the status handshake. SUPPRESSED crosses in
the same status transfer, so its age bound and its values after either reset are those given
below for bits 3 to 31. With ``T_APB`` and ``T_SYM`` the two clock periods, a value read is
at most ``8 T_APB + 4 T_SYM`` old (200 ns at
50 and 100 MHz), counted from the last symbol-clock edge at which it was current to the APB
edge that registers the read data. One status transfer takes
at most ``3 T_APB`` from the symbol side to the APB copy and ``3 T_SYM`` back before the next
value is taken, and that value takes at most ``3 T_APB`` to the copy. Each of the three
synchronizers on this path can add one period of its clock while its first flop resolves.
Without that, as in simulation, the age is at most ``6 T_APB + 3 T_SYM``. Bits 3 to 31 read 0
after an APB-domain reset until the first status transfer after it, and then current words.
During a symbol-domain reset they
keep the last word copied before it, and from the first status transfer after it they show
the symbol domain's reset values and then current words (section 5.2).

STATUS[2] crosses on its own path and can fall before bits 3 to 6 show the idle state, so
software polls STATUS[2]. Its timing is given in section 5.3.

5 Control
=========

5.1 Load and disable
--------------------

The configuration is loaded by a four-phase handshake between the request (STATUS[1]) and an
acknowledge from the symbol side. The request changes only while it equals the acknowledge at
the output of its two-flop synchronizer on the APB side, the stage at which STATUS[2] shows
the loaded configuration.
It rises when CONTROL.enable is 1 and the acknowledge is low, and it falls when
CONTROL.enable is 0 and the acknowledge is high. When the symbol side sees the request high
with its acknowledge low, it copies every RWL register, and three symbol cycles later it
raises its acknowledge and starts the engine, unless it has seen the APB domain in reset in
between (section 5.2). When it sees the request low, the engine discards the window it is capturing,
finishes the window it is processing and goes idle within a bounded number of symbol cycles
that depends neither on ``sample_valid`` nor on ``result_ready`` (fidenza_acq Specification,
section 5.6), and the symbol side then lowers its acknowledge. STATUS[2] rises and falls with
the acknowledge, except after a reset of the symbol domain (section 5.2). Software reads
STATUS[2] to see that a load or a disable is complete.

CONTROL.enable may be written at any time. The request takes the value last written at its
next change, so no write is lost and the last one wins:

- A disable written while a load is in progress takes effect once the acknowledge has risen.
  The configuration is loaded and the engine starts, and then stops as for any disable.
- An enable written while a disable is in progress takes effect once the acknowledge has
  fallen, so the engine is loaded again after it has gone idle.
- A value written back before the request has changed leaves the handshake as it was.

The RWL registers cannot be written while the request is high, and the symbol side copies
them three cycles before it raises the acknowledge, so the copy never sees a write. This holds
at every ratio of the two clocks. Only a reset of the APB domain can change them under the
copy, and section 5.2 gives the outcome.

5.2 Single-domain resets
------------------------

A reset of the symbol domain alone returns the loaded configuration to the reset values of
the RWL registers, so samples are requantized with gain 0 until the next load. It also
clears the engine, empties
the result buffer and lowers STATUS[2]. The engine then stays idle, even though
CONTROL.enable is still 1, until software writes CONTROL.enable = 0 and then 1. STATUS shows
this state as enable 1, request 1 and acknowledge 0. The handshake acknowledge itself is set
by the reset, so a request that is high then is taken as acknowledged without a load, and
the disable that software writes completes the handshake. A sample in the first three cycles
after ``sym_rst_n`` rises may be lost, because the reset synchronizer releases the domain up
to three cycles later. The delay line keeps its contents through the reset but counts as empty,
so a strobe is possible from the 241st valid sample after the reset.

A reset of either domain alone clears both sides of the status handshake, each through a
reset synchronizer of its own on its own clock. Either domain's reset asserts both at once.
The symbol side's ends at the second rising edge of ``sym_clk``, and the APB side's at the
second rising edge of ``apb_pclk``, after both ``sym_rst_n`` and ``apb_presetn`` are high.
Both sides of the handshake thus restart together, with the toggle and the acknowledge low,
whatever the width of the reset, the ratio of the clocks and the side that leaves reset
first. The symbol side loads the first word after the reset once its acknowledge
synchronizer shows the APB side's acknowledge low, and the APB side copies it at the third
rising edge of ``apb_pclk`` after the load at the earliest. A copy therefore never comes
within two APB cycles of a load. After a reset of the symbol domain the first word holds the
symbol domain's reset values. The age bound of section 4.3 holds from the first transfer on
when ``T_APB`` is at most ``2 T_SYM``, as at 50 and 100 MHz. With a slower APB clock the APB
side can leave reset after the symbol side has loaded the first word, which can then be up to
``2 T_APB - 4 T_SYM`` older than the bound allows, and the bound holds from the second
transfer on.

A reset of the APB domain alone returns every register to its reset value and lowers the
request at once. The APB domain's own reset, which ends at the second rising edge of
``apb_pclk`` after ``apb_presetn`` rises, also reaches the symbol side as a level, through a
reset synchronizer and a second synchronizer. The symbol side sees the request low and the
level low from the second rising edge of ``sym_clk`` after ``apb_presetn`` falls, or from the
third while a first flop resolves. The level shows the APB domain out of reset again from the
fourth rising edge of ``sym_clk`` after the APB domain's reset ends, or from the sixth.

The edges of a load are counted from the rising edge of ``apb_pclk`` that follows the access
cycle of the enable write, at which the request rises. The symbol side sees the request at
the second rising edge of ``sym_clk`` after it, copies the RWL registers at the third (the
copy edge) and commits the load at the sixth (the commit edge), where it raises the
acknowledge and starts the engine (fidenza_acq Specification, section 5.3). It commits only if
it has seen the request high and the APB domain out of reset at every edge from the copy edge
to the commit edge. The copy edge
lies between ``T_APB + 2 T_SYM`` and ``T_APB + 3 T_SYM`` after the access cycle, and a
synchronizer that resolves late moves it one symbol cycle later.

The table gives the outcome of an APB-domain reset in each phase of a load and of a disable.
Edges are counted as in simulation without delays.

================================  ============================================  ===============================
Reset falls                       Engine                                        STATUS[2] after the reset
================================  ============================================  ===============================
In the access cycle of the        Stays idle, because the write has no          Reads 0
enable write                      effect
After that access cycle and       Stays idle. A copy taken at the copy edge     Reads 0
before the copy edge              holds reset values, or in silicon a mix,
                                  and is never committed
In the first cycle after the      Stays idle. The copy is whole and is not      Reads 0
copy edge                         committed
In the second cycle after the     Stays idle. The load is committed at the      Can read 1 for about one symbol
copy edge                         commit edge, but the request is seen low      cycle once the reset has ended,
                                  there, so the engine never starts and the     and reads 0 from ``T_SYM + 3
                                  acknowledge falls at the next edge            T_APB`` after the commit edge
Later                             Runs on the new configuration from the        Can read 1 once the reset has
                                  commit edge to the second rising edge of      ended, and reads 0 from
                                  ``sym_clk`` after the reset falls, then       ``T_SYM + 3 T_APB`` after the
                                  stops as for a disable                        engine is idle
During a disable                  Stops at the second rising edge of            Reads 0 from ``T_SYM + 3
                                  ``sym_clk`` after the request falls, by       T_APB`` after the engine is
                                  the write or by the reset, whichever          idle
                                  comes first. With no window in processing
                                  and no format decision due, it is idle one
                                  symbol cycle after it stops, and the
                                  acknowledge falls one symbol cycle later
================================  ============================================  ===============================

In silicon a synchronizer that resolves late can move the reset one row down among the rows
that follow the copy edge. A reset that falls before the copy edge is never committed,
because the level shows it by the second edge after the copy edge at the latest, one edge
before the commit edge. The engine therefore runs only on a configuration that software
wrote whole, the earlier one before the load or the new one after its commit, and never on
reset values or a mix of the two. While it runs after a commit, a hypothesis raises the
strobe as usual if its stage-5 cycle lies in the run. A strobe that leaves the detector after
the run has ended starts no capture and is counted as suppressed.

After the reset the APB side raises no request before it sees the symbol side settled, that
is out of the handshake that the reset cut, with the request and its acknowledge low. A load
that the reset cut and the symbol side committed late is therefore undone as a disable
before the next request rises, and never acknowledges a new one. The settled level is
cleared by the reset at once, set at the first rising edge of ``sym_clk`` after the level
above shows the APB domain out of reset with the request and the acknowledge low, and seen
by the APB side two of its edges later. An enable written earlier is held until then, and
the next load copies every RWL register whole.

A copy that is not committed stays in the symbol side's copy of the configuration. The
engine does not run on it, but samples are requantized with its gain until the next load,
which matters only for hypotheses of that load whose delay line still holds those samples.

The first APB transfer after the reset ends sees the reset values: CONTROL.enable, STATUS[1],
STATUS[2] and STATUS bits 3 to 31 read 0. It sees one or two wait states when it starts
within two APB cycles of the release (section 4.2). The STATUS[2] synchronizer restarts with
the release, so after a committed load STATUS[2] can read 0 and then 1 before it falls as
the table gives, and after a load committed in the second cycle after the copy edge it can
read 1 although the engine never started. An RWL write is accepted as soon as STATUS[1] and
STATUS[2] read 0, and no copy is taken after the release before the next request. The
first status transfer after the release carries a word that the symbol side loaded after the
reset, and the age bound of section 4.3 holds from it on as given above for a reset of either
domain.

No port accepts a transfer while the logic behind it is in reset: ``result_valid`` and
``detect_strobe`` are low while the symbol domain is in reset, and ``apb_pready`` is low while
the APB domain is in reset.

5.3 Clock ratios
----------------

The block is timed for a symbol clock of up to 100 MHz and an APB clock of up to 50 MHz
(release 1.x: 75 MHz).
Within these limits any ratio of the two is supported. Both handshakes wait for each edge
of the other side, so their outcome does not depend on the ratio. A reset of either domain
alone restarts both sides of the status handshake together at every ratio (section 5.2). Each synchronizer takes two
periods of its clock, or three while its first flop resolves, so the delays below scale with
the two periods ``T_APB`` and ``T_SYM``.

========================================  =====================================================
Delay                                     Bound
========================================  =====================================================
Enable write to STATUS[2] high            ``4 T_APB + 7 T_SYM`` after the access cycle, with
                                          the acknowledge low beforehand, or ``11 T_APB +
                                          14 T_SYM`` after ``apb_presetn`` rises if that is
                                          later
Disable write to engine stopped           ``T_APB + 3 T_SYM`` after the access cycle, with the
                                          acknowledge high beforehand
APB-domain reset to engine stopped        ``3 T_SYM`` after ``apb_presetn`` falls
Engine idle to STATUS[2] low              ``T_SYM + 3 T_APB``
Age of STATUS bits 3 to 31                ``8 T_APB + 4 T_SYM`` (section 4.3)
========================================  =====================================================

The engine goes idle within the processing of one window or the format decision after it
stops (fidenza_acq Specification, section 5.6). The second term of the first bound applies
to an enable written within a few cycles of the end of an APB-domain reset, which waits for
the settled level of section 5.2.

The latency of STATUS[2] after an enable write is counted in APB cycles, from the access
cycle of the write to the access cycle of the first STATUS read that returns STATUS[2] high.
The request rises one APB cycle after the write's access cycle, the symbol side commits at
the commit edge, 5 to 6 symbol cycles after the request, and the STATUS[2] synchronizer takes
the commit at the first APB edge after it and shows it after the next. A read registers its
data at the end of its setup cycle. With ``r = T_SYM / T_APB`` the latency ``N`` in
simulation without delays lies within

    5 + floor(5 r)  <=  N  <=  4 + ceil(6 r)

and depends only on the phase of the two clocks. A synchronizer that resolves late adds one
cycle of its clock, so in silicon ``N`` can reach ``5 + ceil(7 r)`` but is never below the
least. The table gives ``N`` at three clock ratios, measured with the APB edge at which the
request rises placed at evenly spaced phases of the symbol clock, from 0.5 ns after a symbol
edge to 0.5 ns before the next. The silicon column is computed from the bound above.

====================================  ===========  ==============  ========================
Clocks                                Least ``N``  Greatest ``N``  Greatest ``N``, silicon
====================================  ===========  ==============  ========================
APB 50 MHz, symbol 100 MHz            7            7               9
APB 50 MHz, symbol 75 MHz             8            8               10
APB 50 MHz, symbol 15 MHz             21           24              29
====================================  ===========  ==============  ========================

The testbench run ``enable_disable`` measures the rows at 75 and 15 MHz over 9 and 13 phases.
It sweeps only these two ratios, whatever the symbol period of the rest of the run, so the row
at 100 MHz is measured by the testbench ``status_latency_tb`` (``make sim-status-latency``),
with the APB clock at 20 ns and the symbol clock at 10.0 ns, over 19 phases 0.5 ns apart
(0.5 to 9.5 ns). ``N`` is 7 at every phase.

The same run measures the fall of STATUS[2] after a disable written while the engine searches,
counted from the access cycle of the disable write to the access cycle of the first STATUS
read that returns STATUS[2] low. It is 6 APB cycles at every phase. A search stops at once
and the engine is idle one symbol cycle later, so with the rows of the first table for a
disable write and for an idle engine the fall lies within ``4 T_APB + 5 T_SYM`` of the access
cycle, which bounds it at ``5 + ceil(5 r)``, 8 at 100 MHz.

An enable written on the first transfer after an APB-domain reset waits for the settled
level. The testbench run ``reset_apb`` measures ``N`` of 10 at 75 MHz, and of 37 and 35 at
15 MHz at two phases, against 8, 24 and 22 that the request alone gives.

6 Ordering on shared resources
==============================

The table gives the outcome wherever two requests can meet on one address or resource.

=======================================  ==========================================================
Case                                     Outcome
=======================================  ==========================================================
Segment-store bank written and read      Never the same bank. Capture writes one bank while the
                                         frequency engine reads the other, and a bank is
                                         released before it is written again (L at least 3,072)
Accumulator read and write of one word   The read of a word for window w comes before its write
                                         for window w; the next read of it is in window w + 1
Neighbour fetch and accumulation         Fetches start after the last write of the last window
Estimate and format record               Never in one cycle; the format record comes at least
                                         one superframe later
Record with the buffer full              Dropped and counted; queued records keep their order
Configuration write while enabled        Refused with PSLVERR; the running copy is not touched
Configuration write in a handshake       Refused with PSLVERR while STATUS[1] or STATUS[2] is
                                         high, so a copy in progress is not touched. After an
                                         APB-domain reset a write is accepted at once, and the
                                         copy that the reset cut is never committed
Enable while a disable is pending        Held until the acknowledge falls, then loaded
Disable while a load is pending          Held until the acknowledge rises, then the engine
                                         stops as for any disable
Crossing during hold-off or processing   Raises no capture; a strobe outside the four-hypothesis
                                         hold-off is raised and counted as suppressed
=======================================  ==========================================================
