==============================================
Run 114: worst timing paths of release 1.0
==============================================

1. Source
=========

The tables were read from the whole sign-off run of run 114, the release
build of commit 1d33bc3, whose layout is the final DEF of release 1.0
(SHA-256 caf17336...). Sign-off's own setup and hold reports list five
paths a group, so every endpoint was timed again on that run's inputs (the
DEF, its extracted SPEF of each corner, the kit's Liberty views and the
constraints of each mode, with propagated clocks, on-chip variation and the
recovery, removal and clock-gating checks) by the path table script
(``flow/path_table.tcl``), which keeps the worst path of each pair of units.
Its worst slacks equal sign-off's: setup +1.464 ns at ss in func and
+4.024 ns in shift, hold +0.040 ns at ff in both modes. A unit is the
module instance that holds the register or pin, and ``port`` stands for a
block port. Every figure on an SRAM path rests on the macro's typical-only
view and is an estimate.

2. Setup at ss, 1.60 V, 100 C
=============================

In functional mode the six worst pairs of units are the following.

===  ==============================  ==============================  =======  ===========================
Row  Start (unit)                    End (unit)                      Slack    Limit
===  ==============================  ==============================  =======  ===========================
1    ``folded_re[1][2]``             ``g_twiddle[1].re_cos[17]``     +1.464   Adder chain of the twiddle
     (u_fft16)                       (u_fft16)                                product
2    ``beat_re[3][7]``               ``square_re[3][19]``            +1.685   Adder chain of the squarer
     (u_energy_accumulator)          (u_energy_accumulator)
3    ``phase[1]``                    ``phase[15]``                   +1.693   Ripple carry of the phase
     (u_format_despreader)           (u_format_despreader)                    accumulator
4    ``state[2]``                    ``denominator[16]``             +1.719   State decode and adder
     (u_peak_search)                 (u_peak_search)                          chain of the denominator
5    ``configured``                  ``phase[0]``                    +2.016   Control cone between two
     (u_apb_registers)               (u_capture_control)                      units
6    ``magnitude[6][1]``             ``upper_sum[10]``               +2.068   Adder tree of the
     (u_coarse_detector)             (u_coarse_detector)                      magnitude sum
===  ==============================  ==============================  =======  ===========================

Rows 1 to 4 and 6 are carry chains inside one unit, where a full adder
passes its carry in about 0.75 ns at this corner (0.9 ns for fa_1). The
twiddle product spends 6.7 ns in seven fa_1 stages, the squarer 6.6 ns in
nine, the phase accumulator of the derotator 7.8 ns in ten, and the
magnitude sum 8.5 ns in ten. The interpolation denominator adds a state
decode that drives 18 loads (1.8 ns) to 6.1 ns in nine adders. Row 5 runs
from the symbol-side configured flag of the register bank through
``engine_run`` and 28 more cells of state decode into the capture control,
9.7 ns of logic with six nets of 0.10 to 0.15 pF between the two units. In
every row the capture clock arrives about 0.3 ns before the launch clock,
because the 5% derates act on the part of the tree that the two registers
do not share. The SRAM paths follow at +2.893 ns (the transform's read
address into ``addr1`` of store macro 2) and +3.555 ns (``dout1`` of store
macro 1 into its read register, half a cycle after the falling edge).

In shift mode the two reset ports start every path below +8.9 ns, so the
table gives three of those and then the worst paths of a second run that
leaves out the reset ports.

===  ==============================  ==============================  =======  ===========================
Row  Start (unit)                    End (unit)                      Slack    Limit
===  ==============================  ==============================  =======  ===========================
1    ``sym_rst_n`` (port)            ``u_cell_93`` enable            +4.024   Reset bound of 10 ns
                                     (u_energy_accumulator.
                                     u_clock_gate)
2    ``sym_rst_n`` (port)            ``u_cell_54`` enable            +4.308   Reset bound of 10 ns
                                     (u_fft16.u_clock_gate)
3    ``sym_rst_n`` (port)            ``symbol_valid`` recovery       +5.665   Reset bound of 10 ns
                                     (u_sample_input)
4    ``accumulation[0]``             ``config_accumulation_count``   +8.925   APB to symbol crossing
     (u_apb_registers)               ``[2]`` (u_apb_registers)                bound of 13.333 ns
5    ``status_toggle``               ``u_stage0``                    +11.794  Symbol to APB crossing
     (u_apb_registers)               (u_apb_registers.                        bound of 13.333 ns
                                     u_status_request_sync)
6    ``dout1[7]`` (u_segment_store.  ``read_data[7]``                +16.889  SRAM read after the
     g_ram[1].u_ram)                 (u_segment_store.g_ram[1].               falling edge
                                     u_ram)
===  ==============================  ==============================  =======  ===========================

With ``test_mode`` high the reset port passes the synchronizer's bypass to
every clock gate enable, which includes the reset, and to every register,
through up to 16 cells across the die, which take 5.6 ns to the
accumulator's gates and 4.8 ns to the input stage in the correlator column.
Row 4 passes the clamp logic of the accumulation count and a 0.12 pF net in
3.8 ns, and row 5 meets its synchronizer's first stage directly. Row 6
launches on the falling edge and keeps half of the 40 ns period. The scan
shift paths themselves keep +35.4 ns from register to register and +21.0 ns
from the ``scan_in`` ports, which have 16 ns of budget. Sign-off's slack
list also takes an antenna diode on the reset net (``ANTENNA_320``) as an
endpoint of the reset bound, at +4.390 ns, which the table leaves out.

3. Hold at ff, 1.95 V, -40 C
============================

The two modes give the same hold paths, apart from the removal check of
row 4, which shift mode does not time because the reset synchronizers are
bypassed. Each row is the worst path of its kind. Paths of the same kinds
between other units lie among them, such as ``scan_in[3]`` at +0.109 ns and
the scan paths inside slices 0 to 4 at +0.111 to +0.124 ns.

===  ==============================  ==============================  =======  =========  ======================
Row  Start (unit)                    End (unit)                      func     shift      Limit
===  ==============================  ==============================  =======  =========  ======================
1    ``scan_in[0]`` (port)           ``tap[11][3]`` scan input       +0.040   +0.040     Scan input budget
                                     (g_slice[0].u_slice)
2    ``sample_q[2]`` (port)          ``port_q[2]``                   +0.058   +0.058     Sample input budget
                                     (u_sample_input)
3    ``tap[21][1]``                  ``group_q[3][1]`` scan input    +0.106   +0.106     Scan shift path, skew
     (g_slice[5].u_slice)            (g_slice[5].u_slice)                                between leaves
4    ``u_stage1`` (u_apb_reset)      ``u_stage1`` removal            +0.117   not timed  Reset release
                                     (u_apb_registers.
                                     u_status_request_sync)
5    ``read_data[8]``                ``g_twiddle[3].re_cos[10]``     +0.125   +0.125     Scan shift path, skew
     (u_segment_store.g_ram[2].      scan input (u_fft16)                                between leaves
     u_ram)
6    ``sum_im[3][3]`` (u_fft16)      ``beat_im[3][3]``               +0.129   +0.129     Skew between leaves
                                     (u_energy_accumulator)
===  ==============================  ==============================  =======  =========  ======================

Rows 1 and 2 are port budgets whose minimum input delay of 0 ns counts from
the register nearest the mean clock arrival (1.12 ns), while the capturing
leaves in the correlator column arrive 0.15 and 0.24 ns later. The
``scan_in`` path has one hold buffer and the ``sample_q`` path one delay
cell of 0.30 ns. Rows 3, 5 and 6 join two registers with no logic between
them, the first two through the scan input, and each capture leaf lies
0.19 to 0.22 ns behind its launch leaf, under another clock gate or tap.
Row 4 is the release of the APB reset through the bypass multiplexer into
a synchronizer's first stage, 0.39 ns against 0.225 ns of removal time and
0.1 ns of skew.

4. Not covered
==============

The typical corner was not tabulated. Each endpoint contributes its worst
path only, so a second path into the same endpoint from another unit is
not listed even where it would be worse than a listed pair.
