# fidenza_acq

fidenza_acq is the DVB-S2X superframe header acquisition engine of a regenerative payload
demodulator. It correlates the incoming symbol stream against the start-of-superframe field
in eight segments over a 240-symbol delay line, raises a fixed-latency coarse strobe, captures
a 256-hypothesis window, estimates timing and carrier frequency with a 16-point transform
accumulated over several superframes, reads the format indicator of the next superframe and
sends the results on a 64-bit valid/ready stream. It is configured over APB3. This repository
holds the sky130 build (sky130_fd_sc_hd, eight 512x32 SRAMs, 75 MHz at ss, 1.60 V, 100 C) and
the IHP SG13G2 reference synthesis from the same RTL.

![Routed layout, 2,267.3 x 1,618.4 um](doc/images/fidenza_acq_layout.png)

The picture is drawn by `make final` (flow/layout_image.tcl) from the final DEF of run 73.

## Status

The whole run of the installed `signoff` command on the layout of run 73, from a clean
checkout of commit a0b2ecd (run 74), ends in `SIGNOFF PASS fidenza_acq: 29 passed`, and the
own checks (clock skew, insertion and SRAM read-clock order, port comparison, flop count, scan
shift, reset X check, floorplan check) pass on the same layout and netlists, each also seen to
fail on its planted bad input. Nothing stands in `signoff/pending`. The block is flat, so its
flat timing is the sign-off timing. `make signoff` runs the own checks and the whole sign-off
run after a build from a clean checkout; run 74 ran the sign-off command alone, after the own
checks had been run one by one.

**RTL freeze** is declared at commit cb744a5, the last change to `rtl/`. At freeze the netlist
has 19,605 cells and 6,006 flops after synthesis (242,000 um2 of standard cells) and
332,610 um2 of standard cells at the floorplan with scan flops and taps. The size that gives
45% utilization by the plan's measure needs about 740,000 um2 of free core, and the macro
arrangement needs 2,267.3 um of width, so the arrangement sets the outline at
2,267.3 x 1,618.4 um (1.40:1, 3.669 mm2). Later RTL changes need a reason from a report, a
review or a failing test. Two such changes followed, each from a case of the second review of
the plan that failed on the design (design review, section 5): the strobe hold-off is four
hypotheses, and a disable discards a window in capture. With them synthesis gives 19,505 cells
and 6,001 flops, and the outline is unchanged.

Open items, none of which fails a check:

- The reference and payload scrambler sequences and the SFFI code construction of
  EN 302 307-2, Annex E, stand in from a stated construction (specification, section 10,
  items O1 and O2).
- The configuration copy after an enable at once followed by a disable rests on the clock
  ratio, with 13 ns of margin (item O3).
- The clock skew of the symbol domain has 31 ps left against 0.7 ns at the slow corner,
  because the SRAM read registers are clocked early on purpose, and the read clock order has
  10 ps left against its 0.05 ns limit at the fast corner (design review, S4). Two delay
  cells on trunk nets drive nothing and stay, so that the trunk keeps its routes.
- Three mutants survive, each shown to change no output in zero-delay simulation (an early
  internal copy of the timing fraction, the configuration copy enable while idle, and the
  SRAM write clock inverted).
- Power, IR drop and every SRAM path rest on the SRAM's typical-only view and are estimates;
  DRC and LVS take the kit's SRAM as a black box; density rules were not checked.

## Targets

Each figure names the run that made it (run table in `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period at ss, 1.60 V, 100 C | 13.333 ns | setup slack +0.656 ns | sign-off, run 74 |
| Hold at ff, 1.95 V, -40 C | 0 ns | +0.092 ns | sign-off, run 74 |
| Setup and hold uncertainty | 0.4 and 0.05 ns | as limited, in both modes | sign-off sdc, run 74 |
| Skew, symbol domain, SRAM clock pins included | 0.7 ns | 0.669 ns (ss), 0.361 (tt), 0.234 (ff) | `make clock-report`, run 73 |
| Insertion delay, symbol domain | 3.5 ns | 3.317 ns (ss), 1.798 (tt), 1.190 (ff) | `make clock-report`, run 73 |
| SRAM read register clock ahead of its clk1 | 0.05 ns at least | -0.169 ns (ss), -0.093 (tt), -0.060 (ff) | `make clock-report`, run 73 |
| Static IR drop per rail, 12 mW per SRAM | 3% | 0.080% (estimate) | sign-off ir, run 74 |
| Strobe latency, fixed | 10 cycles | 8 cycles on every strobe, spread 0 | testbench, run 74 |
| Window processing | 2,500 cycles | 1,066 cycles | testbench workload run, run 74 |
| Starting utilization | 45% | 31.2% at placement; the macro arrangement sets the outline | `make check-floorplan`, run 57 |
| Cells | about 37,000 | 19,497 by sign-off's count (19,505 in the synthesis report) at SEGMENTS = 8 | run 74 |
| Ports: same output sequences on IHP and sky130 | identical | 585,573 cycles over all twelve runs, identical | `make port-compare PORT_RUNS=all`, run 57 netlists |
| Ports: flop counts | equal apart from listed remaps | 6,001 each, 62 listed remaps | `make flop-count`, run 57 netlists |

The power of the workload run is 152.3 mW (sign-off, run 74).

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`,
plus KLayout and OpenROAD for the GDS merge and the pictures. The sky130A and ihp-sg13g2 PDKs
are read from `$PDK_ROOT`.

    make ci          # the test command: function checks, flow through placement, equivalence
    make final       # every stage to the routed GDS
    make handoff     # GDS, LEF, Liberty and SPEF per corner, netlist and SDC
    make signoff     # every stage, the own checks and the whole sign-off run

`build/` holds everything that is built.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the kit wrappers |
| `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC by mode |
| `flow/` | One layout script per stage, floorplan figures, checks |
| `checks/` | Port comparison of the two netlists, flop count, scan shift |
| `signoff/` | Locked limits, sign-off configuration and the pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and run records |
| `tools/` | Tool calls, synthesis scripts and tool notes |
