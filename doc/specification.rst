=====================================
fidenza_acq Specification
=====================================

1 Design
========

fidenza_acq is the superframe header acquisition engine of a regenerative payload
demodulator. It takes one complex symbol per symbol clock from the resampler, finds the
DVB-S2X start-of-superframe field (SOSF) by correlation, estimates its timing and carrier
frequency over several superframes, reads the format indicator (SFFI) of the following
superframe, and sends the results to the frame synchronizer on a 64-bit valid/ready stream.
It is configured over APB3 on a clock of its own.

The sky130 build (sky130_fd_sc_hd cells, eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) is
implemented to GDS and signed off. The IHP SG13G2 build is the reference and is synthesized
only, from the same RTL with the IHP wrappers. The block is flat, with one sign-off level
named ``fidenza_acq``.

The superframe structure follows ETSI EN 302 307-2 (DVB-S2X), Annex E. The SOSF is 270
symbols long and the SFFI that follows it is 450 symbols long. The SOSF is a row of the
256 x 256 Walsh-Hadamard matrix extended by 14 symbols from the 16 x 16 matrix, mapped onto
(1 + j)/sqrt(2) and scrambled by the reference scrambler.

2 Units
=======

The units below are the modules under the top, in data order.

=====================  ===========================================================
Unit                   Function
=====================  ===========================================================
sample_input           Port register, gain and requantization to 4 bits
segment_correlator     One delay-line segment and its coherent adder tree (x SEGMENTS)
coarse_detector        Segment magnitudes, non-coherent sum, threshold, strobe
capture_control        Engine sequencing, capture window, superframe timer
segment_store          Requantized segment sums into four macros
fft16                  16-point DFT across the zero-padded segments
energy_accumulator     Bin energies and saturating accumulation in four macros
peak_search            Running maximum, neighbour fetch, interpolation
format_despreader      NCO derotation and SFFI codeword correlation
result_stream          Record formatting and two-entry output buffer
apb_registers          APB3 slave, configuration and status crossings
=====================  ===========================================================

The wrappers ``sram_512x32``, ``clock_gate``, ``synchronizer`` and ``reset_synchronizer``
exist once for each kit, with equal ports and equal cycle behaviour.

The sizing parameter ``SEGMENTS`` may be 6, 7 or 8. The delay line is always cut into
``SEGMENTS`` segments of ``SEGMENT_LENGTH = 240 / SEGMENTS`` symbols (30, 34 or 40), so it
holds ``DELAY_LENGTH = SEGMENTS * SEGMENT_LENGTH`` symbols (240, 238 or 240). The pull-in range
of the frequency search is plus or minus the symbol rate over twice the segment length.

The build uses ``SEGMENTS = 8``, the top of the range. The requirements estimated about
37,000 cells. Synthesis at ``SEGMENTS = 8`` gives about 19,500 cells and 6,000 flops, with
the flop count at the plan's estimate, because the logic maps into fewer cells than
estimated. The planned size is therefore 19,500 cells. Nothing was padded or cut to reach a
size.

3 Symbol arithmetic
===================

3.1 Requantization
------------------

The 8-bit two's complement sample component ``x`` is multiplied by ``2^gain`` (gain 0 to 3,
from the INPUT register) and clamped to the range -128 to 127, giving ``s``. The 4-bit code is
``c = {~s[7], s[6:4]}``. Code ``c`` stands for the odd level ``2c - 15`` (-15 to 15), so
negating a level is inverting its code. Bit 0 of a sample never reaches the code, even at
gain 3. The port keeps its 8 bits because the resampler's interface has them, and synthesis
leaves the two bits unread.

3.2 Reference
-------------

The SOSF symbol ``n`` (0 to 269), rotated by -45 degrees, is ``j^q(n)`` with

    q(n) = (2 h(n) + r(n)) mod 4

where ``h(n)`` is the Walsh-Hadamard bit (parity of ``SOSF_INDEX AND n`` for n < 256, and
parity of ``(SOSF_INDEX mod 16) AND (n - 255)`` for n from 256 to 269) and ``r(n)`` is the
2-bit reference scrambler value. The delay line holds the newest symbol in tap 0, so tap
``k`` is compared with SOSF symbol ``269 - k``. ``SOSF_INDEX`` is 0.

3.3 Segment correlation
-----------------------

Segment ``s`` (0 to SEGMENTS-1) covers taps ``s * SEGMENT_LENGTH`` to
``(s + 1) * SEGMENT_LENGTH - 1``. Its correlation is

    C(s) = sum over its taps k of  j^(-q(269 - k)) * x(k)

where ``x(k) = (2a - 15) + j (2b - 15)`` for the I code ``a`` and Q code ``b`` in tap ``k``.
Multiplying by ``j^-q`` is a swap of I and Q and an inversion of codes, so each part is
``2 * (sum of 4-bit codes) - 15 * SEGMENT_LENGTH``. Both parts lie in plus or minus
``15 * SEGMENT_LENGTH`` (450 at SEGMENTS = 8) and are carried as ``SEGMENT_WIDTH``-bit two's
complement values ``segment_i`` and ``segment_q`` (10 bits, and 11 bits at SEGMENTS = 6).

3.4 Coarse detection
--------------------

For each segment the magnitude is ``m(s) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``. The
detection sum is the plain sum of ``m(s)`` over all segments (at most 5,400). A hypothesis
crosses when its sum is greater than or equal to the 16-bit THRESHOLD.

3.5 Segment store word
----------------------

Each segment part is halved (the parts are always even) and clamped to plus or minus 127,
giving 8-bit values. Macro ``m`` (0 to 3) stores segments ``2m`` and ``2m + 1`` of one
hypothesis in one word: bits 7:0 hold I and bits 15:8 hold Q of segment ``2m``, bits 23:16
hold I and bits 31:24 hold Q of segment ``2m + 1``. Segments that do not exist (SEGMENTS < 8)
store zero.

3.6 Frequency transform
-----------------------

The transform input is ``u(m) = S(SEGMENTS - 1 - m)`` for m < SEGMENTS and zero otherwise,
where ``S(s)`` is the stored 8-bit value of segment ``s``. The oldest segment comes first, so a
positive bin is a positive frequency offset. The 16-point DFT

    X(k) = sum over m of u(m) * W^(m k),   W = exp(-j 2 pi / 16)

is computed four bins at a time. In phase ``t`` (0 to 3) the bins ``k = t + 4i`` (i = 0 to 3)
are produced, in this exact integer arithmetic:

1. ``a(r) = u(r) + (-j)^t * u(r + 4)`` for r = 0 to 3 (exact).
2. ``b(r) = round(a(r) * T(r t mod 16))`` with ``T(p) = C(p) - j S(p)``, ``C(p)`` and
   ``S(p)`` being ``round(1024 cos(2 pi p / 16))`` and ``round(1024 sin(2 pi p / 16))``
   (1024, 946, 724, 392, 0 and their symmetric values). For each part,
   ``re = a_re C + a_im S`` and ``im = a_im C - a_re S``, and the result is
   ``(value + 512) >>> 10`` (arithmetic shift).
3. ``X(t + 4i) = sum over r of b(r) * (-j)^(r i)`` (exact).

Each part of ``X`` fits in 13 bits two's complement.

3.7 Energy and accumulation
---------------------------

The bin energy is ``E = X_re^2 + X_im^2`` (22 bits), scaled to
``e = E >> (5 + ceil(log2(N)))`` where ``N`` is the accumulation count (1 to 16). The
accumulated value after window ``w`` is ``A(w) = min(A(w - 1) + e, 65535)`` with
``A(-1) = 0``, so the first window writes without reading. The shift keeps the largest
possible sum over the largest count within 16 bits, and the clamp covers the rounding excess.

3.8 Peak search and interpolation
---------------------------------

During the last window of an accumulation the peak is the largest ``A`` over all positions
``p`` (0 to 255) and bins ``b`` (0 to 15), taken in the order of position, then ``b mod 4``,
then ``b div 4``. Only a value strictly greater than the current maximum replaces it, so the
first of equal values wins.

For three values ``y-``, ``y0`` (the peak) and ``y+``:

    D = 2 y0 - y- - y+        N = y+ - y-
    fraction = sign(N) * floor(64 * abs(N) / D)      (units of 1/128)

The fraction lies in -64 to 64. When ``D`` is zero the result is flagged flat and the
fraction is 0. The timing neighbours are positions ``p - 1`` and ``p + 1`` in the same bin
and are used only for ``p`` from 1 to 254. A peak at position 0 or 255 is flagged as a window
edge and its timing fraction is 0. The frequency neighbours are bins ``(b - 1) mod 16`` and
``(b + 1) mod 16`` at the same position.

3.9 Format despreading
----------------------

The SFFI symbol ``n`` (0 to 449) of format ``f`` (0 to 15), rotated by -45 degrees, is
``j^g(f, n)`` with ``g(f, n) = (2 e(f, n div 15) + r2(n)) mod 4``. The code bit ``e(f, k)`` is
the parity of ``f AND (k + 1)`` for the 30 groups ``k``, and ``r2(n)`` is the 2-bit payload
scrambler value.

The NCO increment per symbol is

    F   = 128 * bin_signed + fraction       (bin_signed = bin - 16 for bin >= 8)
    inc = (F * NCO_SCALE + 32768) >>> 16    (kept as 16 bits)

with ``NCO_SCALE = round(2^21 / SEGMENT_LENGTH)`` (69,905 at SEGMENTS = 8). A flagged
frequency fraction counts as 0. The phase starts at 0 on SFFI symbol 0 and advances by
``inc`` after each symbol. Symbol ``n`` with levels ``x_i`` and ``x_q`` is derotated with
``p = phase[15:10]``, ``c = round(31 cos(2 pi p / 64))`` and ``s = round(31 sin(2 pi p / 64))``:

    y_i = x_i c + x_q s        y_q = x_q c - x_i s
    v   = y >>> 4              (each part)
    w(n) = j^(-r2(n)) * v      (exact)

The group sums ``G(k)`` add ``w(n)`` over the 15 symbols of group ``k``, and the format
correlations are ``R(f) = sum over k of (-1)^e(f, k) * G(k)``. Each metric is
``M(f) = max(|R_re|, |R_im|) + (min(|R_re|, |R_im|) >> 1)``. The decided format is the lowest
``f`` with the largest ``M(f)``, and the record also carries the largest ``M`` of the other
formats.

3.10 Scrambling sequences
-------------------------

Both scramblers are taken from one Gold sequence ``z(i) = x(i) XOR y(i)`` with
``x(i + 18) = x(i + 7) + x(i)``, ``x(0) = 1``, ``x(1..17) = 0``, and
``y(i + 18) = y(i + 10) + y(i + 7) + y(i + 5) + y(i)``, ``y(0..17) = 1``. The reference
scrambler is ``r(n) = 2 z(2n + 1) + z(2n)`` and the payload scrambler is
``r2(n) = 2 z(541 + 2n) + z(540 + 2n)``. This construction stands in for the scramblers of
EN 302 307-2, Annex E, whose exact sequences and starting states could not be confirmed from
a cited source (open item O1 in section 10). All of it sits in one package, so a change
touches no unit.

4 Pipeline and latency
======================

Only the delay-line shift waits for a valid symbol. Every later stage runs each cycle and
carries a valid bit, which qualifies the strobe, the segment-store writes, the window counts
and the superframe timer, so one valid symbol gives exactly one hypothesis. The stages are
counted from cycle 0, in which the last SOSF symbol is on the sample port with
``sample_valid`` asserted.

=====  ==================================================
Edge   Register
=====  ==================================================
1      Sample port register
2      Requantized symbol in delay-line tap 0
3-5    Segment adder trees, three stages
6      Segment magnitudes
7      Detection sum
8      Threshold compare, ``detect_strobe``
=====  ==================================================

``detect_strobe`` is therefore high in cycle 8 for every pattern of ``sample_valid``, against
the limit of 10 cycles. The latency is the same on both kits, because the wrappers have equal
latency.

A hypothesis is named by its stage-5 cycle. Its number ``h`` counts valid hypotheses at
stage 5. The superframe timer and every window position count these numbers.

5 Capture and accumulation
==========================

5.1 Arming
----------

The delay line is not reset. The detector is filled once ``DELAY_LENGTH`` valid hypotheses
have gone through stage 5 since the symbol-domain reset, so the first hypothesis that can
raise the strobe is number ``DELAY_LENGTH`` counted from 0 (the 241st valid sample at
SEGMENTS = 8). A hypothesis can raise the strobe only if
the engine is running and the delay line is filled when that hypothesis is at stage 5.

5.2 Strobe
----------

A hypothesis crosses when it is valid, the detector is enabled (section 5.1) and its
detection sum is at least the threshold. ``detect_strobe`` is asserted for one cycle for a
crossing hypothesis unless it lies in the hold-off of an earlier strobe: after a strobe for
hypothesis ``h`` the hypotheses ``h + 1`` to ``h + 4`` (``HOLDOFF_LENGTH`` = 4 valid
hypotheses) cannot raise it, so that the neighbouring hypotheses of one SOSF, which both cross
at half-symbol timing, give one strobe. A crossing inside the hold-off does not extend it.
The hold-off is the same whatever the capture does: a strobe that starts no capture, because
the search has not yet written ``P`` hypotheses, or because a capture, processing or the
format phase is under way, still holds off only the next four hypotheses and leaves the
capture trigger as it was. Every SOSF that crosses therefore gives its strobe, also during an
accumulation, even after a noise crossing five or more hypotheses before it. The hold-off is
cleared when the detector is disabled. A strobe that does not start a capture increments the
saturating 16-bit suppressed count.

5.3 Search and the first window
-------------------------------

In the search state every valid hypothesis is written into the write bank at the next
address of a circular buffer. A strobe starts a capture only in the search state and only
once ``P`` hypotheses have been written since the search began. The capture trigger is thus
armed only in the search state, which the engine enters one symbol cycle after the commit edge
of a load (fidenza_acq Interface, section 5.2) and again in
the cycle after the format decision of an acquisition, whether its record is queued in the
result stream or dropped because the buffer is full (section 5.5). From a hit until then, through the later windows, the estimate and the SFFI
field, crossings raise only the strobe and the suppressed count, so a noise crossing cannot
move the superframe timer before the SFFI field of the acquisition has been despread. The hit hypothesis ``H`` then
takes position ``P`` of window 0. The window covers ``H - P`` to ``H + 255 - P`` and is complete
after hypothesis ``H + 255 - P`` has been written. The window offset is the address of
hypothesis ``H - P``, and position ``p`` lies at address ``(offset + p) mod 256``. After a
load, a hypothesis whose stage-5 cycle directly follows the commit edge can raise the strobe
but is not written, and the first hypothesis written and counted toward ``P`` is the next
valid one.

5.4 Later windows
-----------------

Window ``w`` (1 to N-1) opens on hypothesis ``O(w) = H - P + w L``, where ``L`` is the
superframe length, and writes positions 0 to 255 to addresses 0 to 255 of the other bank
(offset 0). The windows open at these positions whether or not the threshold is met.
Each complete window is handed to the frequency engine with its bank, offset and its first
and last flags, and the write bank toggles.

The superframe length is at least 3,072 symbols. Processing a window takes at most 2,500
cycles, and at most one hypothesis arrives each cycle, so a bank is always released before
it is written again, and the estimate is ready before the SFFI of the next superframe.

5.5 Estimate and format
-----------------------

The last window gives the peak position ``p``, so the peak hypothesis is
``h_peak = O(N - 1) + p``. SFFI symbol ``n`` is the symbol whose hypothesis is
``h_peak + L + 1 + n``. After the format decision the engine returns to the search state,
and the pre-trigger count of writes is needed again before the next capture.

The format record is on ``result_valid`` at most 40 cycles after the cycle in which the last
SFFI symbol is on the sample port, with ``result_ready`` held high. The despreader takes 38
of these cycles whatever ``sample_valid`` does: 9 until the last group is summed, 8 to add
its sum to the 16 correlations, 16 to read them out, 3 for the metric, one for the decision
and one for the buffer register. The measured figure is ``format_latency_cycles``, and the
testbench fails on a figure over 40.

5.6 Disable
-----------

When the engine stops running, no new window opens, no strobe is raised and nothing more is
written to the segment store. The search stops at once. A window in capture, the first or a
later one, is discarded at once: it is not handed to the frequency engine, and it waits for
no further valid symbol. A window in processing is completed; its processing takes a bounded
number of cycles (section 6) and waits neither for ``sample_valid`` nor for
``result_ready``, since a record that finds the result buffer full is dropped. A window whose
last hypothesis is written while the engine still runs is complete and is processed. The wait
for an estimate ends at once. In the format phase the engine
goes idle at once unless the last SFFI symbol has already passed, in which case it waits for
the decision. No record is produced once the engine stops running (``record_enable`` follows
the run signal), and records already in the result buffer are still sent, whole and in order.
The SFFI field signals are driven only while the engine runs, so a cut-short field
has no last symbol and the despreader restarts its sums on the next first symbol. The engine
state reads 6 (stopping) while the engine is not running and not yet idle. The engine then
goes idle and the symbol side acknowledges. For the last window of an accumulation,
processing ends with the estimate, so no estimate of an old accumulation can arrive after a
new load. The acknowledge therefore falls within a bounded number of symbol cycles after the
request falls (the processing of one window, at most 2,500 cycles, or the format decision),
for every pattern of ``sample_valid`` and ``result_ready``; a disable while the samples have
stopped in the middle of a window completes like any other.

6 Frequency engine timing
=========================

The frequency engine reads one hypothesis (four words) every four cycles, so a window takes
1,024 cycles, plus the pipeline fill. The last window adds the neighbour fetch and the two
divisions. The measured figure is ``window_cycles``, the number of cycles from the cycle in
which the last symbol of the last window of an accumulation is on the sample port to the
first cycle of its estimate record on ``result_valid``. The limit is 2,500 cycles.

7 Memories
==========

All eight macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind ``sram_512x32``. Port 0
only writes and port 1 only reads, ``dout0`` is left open and the byte mask is tied on. The
read data is registered inside the wrapper, so data is available in the second cycle after
the read request (a request registered at edge ``a`` gives data after edge ``a + 2``). The
register loads only in the cycle after a read and holds its value until the next read,
because the sky130 model drives unknown data after every edge without a read while the IHP
model holds it. On IHP the wrapper maps to ``RM_IHPSG13_2P_512x32_c2_bm_bist``.

On sky130 ``dout1`` is valid from the falling edge after a read until the next rising edge
at the macro, and the read register loads on that rising edge. The register's clock must
therefore arrive no later than the macro's ``clk1``, at every corner and with the on-chip
variation of the constraints. The macro's timing view launches ``dout1`` from the falling
edge only, so static timing shows about half a cycle of hold slack here and cannot see this
limit. The layout gives each macro's read registers leaves of their own. A store macro's
``clk1`` is driven through a buffer from the leaf nearest the pin, and an accumulator macro's
through a copy of the accumulator's clock gate of its own, and the clock report checks, for
every read register, that its latest clock arrival is at least the hold uncertainty of the
constraints (0.05 ns) before the earliest arrival at ``clk1``. The four accumulator macros and
their read registers are clocked behind the accumulator's clock gate, as their wrapper is in
the RTL, so ``clk1`` and the read register see the same enabled edges.

=============  ======  =====================================================  =======================
Group          Macros  Word                                                   Address
=============  ======  =====================================================  =======================
Segment store  4       Segments 2m and 2m+1 of macro m, section 3.5           {bank, position addr}
Accumulator    4       Bins 4m+2h (bits 15:0) and 4m+2h+1 (bits 31:16)        {position, h}
=============  ======  =====================================================  =======================

A word is never read in the cycle in which it is written.

8 Clocks, resets and modes
==========================

The two functional clocks are asynchronous to each other, and any ratio of the two is
supported up to the frequencies below.

==================  =============  ========
Clock (SDC = port)  func           shift
==================  =============  ========
sym_clk             10 ns          40 ns
apb_pclk            20 ns          40 ns
==================  =============  ========

In ``func`` the inputs ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are 1. Each
domain has an asynchronous active-low reset (``sym_rst_n``, ``apb_presetn``), asserted at once
and released through ``reset_synchronizer``, which ``test_mode`` bypasses.

Configuration crosses from the APB domain as static values under a four-phase handshake.
The load request rises only while the acknowledge from the symbol side is low and falls only
once it is high, and the values cannot be written while the request is high. The symbol side
copies the values in the first cycle in which it sees the request, and commits the copy three
cycles later by raising the acknowledge, which starts the engine. A load or disable
therefore completes at every ratio of the two clocks, and no write changes a value under the
copy. Status returns by a toggle handshake with held data. The symbol side loads the status
word and changes its toggle only when the synchronized acknowledge equals the toggle, and the
APB side copies the word and returns the toggle as its acknowledge once the synchronized toggle
differs from it. Each side's two flops of this handshake are reset by either domain's reset,
through a reset synchronizer of their own on their own clock whose input is the AND of
``sym_rst_n`` and ``apb_presetn``: the toggle and the acknowledge synchronizer by
``u_status_sym_reset`` on ``sym_clk``, the toggle synchronizer and the acknowledge by
``u_status_reset`` on ``apb_pclk``. A reset of either domain alone therefore clears both sides
together. Each side leaves reset with its toggle or acknowledge low, so the handshake restarts
in phase whichever side leaves first, and the word is never reloaded within the two APB cycles
before a copy (section 14).

A reset of the APB domain alone is a reset-domain crossing into the symbol side. It returns
the configuration registers and the request to their reset values at once, while the
synchronized request can stay high for two more symbol cycles. In release 1.0 the symbol side
copied the values and raised the acknowledge in the same cycle, so a load cut by the reset
could be committed with the reset values, or in silicon with a mix of old and reset fields
caught while they changed, and the engine started on it until the fall of the request
arrived. Release 1.1 brings the APB domain's synchronized reset, the one that clears its
registers, into the symbol domain through a reset synchronizer of its own
(``u_apb_reset_sym``), asserted at once and released two symbol cycles after it ends. Its
output then passes a two-flop synchronizer as a level (``u_apb_running_sync``), so no register
of the symbol side sees the reset's assertion except through a synchronizer. The copy is
committed three cycles after it is taken, and only if the synchronized level showed the APB
domain out of reset in every cycle from the copy to the commit. A reset that began before
the copy edge, and so may have changed a value under the copy, is seen within three cycles,
so such a copy is never committed. A copy committed before the reset is a whole one, and the
engine stops on it as for any disable.

A commit can still land just after the reset began, and with a slow symbol clock the APB side
can leave reset and raise a new request before the symbol side has seen the old one fall. The
symbol side therefore raises a settled level (``apb_settled``) once it sees the APB domain out
of reset with the request and its acknowledge low. The reset clears the level at once, it
crosses to the APB side through a two-flop synchronizer, and the APB side raises no request
before it reads the level high. A late commit is then undone as a disable before the next
load begins. The configuration in use is therefore always one that software wrote whole. A
copy that the reset cuts can leave a mix of values in the configuration registers, but only
while the engine is idle and the copy uncommitted. The handshakes, their delays as a function of both clock periods,
the age of STATUS, disable and single-domain resets are specified in the interface document
(fidenza_acq Interface, sections 4.3 and 5).

Clock gates are instantiated through ``clock_gate`` with ``scan_en`` on the test enable. Each
correlator slice is gated by the valid symbol. The frequency engine units, the despreader and
the APB register banks are gated while idle, and the despreader's bank of 16 correlations has
a gate of its own that opens only while it is updated or read out. A gate enable includes
the reset, so that registers with an asynchronous reset behind a closed gate still see a
clock edge during reset. Full scan uses eight chains: chains 0 to 6 in
the symbol domain and chain 7 in the APB domain. The scan ports stand in the RTL with the
outputs tied low, and the flops are swapped after the floorplan and stitched by location after
the first global placement.

9 Floorplan and budgets
=======================

9.1 Outline
-----------

Utilization is the standard-cell area (scan flops and taps included, fill and decap
excluded) over the core area left for standard cells, which is the core outside the macros,
their halos and the hard blockages. It is measured on the placed netlist after scan
insertion. The outline is a rectangle of 1.40:1 computed from the netlist at 45%. The
synthesized netlist with its flops swapped for scan flops is 281,700 um2. Repair at placement
adds buffers at the ports and on long or heavily loaded nets, which the plan takes as 13% (the
first placements of this floorplan measured 13.5%), so 318,400 um2 are expected at placement.
With taps at 1.64% of the free core, 45% needs 734,000 um2 of free core. The macro columns are
blocked over the core's full height, so the free core is the core width less four macro
widths times the core height. The width that gives that area at 1.40:1, snapped down to whole
sites and rows, gives an outline of 2,155.56 x 1,539.52 um (3,318,528 um2, against the goal of
at most 3,350,000 um2). The core margins are 5.44 um south and north and 4.6 um west and east.

9.2 Macros, channels and corridors
----------------------------------

The eight macros stand in two rows of four, turned a quarter, so that each is 416.54 um wide
and 683.1 um tall. A quarter turn puts the write data face (``din0``, two ``addr0`` bits, two
``addr1`` bits, ``wmask0``) and the read data face (``dout1``, ``clk1``, two ``addr1`` bits) on
the east and west sides, and the write control face (seven ``addr0`` bits, ``csb0``, ``web0``,
``clk0``) and the read control face (five ``addr1`` bits, ``csb1``) on the north and south
sides. Each macro faces ``dout1`` into its group's read channel and its read controls into the
middle corridor. The layout script tries the four quarter turns and keeps the one that does
this.

The core is cut into columns from west to east, listed in the table below. A macro column
holds two macros of one group. Each macro column is a hard placement blockage over the core's
full height, and its strips above, between and below the macros are the routing corridors.

================  ====================  =========  ===========================================
Column            x (um)                Width      Content
================  ====================  =========  ===========================================
Correlator        4.60 to 164.22        159.6 um   Input stage, correlator slices, coarse
                                                   detector, segment store write side (fenced)
Store west        164.22 to 580.98      416.8 um   Store macros 0 (south) and 1 (north)
Store read        580.98 to 695.52      114.5 um   Four ``dout1`` faces, 128 read register
                                                   bits, transform, capture control; APB
                                                   registers at the north end
Store east        695.52 to 1,112.28    416.8 um   Store macros 2 and 3
Write             1,112.28 to 1,171.62  59.3 um    Write faces of store 2 and 3 and of
                                                   accumulator 0 and 1
Accumulator west  1,171.62 to 1,588.38  416.8 um   Accumulator macros 0 and 1
Accumulator read  1,588.38 to 1,702.92  114.5 um   Four ``dout1`` faces, 128 read register
                                                   bits, accumulator, peak search
Accumulator east  1,702.92 to 2,119.68  416.8 um   Accumulator macros 2 and 3
East              2,119.68 to 2,150.96  31.3 um    Write faces of accumulator 2 and 3
================  ====================  =========  ===========================================

The widths follow from the wires that each column carries. A read channel takes two
``dout1`` faces, 64 read register bits on each, and the unit that reads them. Where the
middle corridor opens into it, about 300 nets cross the channel from north to south (the
read data of the north macros, the unit's own wires, and the nets that turn out of the
corridor), against about 17 gcells of 15 vertical tracks each at 114.5 um. The write channel
between the groups carries the write data of four faces, about 40 nets a face, along the
faces from the corridors; the east channel carries two such faces. The correlator column
takes what is left and holds its units at 60%. Each macro's west face lies 1.38 um short of a
6.9 um router cell edge, so that every data pin (1.06 um deep) stands inside a cell whose
tracks are mostly free. The despreader, the result stream and the peak search are placed by
their wiring. In the layout of release 1.0 the despreader settles in the accumulator read
channel, and the accumulator spreads from its read channel into the write channel, beside the
write faces of accumulator macros 0 and 1, and into the store read channel, beside the
transform that feeds it.

The corridors are 43.7 um (south), 81.2 um (middle) and 37.6 um (north), 162.5 um in all.
The middle corridor takes half of the height that the rows leave, because it serves the read
control faces of both rows and most of the nets that cross a macro column; with shares of
0.3, 0.4 and 0.3 the global routes overflowed at the corridor's mouths (section 9.5). Each
row's face toward the middle corridor lies 0.8 um inside a router cell, and each macro's
bottom edge 0.15 um above a multiple of 0.68 um, which puts every met4 data pin on a met3
track. Soft blockages keep global placement out of the write channels for 200 um on each side
of the middle corridor, where the write data turn north and south along the faces. The
wrapper's read registers are placed within 50 um of the ``dout1`` pins, because ``dout1`` may
drive only 27.6 fF.

9.3 Pins
--------

Samples enter on the west edge at its centre, beside the input stage. Results, ``result_ready``
and the strobe leave on the east edge within 70 um of the middle corridor's centre, through
which they cross the east accumulator column. APB sits on the north edge over the store read
channel, in the west half, with ``sym_clk`` and ``sym_rst_n`` on the north edge 20 to 60 um
from the east corner, and the test ports on the south edge within 400 um of its centre.
Signals route on met1 to met4. The scan enable is kept out of the placer's timing repair: one
buffer at the south end of each placeable column takes that column's scan flops, so that its
tree does not grow from the port across every column.

9.4 Clock and power
-------------------

The symbol clock enters at the north-east corner. A trunk of placed inverters runs down the
east channel to the middle corridor and west along it in two legs of about 1 mm, and at each
channel a drop inverter drives four regional taps, about 0.75 mm up and down the channel. The
tree builder works below the taps, and clock gates are cloned to their registers. Delay cells
then balance the tree in three steps: ahead of each early tap, to the latest tap; ahead of
each early leaf, to the ninth decile of the leaves' middle arrivals; and ahead of each SRAM's
read tap and read leaves. Each SRAM's read registers have leaves of their own and stand
before its ``clk1`` (section 7): a store macro's ``clk1`` hangs behind a clkbuf_2 on its
nearest read leaf, and an accumulator macro's behind a clock gate copy of its own, brought
0.4 ns after its latest read register at the slow corner. The budget at the slow corner with
the 5% late derate is 1.65 ns for the trunk (its east-west legs on met3), 0.5 ns for the
gates and 1.15 ns for the local tree, against the limit of 3.5 ns on insertion and 0.7 ns on
skew.

The tree's own design figures, after routing and the ECO stage, are given in the table
below with the limit each is held to, for release 1.x and for release 2.0 (run 142). The clock
report measures them at every corner.

=====================================  ==========  ==========  ==========  ==================
Figure (slow corner unless stated)     Limit       1.x         2.0         Margin of 2.0
=====================================  ==========  ==========  ==========  ==================
Skew, symbol domain                    0.7 ns      0.53 ns     0.67 ns     0.03 ns
Insertion delay, symbol domain         3.5 ns      3.27 ns     3.29 ns     0.21 ns
Read register before ``clk1``, fast    0.05 ns     0.075 ns    0.075 ns    0.025 ns
Read register before ``clk1``, slow    0.05 ns     0.20 ns     0.20 ns     0.15 ns
=====================================  ==========  ==========  ==========  ==================

In release 2.0 the skew at the slow corner is the tightest figure: the earliest sink is an
input register of the accumulator (``beat_re[3][8]``) at 2.614 ns against the latest
``clk1`` at 3.285 ns. The read order at the fast corner is the tightest figure of release 1.x, because a lead of 0.4 ns at the
slow corner shrinks to about 0.15 ns at the fast one, and the derates of the constraints
count on the part of the tree that the register and ``clk1`` do not share. A larger lead
makes ``clk1`` the latest sink and spends skew margin (run record of the clock tree on the
new floorplan).

The power grid uses met1 rails, met4 straps of 1.6 um at a pitch of 27.14 um running
north-south, stopped by the macros, and met5 straps of 1.6 um at a pitch of 27.2 um running
east-west, with the block's supply pins on met5. The supplies alternate every 13.6 um. A
turned macro's met4 ring sides run east-west along its north and south edges, so met5 is kept
off the macros, and over each macro 30 met5 straps run north-south at a 13.6 um step, each
with one via to each ring side of its own net. Each such strap ends on the nearest east-west
strap beyond the macro edge on the side where that strap is of its own net, so that no strap
crosses one of the other net. That needs the nearest straps beyond a row's two edges to be of
opposite nets, which the pitch and offset give for the planned rows, and the power grid stage
stops if any strap finds no strap of its own net.

9.5 Floorplan runs
------------------

The arrangement was judged at placement and global route before the rest of the flow, in the
runs recorded as the outline floorplan runs (run table, runs 75 to 100). The correlator column
is fenced, since left to its wiring the placer spread a third of the slices into the store
read channel and the detector's paths grew by 1.3 ns. Fences for the other units made every
unit span the full height of its channel and overflowed by tens of thousands of tracks. The
scan enable's tree, grown by the placer from the port at the south edge, filled the write
channel with buffers until it was distributed by column.

10 Open items
=============

==  ==============================================================  =====================================
ID  Item                                                            Where it is kept
==  ==============================================================  =====================================
O1  Exact reference and payload scrambler sequences of EN 302        Package functions, section 3.10
    307-2, Annex E, not confirmed from a cited source
O2  Exact SFFI code construction of EN 302 307-2, Annex E, not      Package functions, section 3.9
    confirmed from a cited source
==  ==============================================================  =====================================

11 Release 2.0, the 100 MHz grade
=================================

11.1 Grade
----------

Release 2.0 runs the function of release 1.1 with the symbol clock at 100 MHz (10.0 ns at ss,
1.60 V, 100 C), one hypothesis per cycle, so 100 Msymbol/s. It is a drop-in for release 1.1:
the same outline (2,155.56 x 1,539.52 um), the same block pins (edge, position, layer and
order), the same supply pins on met5 and the same cap of 3.5 ns on insertion delay toward the
frame synchronizer. The floorplan draws every pin from a table generated from release 1.1's
final DEF, and the floorplan check compares the layout with it.

The port contract is release 1.1's as the testbench holds it. The strobe comes exactly
8 cycles after the last SOSF symbol. Records leave in the same order with the same contents,
each estimate record within 2,500 cycles of its window and each format record within
40 cycles of the last SFFI symbol, and the registers and STATUS behave as the interface
document states. Within those bounds a record may leave later than in release 1.1.

11.2 Budgets at 10 ns
---------------------

The APB clock (20 ns), the shift clock (40 ns), every port budget in ns, the uncertainties,
the 5% derates, skew and insertion delay are those of release 1.x. The table gives what they
leave at the grade's period. The SRAM power for IR drop is 16 mW per macro, 12 mW at 75 MHz
scaled with the clock.

===========================================  ============  ============
Path                                         At 13.333 ns  At 10 ns
===========================================  ============  ============
Register to register, after 0.4 ns           12.93 ns      9.6 ns
Sample input (5.3 ns outside) to register    7.63 ns       4.3 ns
Register to result or strobe output (6.0)    6.93 ns       3.6 ns
``result_ready`` (6.0 ns outside) to reg.    6.93 ns       3.6 ns
SRAM read, falling edge to read register     6.67 ns       5.0 ns
Scan ports in functional mode (40%)          5.33 ns       4.0 ns
Clock-domain crossing bound, one period      13.333 ns     10.0 ns
===========================================  ============  ============

The crossing bound and the scan budget are computed in the constraints from the symbol
period, which one constraints file sets for every mode and for both kits.

11.3 Utilization
----------------

Release 1.0 fixed the outline from 45% utilization at its RTL freeze (section 9.1). The grade
keeps the outline, so its utilization is a result: the floorplan check reports it with its
derivation (cell area after the scan swap, placement growth, spare cells and taps over the
free core), and the placement records compare each unit's placed area with release 1.1's.

11.4 Changes for 10 ns
----------------------

Every class of path that failed the first placement at 10 ns was fixed at its cause in the RTL
or the placement (record of runs 129 to 133), each change reviewed before its RTL was written
(design review, sections 12 and 13). The table gives the changes by unit.

==================  ==========================================================  ======
Unit                Change                                                      Cycles
==================  ==========================================================  ======
result_stream       The output register is the head of the two-entry buffer     none
                    and drives ``result_valid`` and ``result_data`` with no
                    logic after it; both reset to 0. The word is formatted
                    before the register. The output register and the
                    transfer count are clocked by a gate of their own
                    (``u_output_gate``) whose enable is ``result_ready`` or an
                    empty output register, so ``result_ready`` reaches only
                    that enable and the tail's valid bit, which are its
                    capture points. The count keeps bits 7 to 1 of its next
                    value in a register, so a transfer only loads registers.
coarse_detector     A port copy of the strobe register (``port_strobe``)        none
                    drives ``detect_strobe``, held halfway across the die by
                    the placement. The detector's own register drives the
                    hold-off and the capture control.
fft16               The read address comes from a register that takes the       +1
                    offset and position of the next cycle. A register stage
                    holds the rounded twiddle products before the four-point
                    sums.
energy_accumulator  A register stage holds the bin energy (bits 21 to 5)        +1
                    before the scaling shift, and the macro read leaves one
                    stage later, so read and write keep their spacing. The
                    saturation flag is the OR of four registers.
Synthesis           Aims with 1.4 ns of setup uncertainty, so that adder        none
                    chains widen where placement needs it (runs 134 to 137).
==================  ==========================================================  ======

The strobe stays at 8 cycles and the format record at 38. An estimate record leaves two
cycles later than in release 1.1, 1,068 cycles after its window against the limit of 2,500.

11.5 RTL freeze
---------------

The RTL of release 2.0 is frozen at commit caf9d66. Its first placement (run 138) has setup
WNS +0.549 ns and TNS 0 at ss with ideal clocks, scan flops, clock gates, 5% derates and
0.4 ns of uncertainty, within the 0.5 ns (5% of the period) that the plan sets for the
freeze, and every testbench run passes at 10 ns. A later change of the RTL needs a reason from
a report, a review or a failing test, and is listed here.

One change followed. The accumulator's ``energy_sum`` was declared with the range ``[21:5]``
inside an unpacked array, which sign-off's register check reads with its bits renumbered from
0 while synthesis keeps the declared numbers, so the check paired every bit with the wrong
one (run 141). The range now starts at 0, with the same bits stored.

12 Release 2.1, power recovery of the 100 MHz grade
===================================================

12.1 Scope
----------

Release 2.1 is release 2.0 with its power recovered: the same function, the same port cycles,
the 100 MHz grade with every limit of section 11, and a drop-in for release 2.0 with the same
outline, block pins, supply pins and insertion delay cap. The chip top balances the frame
synchronizer to the block's clock arrival at each corner, so the port registers of both clocks
keep release 2.0's clock arrival within 0.1 ns at ss, tt and ff. Its sign-off configuration is
``fidenza_acq_100mhz_lp``, whose limits fix the power workload to the testbench run
``workload`` in functional mode at the typical corner and set a goal of at most 185 mW.

12.2 Power of release 2.0
-------------------------

Sign-off's power check of release 2.0's layout gives 204.5 mW on the workload (29,642 cycles at
10 ns, typical corner, run 144). Of it, 128.0 mW is the flat 16 mW per SRAM that the limits add
for IR drop, and stays. The table sums the rest by unit from the check's instance table
(``make power-table``), by kind of cell.

=========================  ======  ======  ======  ======  ======
Unit                       Macro   Clock   Flop    Logic   Total
=========================  ======  ======  ======  ======  ======
Segment store              22.17           1.44    0.12    23.73
Segment correlators                1.09    17.89   4.34    23.32
Clock tree (layout)                12.88                   12.88
Energy accumulator         4.70    0.18    0.80    0.32    6.00
Timing repair (layout)             0.59    0.01    4.09    4.69
Other units                        0.37    3.99    1.56    5.92
Total                      26.87   15.11   24.14   10.42   76.54
=========================  ======  ======  ======  ======  ======

The SRAM view charges 13.8 pJ at every edge of ``clk0`` and of ``clk1`` whatever ``csb0`` and
``csb1`` say, so a port clocked every cycle costs 2.77 mW at 100 MHz and only a stopped clock
saves it. In the workload the store's read port is busy in 1,536 cycles and its write port in
about 10,500, and the accumulator's ports in about half the cycles of its unit gate.

12.3 Measures
-------------

The measures were planned in this order, each with its expected saving, and each was judged on
a routed layout by sign-off's power check and the clock report before the next. The table
gives both.

=====  =========================================================  =========  ==================
No.    Measure                                                    Expected   Measured
=====  =========================================================  =========  ==================
M1     A clock gate for each port of the eight macros, and the    20.9 mW    22.4 mW (run 148)
       store's word registers clocked only with a write
M2     The clock tree sized to its loads                          3 mW       0.38 mW, not
                                                                             adopted (run 165)
M3     Clock gates on idle logic not yet gated                    small      not run
M4     Downsizing and removal of repair buffers                   1 to 2 mW  not run
=====  =========================================================  =========  ==================

M1 alone met the goal. M2 cost 0.18 ns of setup margin for its 0.38 mW, and its larger step, a
smaller root buffer for each gated branch, overflowed the global routes (run 166). The units
that wait between windows were already gated in release 2.0, so M3 had little left, and M4 was
not run. The record of runs 144 to 172 gives the figures of each.

12.4 Per-port clock gates
-------------------------

Each SRAM port is clocked through a clock gate of its own, the kit's integrated gating cell
behind the ``clock_gate`` wrapper on both kits, enabled by that port's access in the cycle.
The memory wrapper takes three clocks: ``write_clk`` for port 0 (``clk0``; ``A_CLK`` on IHP),
``read_clk`` for port 1 (``clk1``; ``B_CLK``) and ``clk`` for its read registers.

==================  ==================  =========================================  =====
Unit                Gate                Enable                                     Clock
==================  ==================  =========================================  =====
segment_store       ``u_write_gate``,   ``store_enable``, the registered write     free
                    each macro          enable that ``csb0`` sees
segment_store       ``u_read_gate``,    the transform's ``read_enable``            free
                    each macro
segment_store       ``u_word_gate``     ``write_enable``, for the word and         free
                                        address registers
energy_accumulator  ``u_write_gate``,   ``energy_valid`` with an odd phase         free
                    each macro
energy_accumulator  ``u_read_gate``,    a square beat of even phase, or a          free
                    each macro          neighbour fetch
==================  ==================  =========================================  =====

Each macro still sees a rising edge with its select low in exactly the cycles of release 2.0.
Only the edges with the select high are gone, so no cycle changes at a port. The
accumulator's enables are terms of its unit gate's enable, so a port edge comes only while
the unit gate is open, and the gates hang on the free clock rather than behind the unit
gate. In scan shift every gate opens through ``scan_en``. The enables are timed by sign-off's
clock gating checks at every corner.

Every testbench run asserts that each port gate's clock rises only with its enable or in scan
shift, since a gate held open changes no port: the read register loads only after a read and
the word registers are written only with ``store_enable``. ``make sim-gate-fault`` holds the
store's read gates open in a copy of the RTL and sees the workload run stop on that assertion.

12.5 Clocks
-----------

The read-order rule of section 7 stands for every macro as stated: each read register is
clocked at least 0.05 ns ahead of its macro's ``clk1`` at every corner. Each ``clk1`` gate
stands at its pin, in place of the buffer and of the copy of the unit gate that section 7
describes. The store's hangs on the read leaf nearest the pin, and the accumulator's on the
buffer that feeds its read leaves, with delay cells ahead of it as in release 2.0. The
accumulator's read registers stay behind the unit gate, and its ``clk1`` sees only the edges
of a read. The store's
read port is read once in four cycles, so its ``clk1`` never rises at the edge where its read
register loads, and the rule could be restated for it with an assertion on the read spacing.
The layout meets the rule as stated, so it is not restated.

The port registers of both clocks get clock leaves of their own in the tree, balanced to the
table of release 2.0's arrivals that the clock report also reads, and finished on the routed
wires in the ECO stage. A leaf anywhere below a clock gate's tree is a copy of that gate, so
that no register loses its gating, and a gate copy that stays off its target drives a buffer
sized with it. Every port register of both clocks is within 0.1 ns of release 2.0's arrival at
ss, tt and ff (run 174, worst +0.088 ns at ss).

12.6 RTL freeze
---------------

The RTL of release 2.1 is frozen at commit e3439af, which holds every measure that changes
RTL (M1). Its placement (run 145) has setup WNS +0.267 ns and TNS 0 at ss with ideal clocks,
scan flops, clock gates, 5% derates and 0.4 ns of uncertainty, within the 0.5 ns that the plan
sets for the freeze, and every testbench run passes at 10 ns. A later change of the RTL needs
a reason from a report, a review or a failing test, and is listed here. None has followed.

12.7 Margins and their causes
-----------------------------

Release 2.1 spent margin against release 2.0. A release that would win it back was reviewed and
not planned (design review, section 16), so release 2.1 stays the product, and its margins
are recorded with their causes (record "Runs 178 to 181: release 2.1's margins, hot gcells and
spare tracks"). The table gives each margin and its cause.

============================================  ===========  ===========  =========================================
Margin at ss                                  Release 2.0  Release 2.1  Cause
============================================  ===========  ===========  =========================================
Setup, functional, worst                      +0.737 ns    +0.450 ns    Data delay: the tree stage's setup
                                                                        repair leaves the accumulator's squares
                                                                        with smaller cells (run 171's layout,
                                                                        same netlist and placement: +0.644 ns)
Synchronized symbol reset to the              +1.337 ns    +0.502 ns    Data delay: the reset net's buffers and
accumulator's gate enable                                               the enable tree to the gate's 33 copies
Transform                                     +0.857 ns    +0.546 ns    Data delay: ``fa_1`` where run 171 kept
                                                                        ``fa_2``
``result_ready`` to the output gate's enable  +0.890 ns    +0.598 ns    Data delay; capture pinned by the
                                                                        port-register arrival, launch by the
                                                                        port budget
Reset port in scan shift, 10 ns bound         +2.519 ns    +1.103 ns    The reset cone of the second row, and
                                                                        the synchronizer placed 400 um south
Global route over the cut capacity            28 by 2      116 by 3     Accumulator and peak search data at the
                                                                        accumulator's read faces, from the
                                                                        squares' placement; no clock net
Port-register arrival against release 2.0     reference    +0.088 ns    The port-register leaves of the tree
                                                                        (section 12.5), 0.012 ns inside 0.1 ns
============================================  ===========  ===========  =========================================

Every setup class is a data loss: the clock arrivals at both ends stay within 0.03 ns of the
same paths on run 171's layout. The tree stage's setup repair aims at no margin beyond a small
allowance for the wires to come, so each class keeps what the repair happens to leave. Held to
a setup margin of 0.6 ns at the tree and global route stages, in a trial on a copy of release
2.1's build (run 181), it gave +0.876 ns at ss with the port-register arrival, power and area
of release 2.1, the global route at 120 edges by 3, the flow's gate, and the skew at 0.670 ns
in sign-off's figure against 0.551 ns; its whole sign-off run passed every check but the one
that holds it to release 2.1's recorded figures. That setting is the fix
for a later release, which must close and sign off on its own.

Ten of the sixteen spare sets have fewer tracks free over their whole window than rewiring one
gate needs (integration notes, section 7.1), among them two of the three sets in the
accumulator read channel next to the global route's hot gcells. Counted from one side to the
set's edge, every set has more than the minimum.

13 Release 2.2, the block version in the ID register
=====================================================

13.1 Scope
----------

Release 2.2 is release 2.1 with one functional fix, made in metal only, so that the ID
register gives the release number. The function, the port cycles, the 100 MHz grade with every limit of
section 11, the power goal of section 12 and the drop-in for release 2.0, and so for release
1.1, are release 2.1's. Release 2.1's RTL, testbench, constraints, flow and sign-off
configuration stay as they are, so its database is still rebuilt from them. The RTL and
testbench change is the patch ``eco/eco2.patch``, which the build applies to a copy, and the
layout change is one scripted stage on release 2.1's final database. The sign-off
configuration of release 2.2 is ``fidenza_acq_100mhz_lp_eco2``, which includes the locked
limits of release 2.1.

13.2 The fault
--------------

The ID register (address 0x00) reads 0x46444101 in releases 1.0 to 2.1. Its bits 7 to 0 are
the block's version, yet two releases changed what software sees and the value stayed the
same. Release 1.1 changed the configuration load (section 8), so that a load takes three more
symbol cycles and a load that a reset of the APB domain alone cuts is never committed. Release 2.0
sends each estimate record two cycles later than release 1.1 (section 11.4). A driver
therefore cannot tell whether the part under it has release 1.1's load or release 2.0's
record timing. The fault was found by reading the register map (fidenza_acq Interface,
section 4.1) against the release records.

In the failing case, software reads the ID of a release 2.1 part and gets 0x46444101, the
value of a release 1.0 part. Parts already built keep that value, so the fix serves release
2.2 and later. Software that reads 0x01 must assume release 1.0's behaviour on a reset of
the APB domain alone, and the interface document lists the value of each release
(fidenza_acq Interface, section 4.1).

13.3 Encoding
-------------

ID[31:8] keeps the block code 0x464441 (ASCII "FDA"). ID[7:4] gives the release's major number
and ID[3:0] its minor number, so release 2.2 reads 0x46444122. From 0x01 to 0x22 three bits
move, bit 0 from 1 to 0 and bits 1 and 5 from 0 to 1. Read data is registered, so the change lies in the
next state of ``apb_prdata[0]``, ``apb_prdata[1]`` and ``apb_prdata[5]`` when the ID is read,
and nowhere else. No register, crossing or scan chain is added.

The patch changes ``BLOCK_ID`` in ``apb_registers`` and the expected ID of the two testbenches
that read it, ``fidenza_acq_tb`` and ``status_latency_tb``. The testbench stays locked in its
release 2.1 form. Its patched copy, which the bench of release 2.2 runs, differs from it in the
expected ID alone, and the reference model does not hold the ID. Sign-off's equivalence
compares the netlist of the ECO layout with a synthesis of the patched RTL, and the IHP
reference is synthesized from the patched RTL for both port measurements.

13.4 Why metal only
-------------------

Release 2.1's base layers stand. Its placement holds 240 spare cells in 16 sets, placed for a
later change in metal only (integration notes, section 7.1), and the fix needs three spare gates
and a tie connection. A change in metal only keeps every cell, its place and its size, the
clock tree, the scan chains and the fill, so release 2.1's timing, power and clock arrival
carry over to every path that no changed net touches. No timing or power change is sought. A
rebuild from the patched RTL would synthesize and place the block anew, and would have to win
the power goal, the port-register arrival and every margin of release 2.1 again.

Synthesis folded the ID constant into the read multiplexer and into the input logic of the
read data registers, so bits 1 and 5 have no ID term in release 2.1's netlist to reconnect.
The new terms are built from spare gates. No diode or buffer can be added, so each new net
must meet the antenna rule, slew and capacitance as it is routed.

13.5 Frozen set and goals
-------------------------

The sign-off configuration adds a [frozen] table that compares the ECO layout with release
2.1's final DEF. The table gives the items that it keeps and the goals on its figures, which
come from the ECO plan.

==============  ====  ==============================================================
Item            Kind  Held or goal
==============  ====  ==============================================================
base_layers     Keep  The same cells in the same places, fill included
ports           Keep  The same ports
pins            Keep  The same pin shapes
pin_order       Keep  The same edge and order of the pins
outline         Keep  The same die and core
clock_tree      Keep  The same clock cells, places and sinks
cells_added     Goal  0
cells_removed   Goal  0
cells_moved     Goal  0
cells_resized   Goal  0
nets_rerouted   Goal  Exactly 7, the nets of section 13.8
==============  ====  ==============================================================

The router moves neighbouring nets and clock trunks on a routed database whatever their wire
type, and release 1.1's ECO rerouted 271 nets beyond the 416 that its stage routed (record
"Runs 116 to 128: release 1.1, ECO 1"). The clock tree item compares cells, places and sinks,
not wires. The stage therefore routes in a scratch session read from the DEF, in which every
other net is held as special wiring, routes only the planned nets, and splices their wiring
into the patched DEF, which becomes the ECO database. The planned nets may use met1 to met4;
they are held to met1 to met3, because on met4, beside the APB clock trunks, their coupling
added 9 ps at ss to the APB port registers' clock arrival (run 183). Before sign-off, a
comparison of the two DEFs must show that only the planned nets changed their connections or
wiring and that no clock net's wiring changed.

13.6 Targets
------------

A path through a net whose connections, load or wiring changed counts as a changed path. The
table gives the targets of release 2.2 on the ECO layout.

========================================  =======================================================
Target                                    Limit
========================================  =======================================================
Setup and hold                            0 ns or better in both modes at every corner
Changed paths                             At least 1.0 ns of setup at ss, and hold met at ff
Every other path                          At most 0.02 ns of slack lost against release 2.1 at
                                          any corner
Power and locked limits                   The goal of at most 185 mW on the locked workload, and
                                          every locked limit of the grade, as for release 2.1
Outline, pins and met5 supply shapes      Equal to release 2.1's
Port registers' clock arrival             Within 0.1 ns of release 2.0's at ss, tt and ff
========================================  =======================================================

In release 2.1 the D pins of ``apb_prdata`` keep at least 5.2 ns of setup at ss (run 177),
so the changed paths start far above their target. The port registers' clock arrival keeps
only 0.012 ns (symbol clock) and 0.029 ns (APB clock) of its 0.1 ns at ss (integration notes,
section 8.1), so no clock wire may move. The locked limits, the drop-in items and the arrival
are pass or fail. Any other target that three different, well-founded attempts miss is listed
as pending with its best figure and cause, and release 2.2 is then not signed off. The same
holds if no spare set can be reached with a clean route. In either case release 2.1 stays the
product. The figures of the ECO layout against these targets are given in the record
"Release 2.2: the ID register's version in metal", whose first section is the ECO plan,
written before the first ECO run.

13.7 Spare set and cells
------------------------

The APB registers sit at the north end of the store read channel (section 9.2). Measured from
the centre of each set on release 2.1's final layout (run 177), the spare set
``spare_store_read_2``, centred at x 638 um and y 1,278 um, lies within 190 um of every cell
that it joins, and the next nearest sets, ``spare_write_middle_2``, ``spare_correlator_3`` and
``spare_store_read_1``, lie at least 490 um from them. Distance decides, because every new
wire loads a driver that cannot be resized and no buffer can be added. The set fails the strict
free-track count of integration notes, section 7.1, with 3 free met2 V tracks where one
rewired gate needs 4. It is still the best of the three store read sets on that count (9 met3
H tracks free), and 33 met2 V and 30 met3 H tracks reach it from one side.

The table gives the cells of the set that are used. Every other spare of the 16 sets stays
tied, with its output open.

=================================  ==========================================================
Cell                               Use
=================================  ==========================================================
``spare_store_read_2_5_inv_2``     NOT ``net3092``, for bit 1's term
``spare_store_read_2_3_nor2_2``    Bit 1's term, ``net3092`` AND NOT(ID decode)
``spare_store_read_2_9_mux2_2``    Bit 5's term, ``u_apb_registers._0057_`` AND NOT(ID
                                   decode), with A1 left on the tie-low net
``spare_store_read_2_tie``         Its low output takes bit 0's ID input in place of the ID
                                   decode
=================================  ==========================================================

13.8 Edits
----------

The read strobe of ``apb_registers`` is ``u_apb_registers._0036_``. Each read bit ends in an
AOI gate that takes the strobe's complement on B1, so its output is 0 outside a read and the
new terms need the ID decode alone. The ID decode without the strobe is ``net6736``, driven by
a ``buf_2``. It feeds bit 0's ID term on B1 of ``u_apb_registers._0384_``, the ID terms of bits
8 and 14, and a NAND with the strobe, ``u_apb_registers._0461_``, whose output
``u_apb_registers._0101_`` is NOT(ID read) for bits 18, 22, 25, 26 and 30. The netlist has no
ID term that feeds bits 0, 1 and 5 alone. Bit 1's final gate ``u_apb_registers._0403_`` then
sees ``net3092`` AND NOT(ID decode) on A2, and bit 5's ``u_apb_registers._0419_`` sees
``u_apb_registers._0057_`` AND NOT(ID decode) on A1, so an ID read gives 1 on both. Bit 0
loses its ID term, which is tied low at the set's tie cell instead. The table gives each
changed connection.

=================================  ====  ==========================  ==========================
Instance                           Pin   Release 2.1 net             Release 2.2 net
=================================  ====  ==========================  ==========================
``spare_store_read_2_5_inv_2``     A     ``spare_store_read_2_low``  ``net3092``
``spare_store_read_2_5_inv_2``     Y     none                        ``eco2_id_bit1_n``
``spare_store_read_2_3_nor2_2``    A     ``spare_store_read_2_low``  ``eco2_id_bit1_n``
``spare_store_read_2_3_nor2_2``    B     ``spare_store_read_2_low``  ``net6736``
``spare_store_read_2_3_nor2_2``    Y     none                        ``eco2_id_bit1``
``u_apb_registers._0403_``         A2    ``net3092``                 ``eco2_id_bit1``
``spare_store_read_2_9_mux2_2``    A0    ``spare_store_read_2_low``  ``u_apb_registers._0057_``
``spare_store_read_2_9_mux2_2``    S     ``spare_store_read_2_low``  ``net6736``
``spare_store_read_2_9_mux2_2``    X     none                        ``eco2_id_bit5``
``u_apb_registers._0419_``         A1    ``u_apb_registers._0057_``  ``eco2_id_bit5``
``u_apb_registers._0384_``         B1    ``net6736``                 ``spare_store_read_2_low``
=================================  ====  ==========================  ==========================

Seven nets change their connections and wiring: ``net3092``, ``net6736``,
``u_apb_registers._0057_``, ``spare_store_read_2_low`` and the new ``eco2_id_bit1_n``,
``eco2_id_bit1`` and ``eco2_id_bit5``. Every other net, the fill, the clock tree and the scan
chains are held. Every path through ``net6736`` counts as changed (section 13.6), so the paths
of bits 8, 14, 18, 22, 25, 26 and 30 are changed paths together with those of bits 0, 1 and 5.

This is the plan's second form. Its first form took NOT(ID read), ``u_apb_registers._0101_``,
into a spare AND for bit 1 and into the multiplexer's select for bit 5, and bit 5's A2,
``u_apb_registers._0058_``, into the multiplexer. Its layout (run 182) broke the slew limit of
0.75 ns at ss on both nets: 0.771 ns on ``u_apb_registers._0101_``, whose ``nand2_2`` then
drove 396 um of wire from loads 180 um north of the set, and 0.802 ns on
``u_apb_registers._0058_``, driven by an ``a22oi_1``. The second form takes the decode, whose
loads reach 120 um from the set, and bit 5's other input, driven by an ``a21oi_2`` 25 um from
the set (record "Release 2.2: the ID register's version in metal", section 2).

14 Releases 2.3 and 2.4, the status handshake across a reset of one domain
===========================================================================

14.1 Scope
----------

Release 2.3 is release 2.2 with the status handshake mended for a reset of the symbol domain
alone, and its ID reads 0x46444123. Release 2.4 is release 2.3 with the same handshake mended
for a reset of the APB domain alone, and its ID reads 0x46444124. The function, the port
cycles, the 100 MHz grade with every limit of section 11, the power goal of section 12 and the
drop-in for release 2.0, and so for release 1.1, are release 2.2's. The RTL and testbench
changes are the patches ``eco/release_2_3.patch`` and ``eco/release_2_4.patch``, which the
build applies in that order after ``eco/eco2.patch`` to a copy of release 2.1's sources, and
each copy is laid out anew by release 2.1's flow. The sign-off configurations are
``fidenza_acq_100mhz_lp_2_3`` and ``fidenza_acq_100mhz_lp_2_4``, which include the locked
limits of release 2.1. Release 2.1's and 2.2's sources, layouts and configurations stay as they
are.

14.2 The fault
--------------

Status returns by a toggle handshake with held data (section 8), and either domain may be
reset alone (fidenza_acq Interface, section 5.2). In releases 1.0 to 2.2 a reset of either
domain clears its own side of the handshake at once, while the other side keeps its toggle or
acknowledge and the contents of its synchronizer. Release 2.3 resets the APB side from either
domain, but its symbol side still follows the symbol domain's reset alone. A reset that comes
while a transfer is in flight can then leave the two sides one transfer apart:

- After a reset of the symbol domain alone the APB side sees two changes of the toggle, its
  own copy for the old one and a second copy for the fall.
- After a reset of the APB domain alone that ends before the symbol side has seen its
  acknowledge fall, which a symbol clock slower than the APB clock allows, the symbol side
  loads a new word on the acknowledge from before the reset, while the APB side takes the
  toggle that it had already copied as a new transfer.

The two sides then stay one transfer apart until both domains are reset together, and the
symbol side reloads the word at any phase of the APB copy, down to the same edge. In silicon
such a copy can take a mix of two words, or a metastable bit, into STATUS bits 3 to 31 and
SUPPRESSED.

14.3 The mend
-------------

Both sides' flops of the handshake are reset by either domain's reset, through
``u_status_sym_reset`` on ``sym_clk`` and ``u_status_reset`` on ``apb_pclk``, each fed by the
AND of ``sym_rst_n`` and ``apb_presetn`` (section 8). Either reset asserts both at once, so a
reset of either domain alone, of any width, clears both sides together. The symbol side leaves
reset at the second rising edge of ``sym_clk`` after both ports are high, and the APB side at
the second rising edge of ``apb_pclk``. Each side leaves reset idle and waits for the other.
The APB side sees the toggle low until the symbol side loads, and the symbol side, whose
acknowledge synchronizer resets to 1, loads the first word after the reset only once that
synchronizer shows the APB side's acknowledge low. The APB side copies the word at the third
APB edge after the load at the earliest. The status copy itself stays on the APB-domain reset,
so STATUS keeps the last word copied while the symbol domain alone is in reset, and reads 0
after an APB-domain reset until the first transfer. ``test_mode`` bypasses both synchronizers
like the other three, and their flops are scan flops.

The testbench ``status_reset_tb`` pulses one domain's reset alone while a transfer is in
flight, at offsets from a load of the word to past the return of its acknowledge, and
restarts both domains before each trial. It pulses ``sym_rst_n`` 1 to 5 ns wide with the APB
clock at 20.013 ns and 100 ns wide with it at 100.07 ns, against a symbol clock of 10 ns, and
``apb_presetn`` 1 and 20 ns wide with symbol clocks of 40 and 50 ns against an APB clock of
20.013 ns, so that the clocks drift against each other. It asserts at every APB copy that the
word was not reloaded in the two APB cycles before it and that the copy takes the word last
loaded, and that STATUS bits 3 to 31 and SUPPRESSED read the reset values and then current
words within the age bound of the interface document. ``make r24-status-reset`` runs it on
release 2.4's RTL, where it must pass, and on release 2.3's, where it must fail with spacing
misses after the APB-domain pulses alone.

14.4 Why new runs
-----------------

Each mend adds a reset synchronizer of two flops, an AND gate and a multiplexer, and moves the
reset pins of three flops. Each spare set of release 2.1 holds one flop with a reset, so the
two stages would come from two sets far apart and the clock tree would take two new sinks off
its leaves, outside the scan chains. Each copy is therefore synthesized, placed and routed
anew by release 2.1's flow, constraints and settings, and must win every target of release 2.2
again. The targets are release 2.2's (section 13.6) without the ECO's, and the port
measurements compare each new layout's netlist with an IHP synthesis of the same RTL. The
figures of the adopted layouts are in the records "Release 2.3: the status handshake across a
reset of the symbol domain" and "Release 2.4: the status handshake across a reset of the APB
domain".

Appendix A: Unit interfaces
===========================

All units in the symbol domain are clocked by ``sym_clk`` (through their own clock gate where
section 8 says so) and reset by the synchronized symbol reset. Signals are active high. A
pulse is one cycle long. Stage numbers are those of section 4.

A.1 sample_input
----------------

Registers ``sample_valid`` (reset 0), ``sample_i`` and ``sample_q`` at edge 1. Outputs
``symbol_valid``, ``symbol_i[3:0]`` and ``symbol_q[3:0]`` are the stage-1 valid and the
requantized codes (section 3.1) of the registered sample, with ``gain[1:0]`` static.

A.2 segment_correlator
----------------------

Parameter ``SEGMENT_INDEX``. Holds ``SEGMENT_LENGTH`` taps of 8 bits (``{q, i}`` codes),
shifted when ``shift_enable`` (the stage-1 valid) is high, behind its own ``clock_gate``.
``shift_in`` enters the slice's first tap and ``shift_out`` is its last tap. The adder tree
of section 3.3 runs every cycle in three register stages, so ``segment_i`` and ``segment_q``
(10-bit signed) at stage 5 belong to the tap contents of stage 2. No reset.

A.3 coarse_detector
-------------------

Delays the stage-1 valid to ``hypothesis_valid`` at stage 5. Computes the magnitudes at edge
6, the sum at edge 7 and ``detect_strobe`` at edge 8 (section 5.2), and the port copy
``port_strobe`` at the same edge (section 11.4). ``detector_enable`` is
sampled with each hypothesis at stage 5 and travels with it. Inputs ``threshold[15:0]`` and
``pretrigger[7:0]`` are static while the engine runs.

A.4 capture_control
-------------------

Sequences the engine (section 5). Outputs in the stage-5 cycle of a hypothesis:
``detector_enable``, ``store_write_enable`` and ``store_write_address[8:0]``
(``{bank, address}``), and ``field_valid``, ``field_first`` and ``field_last`` for the 450
SFFI hypotheses. Starts the frequency engine with the pulse ``window_start`` and holds
``window_bank``, ``window_offset[7:0]``, ``window_first`` and ``window_last`` stable until the
next pulse. Takes ``bank_release`` from fft16, ``estimate_valid`` with ``peak_position`` from
peak_search and ``format_valid`` from the despreader. ``record_enable`` is low while the engine
stops. ``engine_idle`` is high only in the idle state with no window in processing.
``engine_state[2:0]`` is 0 idle, 1 search, 2 capture of window 0, 3 later windows,
4 waiting for the estimate, 5 format, 6 stopping. ``acquisition_number[7:0]`` increments when
a capture starts. ``suppressed_count[15:0]`` is section 5.2's count.

A.5 segment_store
-----------------

Takes the stage-5 segment sums with ``write_enable`` and ``write_address`` in the same cycle,
registers the store words (section 3.5) at edge 6 and writes them to the four macros.
``read_enable`` and ``read_address`` reach all four macros, and ``read_data[m]`` is the word of
macro ``m`` two cycles later.

A.6 fft16
---------

After ``window_start`` it reads positions 0 to 255 in order, one every four cycles, at
``{window_bank, window_offset + position}`` from a register, and releases the bank with ``bank_release`` once
the last word has arrived. It outputs four beats for each position, in position order, with
``bins_valid``, ``bins_position``, ``bins_phase`` (``t``, 0 to 3 on consecutive cycles),
``bins_first`` and ``bins_last`` (the window's flags) and ``bin_re[i]``, ``bin_im[i]``
(13-bit signed) for bin ``t + 4i``.

A.7 energy_accumulator
----------------------

Computes the energies of each beat, accumulates them (section 3.7) in macro ``i`` at address
``{position, t[1]}``, half ``t[0]``, and outputs the accumulated values as beats with
``energy_valid``, ``energy_position``, ``energy_phase``, ``energy_last`` (the beat belongs to
the last window) and ``energy[i]``. ``energy_saturated`` is high with a beat in which any value
is 65,535. After the last beat of a window the accumulator serves single reads:
``fetch_enable`` with ``fetch_position`` and ``fetch_bin`` returns ``fetch_data`` with
``fetch_data_valid`` some cycles later. A fetch sees every write of the last window.

A.8 peak_search
---------------

Follows section 3.8 on the beats with ``energy_last``, then fetches the four neighbours and
divides. Pulses ``estimate_valid`` and holds until the next estimate: ``peak_position``,
``peak_bin``, ``timing_offset`` (9-bit signed, ``p - P``), ``timing_fraction``,
``frequency_fraction`` (8-bit signed, units of 1/128), ``peak_energy`` and
``estimate_flags`` (bit 0 window edge, bit 1 timing flat, bit 2 frequency flat, bit 3 any
value of the last window at 65,535).

A.9 format_despreader
---------------------

Delays the stage-1 symbol by four registers to stage 5 (the first of them loads on a valid
symbol, like tap 0), so that ``field_valid`` marks SFFI symbols in the same cycle. The sums
restart on ``field_first``. Derotates and correlates (section 3.9), and after
``field_last`` pulses ``format_valid`` with ``format_index[3:0]``, ``format_metric[15:0]`` and
``runner_up_metric[15:0]``. The NCO increment is computed from ``peak_bin``,
``frequency_fraction`` and ``frequency_flat``, which are static during the field.

A.10 result_stream
------------------

Formats the estimate and format records of the interface document and queues them in a
two-entry buffer. A record that finds the buffer full is dropped and counted. Records are
taken only while ``record_enable`` is high. ``records_sent`` and ``records_dropped`` are 8-bit
wrapping counts. The head of the buffer is the output register (section 11.4).

A.11 apb_registers
------------------

Holds the APB registers, the four-phase load handshake and the status crossing of the
interface document. A load copies the configuration in its first symbol cycle and commits it
three cycles later, unless the APB-domain reset, synchronized from ``apb_reset_sym_n``, has
been seen since (section 8). It also takes ``status_sym_reset_n`` and ``status_reset_n``,
which reset the symbol and APB sides of the status handshake (section 8). Its symbol-side outputs are ``engine_run`` and the configuration copies
``config_threshold``, ``config_pretrigger`` (clamped to 2 to 253), ``config_superframe_length``
(at least 3,072), ``config_accumulation_count`` (1 to 16) and ``config_gain``, all static while
``engine_run`` is high.
