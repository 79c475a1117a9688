==============================================
Run 126: worst timing paths of release 1.1
==============================================

1. Source
=========

The tables were read from the whole sign-off run of the ECO configuration
in run 126, the release build of release 1.1, whose layout is the final
DEF of the ECO stage (SHA-256 ``f28c01c252b8...``). As for release 1.0
(record of the worst timing paths of run 114), every endpoint was timed
again on that run's inputs (the DEF, sign-off's extracted SPEF of each
corner, the kit's Liberty views, the run-time SRAM view of the layout and
the constraints of each mode, with propagated clocks, on-chip variation
and the recovery, removal and clock-gating checks) by the path table
script (``flow/path_table.tcl``), which keeps the worst path of each pair
of units. Its worst slacks equal sign-off's: setup +1.411 ns at ss in func
and +3.047 ns in shift, hold +0.039 ns at ff in both modes. The same
script on run 126's release 1.0 layout gave the figures of the release 1.0
tables again (+1.464, +4.024 and +0.040 ns). A unit is the module instance
that holds the register or pin, and ``port`` stands for a block port.
Every figure on an SRAM path rests on the macro's typical-only view and is
an estimate.

2. Setup at ss, 1.60 V, 100 C
=============================

In functional mode the six worst pairs of units are the following. The
last column gives the slack of the same pair in release 1.0.

===  ==============================  ==============================  =======  =======  =============================
Row  Start (unit)                    End (unit)                      Slack    1.0      Limit
===  ==============================  ==============================  =======  =======  =============================
1    ``folded_re[1][2]``             ``g_twiddle[1].re_cos[17]``     +1.411   +1.464   Adder chain of the twiddle
     (u_fft16)                       (u_fft16)                                         product
2    ``square_re[1][2]``             ``scaled[1][14]``               +1.665   +1.685   Adder chain of the energy
     (u_energy_accumulator)          (u_energy_accumulator)                            sum and its scaling
3    ``phase[1]``                    ``phase[15]``                   +1.694   +1.693   Ripple carry of the phase
     (u_format_despreader)           (u_format_despreader)                             accumulator
4    ``state[2]``                    ``denominator[16]``             +1.720   +1.719   State decode and adder
     (u_peak_search)                 (u_peak_search)                                   chain of the denominator
5    ``configured``                  ``phase[0]``                    +1.901   +2.016   Control cone between two
     (u_apb_registers)               (u_capture_control)                               units
6    ``frame_position[0]``           ``frame_position[10]``          +1.982            Carry of the frame position
     (u_capture_control)             (u_capture_control)                               counter
===  ==============================  ==============================  =======  =======  =============================

The ECO changed no cell on rows 1 to 4 and 6. Row 1 lost 0.053 ns: the
clock reaches its launch register 0.030 ns later and its capture register
0.017 ns later, and its data path takes 0.039 ns more. The stage-by-stage
comparison of the two reports shows 5 to 9 ps more on a few cells of the
path and of the clock tree (the trunk's drop into the store-read column
among them), none of which the ECO changed; the loads and wires around
them after the incremental route were not traced further. Row 2 is the worst path of the same pair of units
as release 1.0's row 2, now through the square's adders into the scaled
energy (release 1.0's row, ``beat_re`` to ``square_re``, lies behind it).
Row 5 starts at ``configured``, whose next state the ECO changed: the
register kept its cell and place, but the leaf that clocks it took the new
registers of the configuration load (slew 0.112 to 0.141 ns, arrival
0.055 ns later) and its output net was rerouted (0.013 to 0.016 pF), 0.135
ns in all. The worst path that starts or ends in a register of the ECO's
new logic has +6.265 ns: from ``u_apb_running_sync`` through the copy
enable into ``config_accumulation_count[0]`` (u_apb_registers).

In shift mode the reset port starts every path below +8.0 ns, so the table
gives three of those and then the worst paths of a second run that leaves
out the reset ports.

===  ==============================  ==============================  =======  =======  =============================
Row  Start (unit)                    End (unit)                      Slack    1.0      Limit
===  ==============================  ==============================  =======  =======  =============================
1    ``sym_rst_n`` (port)            ``u_cell_93`` enable            +3.047   +4.024   Reset bound of 10 ns
                                     (u_energy_accumulator.
                                     u_clock_gate)
2    ``sym_rst_n`` (port)            ``u_cell_54`` enable            +3.325   +4.308   Reset bound of 10 ns
                                     (u_fft16.u_clock_gate)
3    ``sym_rst_n`` (port)            ``u_cell_23`` enable            +4.022   +4.986   Reset bound of 10 ns
                                     (u_format_despreader.
                                     u_field_gate)
4    ``accumulation[1]``             ``config_accumulation_count``   +8.097   +8.925   APB to symbol crossing
     (u_apb_registers)               ``[2]`` (u_apb_registers)                         bound of 13.333 ns
5    ``apb_settled``                 ``u_stage0``                    +10.133           Symbol to APB crossing
     (u_apb_registers)               (u_apb_registers.                                 bound of 13.333 ns
                                     u_settled_sync)
6    ``request``                     ``u_stage0``                    +11.760  +11.796  APB to symbol crossing
     (u_apb_registers)               (u_apb_registers.                                 bound of 13.333 ns
                                     u_request_sync)
===  ==============================  ==============================  =======  =======  =============================

Rows 1 to 3 lost about 0.97 ns each, all ahead of the clock gates: the
symbol domain's reset now also reaches the ECO's new registers, so the ECO
stage's repair of the changed nets put three buffers
(``load_slew9541``, ``load_slew9542``, ``load_slew9602``) between the
synchronizer's bypass multiplexer and the reset tree of release 1.0, which
they now feed. The path into the accumulator's clock gate takes 6.59 ns
of its 10 ns bound. Row 4 now reaches release 1.0's clamp logic of the
accumulation count through two cells of the ECO's copy of the changed
register's fan-in cone and four repair buffers of the ECO stage. Row 5 is
the settled level of the ECO. As in release
1.0, sign-off's slack list also takes an antenna diode on the reset net
(``ANTENNA_320``) as an endpoint of the reset bound, at +3.413 ns, which
the table leaves out.

3. Hold at ff, 1.95 V, -40 C
============================

The two modes give the same hold paths, apart from the removal checks of
row 4, which shift mode does not time because the reset synchronizers are
bypassed.

===  ==============================  ==============================  =======  =========  =======  ======================
Row  Start (unit)                    End (unit)                      func     shift      1.0      Limit
===  ==============================  ==============================  =======  =========  =======  ======================
1    ``scan_in[0]`` (port)           ``tap[11][3]`` scan input       +0.039   +0.039     +0.040   Scan input budget
                                     (g_slice[0].u_slice)
2    ``sample_q[2]`` (port)          ``port_q[2]``                   +0.057   +0.057     +0.058   Sample input budget
                                     (u_sample_input)
3    ``tap[21][1]``                  ``group_q[3][1]`` scan input    +0.106   +0.106     +0.106   Scan shift path, skew
     (g_slice[5].u_slice)            (g_slice[5].u_slice)                                         between leaves
4    ``u_stage1`` (u_apb_reset)      ``u_stage0`` removal            +0.172   not timed  +0.117   Reset release
                                     (u_apb_registers.
                                     u_settled_sync)
5    ``read_data[8]``                ``g_twiddle[3].re_cos[10]``     +0.125   +0.125     +0.125   Scan shift path, skew
     (u_segment_store.g_ram[2].      scan input (u_fft16)                                         between leaves
     u_ram)
6    ``sum_im[3][3]`` (u_fft16)      ``beat_im[3][3]``               +0.129   +0.129     +0.129   Skew between leaves
                                     (u_energy_accumulator)
===  ==============================  ==============================  =======  =========  =======  ======================

Rows 1 to 3, 5 and 6 are release 1.0's paths with its cells; rows 1 and 2
lose 1 ps. Row 4 is the release of the APB domain's reset, which
the ECO extended to the settled level's synchronizer and to the symbol
domain's copy of the reset; after the ECO its worst removal slack is
+0.172 ns against +0.117 ns, and release 1.0's row 4 endpoint
(``u_status_request_sync``) now reads +0.172 ns too. The worst hold path
into a register of the ECO's new logic, apart from row 4, has +0.204 ns,
between the two stages of ``u_apb_running_sync``.

4. Not covered
==============

The typical corner was not tabulated. Each endpoint contributes its worst
path only, so a second path into the same endpoint from another unit is
not listed even where it would be worse than a listed pair. The cause of
the changes on rows that the ECO did not touch was read from the path
reports of both layouts, stage by stage, for setup rows 1 and 5 and shift
rows 1 and 4 only.
