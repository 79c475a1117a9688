=====================================
fidenza_acq Port Table
=====================================

1 Wrappers
==========

fidenza_acq reaches the cells of a kit only through four wrappers. Each is written once for
sky130 and once for IHP SG13G2, with equal ports and equal cycle behaviour (fidenza_acq
Specification, section 2). The sky130 build is implemented to GDS, and the IHP build is the
synthesized reference. The standard cells come from sky130_fd_sc_hd and from sg13g2_stdcell.

The instances of each wrapper in release 2.1 are given in the table below, as counted in the
synthesized netlists of both kits.

==================  ===========  ==========================================================
Wrapper             Instances    Use
==================  ===========  ==========================================================
sram_512x32         8            Four in the segment store and four in the energy
                                 accumulator
clock_gate          32           One in each of the eight correlator slices, two in the
                                 format despreader, and one each in the transform, the
                                 energy accumulator, the peak search, the APB register
                                 bank and, from release 2.0, the record buffer's output
                                 register. From release 2.1, one for each port of the
                                 eight macros, eight in the segment store and eight in
                                 the energy accumulator, and one for the store's word
                                 registers
synchronizer        7            Handshake and status crossings in the APB register unit,
                                 three with ``RESET_VALUE = 1`` and two with
                                 ``RESET_VALUE = 0``, and the APB-domain reset level on
                                 ``sym_clk`` and the settled level on ``apb_pclk``, both
                                 with ``RESET_VALUE = 0``, which release 1.1 added
reset_synchronizer  3            Release of ``sym_rst_n`` on ``sym_clk`` and of
                                 ``apb_presetn`` on ``apb_pclk``, and the APB domain's
                                 synchronized reset on ``sym_clk``, which release 1.1 added
==================  ===========  ==========================================================

Release 1.1 used the wrappers above for its configuration load (fidenza_acq Interface,
section 5.2) and added no remap register, so the flop count of both kits rose from 6,003 to
6,012 (run 126). Release 2.0 adds 182 registers and one clock gate for its changes at 10 ns
(fidenza_acq Specification, section 11.4) and no remap register, so both kits count 6,194
flops with the same 64 listed remaps (run 142). Release 2.1 adds 17 clock gates and no
register (fidenza_acq Specification, section 12.4).

2 Memory wrapper
================

``sram_512x32`` holds one 512 x 32 macro, written on one port and read on the other, and a
read register on the read data. Its ports, their mapping on each kit, the tied pins, the
latency and every difference between the kits are given in the table below.

==================  ======================================  ======================================
Item                sky130                                  IHP SG13G2
==================  ======================================  ======================================
Macro               ``sky130_sram_2kbyte_1rw1r_32x512_8``,  ``RM_IHPSG13_2P_512x32_c2_bm_bist``,
                    one read-write and one read port        two read-write ports
Macro size (LEF)    683.1 x 416.54 um                       685.49 x 219.77 um
``clk``             the read register                       the read register
``write_clk``       ``clk0``                                ``A_CLK``
``read_clk``        ``clk1``                                ``B_CLK``
``write_enable``    ``csb0``, inverted                      ``A_MEN`` and ``A_WEN``
``write_address``   ``addr0``                               ``A_ADDR``
``write_data``      ``din0``                                ``A_DIN``
``read_enable``     ``csb1``, inverted                      ``B_MEN`` and ``B_REN``
``read_address``    ``addr1``                               ``B_ADDR``
``read_data``       Read register, loaded from ``dout1``    Read register, loaded from ``B_DOUT``
Write port ties     ``web0`` tied to 0, ``wmask0`` tied to  ``A_REN`` tied to 0, ``A_BM`` tied to
                    1111, so the byte mask is on            all ones, ``A_DLY`` tied to 1
Read port ties      None (port 1 has no other input)        ``B_WEN``, ``B_DIN`` and ``B_BM`` tied
                                                            to 0, ``B_DLY`` tied to 1
Test pins           None                                    Every ``A_BIST_*`` and ``B_BIST_*``
                                                            input tied to 0, so the functional
                                                            pins are selected
Open outputs        ``dout0``                               ``A_DOUT``
Write               Request sampled at the rising edge      Request sampled at the rising edge
Read latency        Request registered at edge ``a``,       Equal to sky130
                    ``read_data`` after edge ``a + 2``
Macro output        ``dout1`` is unknown after every edge   ``B_DOUT`` holds the last word read
                    without a read
``read_data`` hold  From the edge after a read until the    Equal to sky130
                    edge after the next read
Read data launch    Falling edge of ``clk1``, 0.38 to       Rising edge of ``B_CLK``, 6.62 ns at
                    0.53 ns in the typical view             1.08 V and 125 C (kit datasheet)
Read clock order    The read register's clock no later      An ordinary rising-edge path, timed
                    than ``clk1``, by at least 0.05 ns,     by static timing
                    checked by the clock report
Timing views        Typical only (1.8 V, 25 C), derated     Slow, typical and fast
                    by 10% early and late
Input slew limit    0.04 ns on ``addr0``, ``addr1`` and     0.5952 ns on the clocked inputs
                    ``wmask0``
Output load limit   27.56 fF on ``dout1``                   64 fF on ``B_DOUT``
Flops               33 (32 read data, one read flag)        33 (32 read data, one read flag)
==================  ======================================  ======================================

The read latency holds at the wrapper boundary on both kits. A request registered at edge
``a`` is sampled by the macro at edge ``a + 1``, and the read register loads the word at edge
``a + 2``. The IHP write port has ``A_REN`` tied to 0, so it never writes through. A word is
never read in the cycle in which it is written (fidenza_acq Specification, section 7), which
matters because the IHP macro has no conflict handling between its ports and the sky130 model
warns of such a collision.

The two macro models differ between reads. The sky130 model drives ``dout1`` unknown after
every rising edge and drives the word only after the falling edge of a read cycle, while the
IHP model holds the last word read on ``B_DOUT``. The wrapper hides this difference. A flag
registers ``read_enable``, and the read register loads only in the cycle after a read and
holds its value until the next one, so ``read_data`` is the same on both kits in every cycle.

On sky130 ``dout1`` is valid from the falling edge after a read until the next rising edge at
the macro, and the read register loads on that rising edge. Its clock must therefore arrive
no later than the macro's ``clk1`` at every corner, which static timing cannot see because the
timing view launches ``dout1`` from the falling edge only. In the layout each macro's read
registers have clock leaves of their own. From release 2.1 each ``clk1`` is driven by its
port's clock gate at the pin, hung on the read leaf nearest the pin for a store macro and on
the buffer that feeds the read leaves for an accumulator macro (fidenza_acq Specification,
sections 7, 9.4 and 12.5). The
clock report requires the latest arrival at every read register to be at least 0.05 ns before
the earliest arrival at ``clk1``. The IHP build is synthesized only, so it has no clock tree
and no such condition.

The sky130 figures of the macro rest on its typical-only view and are estimates, which the
constraints cover with a 10% derate on the macro's delays. The view's 0.04 ns slew limit on
the address and mask pins is met by no cell, so the layout holds those pins to 0.25 ns in a
run-time copy of the view, and the constraints hold them to the design-wide limit of 0.75 ns.

3 Clock gate
============

``clock_gate`` maps to the kit's integrated clock gate with a test enable. Both cells are of
the Liberty type ``latch_posedge_precontrol`` with the same state table. A latch, open while
``CLK`` is low, holds ``GATE`` or ``SCE``, and ``GCLK`` is ``CLK`` and that latch. The mapping
is given in the table below.

==================  ======================================  ======================================
Item                sky130                                  IHP SG13G2
==================  ======================================  ======================================
Cell                ``sky130_fd_sc_hd__sdlclkp_4``          ``sg13g2_slgcp_1``
Cell size (LEF)     8.28 x 2.72 um                          8.16 x 3.78 um
``clk``             ``CLK``                                 ``CLK``
``enable``          ``GATE``                                ``GATE``
``test_enable``     ``SCE``, driven by ``scan_en`` at       ``SCE``, driven by ``scan_en`` at
                    every instance                          every instance
``gated_clk``       ``GCLK``                                ``GCLK``
Ties                None                                    None
Latency             An enable that is high before a rising  Equal to sky130
                    edge passes that edge, so an enable
                    registered at edge ``a`` passes edge
                    ``a + 1``
Test enable         ``scan_en`` high passes every edge      Equal to sky130
Drive               Strength 4                              Strength 1, the only size of the
                                                            kit's gate with a test enable
Layout              Cloned to its registers by the clock    None, synthesized only
                    tree; a port gate stands at its
                    macro's clock pin
==================  ======================================  ======================================

The test enable of every instance is ``scan_en``. It is 0 in the ``func`` mode and 1 in the
``shift`` mode (fidenza_acq Specification, section 8), so every gated register shifts at every
scan clock edge whatever the gate's enable. Five of the instances (the APB register bank, the
transform, the energy accumulator, the peak search and the despreader's field gate) also hold
their gate open while their domain is in reset, so that registers with an asynchronous reset
behind them still see a clock edge during reset. The reset term is part of the enable that
each instance gives the wrapper, not of the wrapper itself.

4 Synchronizer
==============

``synchronizer`` is a two-flop level synchronizer whose stages are kit flops, so that
synthesis keeps them apart and unmerged. The parameter ``RESET_VALUE`` selects a reset or a
set variant. The mapping of both variants is given in the table below.

==================  ======================================  ======================================
Item                sky130                                  IHP SG13G2
==================  ======================================  ======================================
Reset variant       Two ``sky130_fd_sc_hd__dfrtp_1``        Two ``sg13g2_dfrbp_1``
Set variant         Two ``sky130_fd_sc_hd__dfstp_1``        Two ``sg13g2_sdfbbp_1``, a scan flop
                                                            with set and reset
Stage size (LEF)    9.20 x 2.72 um (reset),                 13.92 x 3.78 um (reset),
                    9.66 x 2.72 um (set)                    16.8 x 3.78 um (set)
``clk``             ``CLK`` of both stages                  ``CLK`` of both stages
``reset_n``         ``RESET_B`` (reset variant) or          ``RESET_B`` (reset variant) or
                    ``SET_B`` (set variant) of both         ``SET_B`` (set variant) of both
                    stages                                  stages
``data_in``         ``D`` of the first stage                ``D`` of the first stage
``data_out``        ``Q`` of the second stage               ``Q`` of the second stage
Ties                None                                    ``Q_N`` of both stages open, and in
                                                            the set variant ``SCD`` and ``SCE``
                                                            tied to 0 and ``RESET_B`` tied to 1
Latency             Two rising edges of ``clk``, three      Equal to sky130
                    while the first stage resolves
Reset               ``data_out`` is ``RESET_VALUE`` at      Equal to sky130
                    once while ``reset_n`` is low
Flop count class    Synchronizer reset or set               Synchronizer reset, or synchronizer
                                                            scan set (section 6)
==================  ======================================  ======================================

IHP SG13G2 has no flop with a set alone. Its flops with an asynchronous control are
``sg13g2_dfrbp``, ``sg13g2_dfrbpq``, ``sg13g2_sdfrbp`` and ``sg13g2_sdfrbpq``, all with a reset,
and ``sg13g2_sdfbbp_1`` with both set and reset. The set variant is therefore built from
``sg13g2_sdfbbp_1`` with its scan input and its reset held off, which gives the function of
the sky130 set flop. The flop count sees this cell as a scan flop with a set and lists its six
stages as remaps. The latency of two periods, or three while the first flop resolves, enters
the handshake delays of the fidenza_acq Interface, section 5.3.

5 Reset synchronizer
====================

``reset_synchronizer`` asserts its output at once and releases it on the clock, with a bypass
for test. It is built from two flops and a multiplexer of the kit, mapped as given in the
table below.

==================  ======================================  ======================================
Item                sky130                                  IHP SG13G2
==================  ======================================  ======================================
Cells               Two ``sky130_fd_sc_hd__dfrtp_1`` and    Two ``sg13g2_dfrbp_1`` and one
                    one ``sky130_fd_sc_hd__mux2_1``         ``sg13g2_mux2_1``
``clk``             ``CLK`` of both stages                  ``CLK`` of both stages
``reset_in_n``      ``RESET_B`` of both stages and ``A1``   ``RESET_B`` of both stages and ``A1``
                    of the multiplexer                      of the multiplexer
``test_mode``       ``S`` of the multiplexer                ``S`` of the multiplexer
``reset_out_n``     ``X`` of the multiplexer                ``X`` of the multiplexer
Ties                ``D`` of the first stage tied to 1      ``D`` of the first stage tied to 1,
                                                            ``Q_N`` of both stages open
Assertion           At once while ``reset_in_n`` is low,    Equal to sky130
                    without a clock
Release             At the second rising edge of ``clk``    Equal to sky130
                    after ``reset_in_n`` rises, or the
                    third while the first stage resolves
Test bypass         ``test_mode`` high gives                Equal to sky130
                    ``reset_out_n = reset_in_n``
==================  ======================================  ======================================

The two kits give the same function, and the flop count classes both stages as synchronizer
reset flops on each kit. In the ``func`` mode ``test_mode`` is 0 and the domain leaves reset
through the two stages, which the fidenza_acq Interface, sections 4.2 and 5.2, counts as the
wait states and lost samples after a reset. In the ``shift`` mode ``test_mode`` is 1 and the
multiplexer passes the reset port straight through, so that scan controls the reset pins from
the port in every cycle (fidenza_acq Specification, section 8).

6 Remap registers of the flop count
===================================

The flop counts of the two netlists match apart from a listed set of remap registers. The list
is the flop count's own, and ``make flop-count`` checks both synthesized netlists against it.
Each entry gives a pattern of register names, the class on each kit, the number of registers
and the reason, as in the table below.

=======================  ================  ================  =====  ===================================
Pattern                  sky130 class      IHP class         Count  Reason
=======================  ================  ================  =====  ===================================
``*.g_set.u_stage[01]``  Synchronizer set  Synchronizer      6      SG13G2 has no flop with a set
                                           scan set                 alone, so the set variant of the
                                                                    synchronizer is a scan flop with
                                                                    set and reset, its scan input and
                                                                    reset held off (section 4)
``u_apb_registers.*``    Logic set         Logic reset       58     SG13G2 has no flop with a set
                                                                    alone, so synthesis keeps a
                                                                    register that resets to 1 in a
                                                                    reset flop that holds its
                                                                    complement
=======================  ================  ================  =====  ===================================

On the netlists of release 2.0 ``make flop-count`` reports 6,194 flops on each kit and 64
registers mapped differently, all of them listed (run 142). The counts by class are given in
the table below.

==========================  ======  ======
Class                       sky130  IHP
==========================  ======  ======
Logic plain                 5,500   5,500
Logic reset                 352     410
Logic set                   58      0
Memory plain                264     264
Synchronizer reset          14      14
Synchronizer scan set       0       6
Synchronizer set            6       0
Total                       6,194   6,194
==========================  ======  ======

The registers that the two patterns match in that run are listed in the table below, with the
bits of a vector on one line.

===================================  ====================================  =====================
Register                             Bits                                  Pattern
===================================  ====================================  =====================
``u_acknowledge_sync.g_set``         Stages 0 and 1                        ``*.g_set.u_stage[01]``
``u_request_sync.g_set``             Stages 0 and 1                        ``*.g_set.u_stage[01]``
``u_status_acknowledge_sync.g_set``  Stages 0 and 1                        ``*.g_set.u_stage[01]``
``accumulation``                     0 and 1                               ``u_apb_registers.*``
``config_accumulation_count``        2                                     ``u_apb_registers.*``
``config_pretrigger``                7                                     ``u_apb_registers.*``
``config_superframe_length``         2, 3, 4, 5, 7, 11, 12, 14, 16 and 19  ``u_apb_registers.*``
``config_threshold``                 0 to 15                               ``u_apb_registers.*``
``load_acknowledge``                 Single bit                            ``u_apb_registers.*``
``pretrigger``                       7                                     ``u_apb_registers.*``
``superframe_length``                2, 3, 4, 5, 7, 11, 12, 14, 16 and 19  ``u_apb_registers.*``
``threshold``                        0 to 15                               ``u_apb_registers.*``
===================================  ====================================  =====================

Every register in the table stands in ``u_apb_registers``.
