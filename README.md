# fidenza_acq

fidenza_acq is the DVB-S2X superframe header acquisition engine of a regenerative payload
demodulator. It correlates the incoming symbol stream against the start-of-superframe field
in eight segments over a 240-symbol delay line, raises a fixed-latency coarse strobe, captures
a 256-hypothesis window, estimates timing and carrier frequency with a 16-point transform
accumulated over several superframes, reads the format indicator of the next superframe and
sends the results on a 64-bit valid/ready stream. It is configured over APB3. This repository
holds the sky130 build (sky130_fd_sc_hd, eight 512x32 SRAMs, 75 MHz at ss, 1.60 V, 100 C) and
the IHP SG13G2 reference synthesis from the same RTL.

![Routed layout, 2,155.56 x 1,539.52 um](doc/images/fidenza_acq_layout.png)

The picture is drawn by `make final` (flow/layout_image.tcl) from the final DEF of run 112,
the layout of release 1.0.
Eight SRAM macros stand turned a quarter in two rows of four, with the correlator column at
the west edge and the routing corridors between and beside the macro rows.

## Status

`make signoff` from a clean clone of commit 1d33bc3, the release commit (run 114), built
every stage to the GDS, ran the own checks (clock skew, insertion and SRAM read-clock order,
port comparison of all runs, flop count, scan shift on the placed and routed netlists, reset X
check), each also seen to fail on its planted bad input, and ended in `SIGNOFF PASS
fidenza_acq: 29 passed`; the release run of the command (run 115) passed as well. The floorplan
check and the equivalence of the placed netlist passed on the same build. Nothing stands in
`signoff/pending`. The block is flat, so its flat timing is the sign-off timing. The layout is
identical to that of run 112, whose sign-off run (run 113) gave the same figures.

**Sizes.** The requirements estimated about 37,000 cells. Synthesis at SEGMENTS = 8, the top
of its range, gives 19,586 cells and 6,003 flops (the flop count at the plan's estimate),
because the logic maps into fewer cells than estimated; the planned size is 19,500 cells, and
nothing was padded or cut to reach a size. The outline is computed from the netlist at 45%
utilization and 1.40:1: 2,155.56 x 1,539.52 um (3.319 mm2, against the goal of 3.35 mm2), at
44.8% utilization on the placed netlist.

Open items and weaknesses:

- The reference and payload scrambler sequences and the SFFI code construction of
  EN 302 307-2, Annex E, stand in from a stated construction (specification, section 10,
  items O1 and O2).
- The clock tree's margins after routing are 0.17 ns of skew and 0.23 ns of insertion at the
  slow corner, and 25 ps on the order of each SRAM read register before its clk1 at the fast
  corner, which a larger lead would take from the skew (specification, section 9.4).
- The global routes end with a few gcell edges one track over the capacity cut for the
  detailed router; detailed routing closes them with no violation.
- Four mutants survive. Three change no output in zero-delay simulation (an early internal
  copy of the timing fraction, the configuration copy enable held at 1, the SRAM write clock
  inverted). The fourth, the first stage of the synchronizer behind STATUS[2] on the falling
  edge, moves STATUS[2] by half an APB cycle within the stated bounds; a check of the
  synchronizers' latency inside the design caught it, but sign-off forbids a testbench that
  reaches inside the design, and no port-level check was written.
- Power, IR drop and every SRAM path rest on the SRAM's typical-only view and are estimates;
  DRC and LVS take the kit's SRAM as a black box; density rules were not checked.

## Targets

Each figure names the run that made it (run table in `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period at ss, 1.60 V, 100 C | 13.333 ns | setup slack +1.464 ns | sign-off, run 114 |
| Hold at ff, 1.95 V, -40 C | 0 ns | +0.040 ns | sign-off, run 114 |
| Setup and hold uncertainty | 0.4 and 0.05 ns | as limited, in both modes | sign-off sdc, run 114 |
| Skew, symbol domain, SRAM clock pins included | 0.7 ns | 0.528 ns (ss), 0.303 (tt), 0.227 (ff) | `make clock-report`, run 114 |
| Insertion delay, symbol domain | 3.5 ns | 3.265 ns (ss), 1.792 (tt), 1.222 (ff) | `make clock-report`, run 114 |
| SRAM read register clock ahead of its clk1 | 0.05 ns at least | -0.202 ns (ss), -0.112 (tt), -0.075 (ff) | `make clock-report`, run 114 |
| Static IR drop per rail, 12 mW per SRAM | 3% | 0.68% (vssd1), 0.13% (vccd1), estimates | sign-off ir, run 114 |
| Strobe latency, fixed | 10 cycles | 8 cycles on every strobe, spread 0 | testbench, run 114 |
| Window processing | 2,500 cycles | 1,066 cycles | testbench workload run, run 114 |
| Format record after the last SFFI symbol | 40 cycles | 38 cycles | testbench, run 114 |
| Starting utilization | 45% | 44.8% at placement | `make check-floorplan`, run 114 |
| Die area (goal) | 3,350,000 um2 | 3,318,528 um2 | sign-off goals, run 114 |
| Cells | 19,500 planned (about 37,000 estimated) | 19,578 by sign-off's count at SEGMENTS = 8 | run 114 |
| Ports: same output sequences on IHP and sky130 | identical | 586,011 cycles over all twelve runs, identical | `make port-compare PORT_RUNS=all`, run 114 |
| Ports: flop counts | equal apart from listed remaps | 6,003 each, 64 listed remaps | `make flop-count`, run 114 |

The power of the workload run is 153.0 mW (sign-off, run 114).

## Release 1.0

Release 1.0 is commit 1d33bc3 (tag v1.0). From a clean clone of it, `make signoff` built
every stage to the GDS, ran the own checks and ended in `SIGNOFF PASS fidenza_acq: 29
passed` (run 114), with a layout identical to that of run 112; `signoff run
signoff/fidenza_acq.toml --release` then ended in RELEASE_VERDICT (run 115). The floorplan
check and the equivalence of the placed netlist passed on the same build.

Closed in this release: the outline at 45% utilization (3,318,528 um2 against the goal of
3,350,000 um2), the four-phase configuration handshake, the bound on the format record
latency, the clock tree's margins, a final netlist with no cell without a load, and the
hand-off views with the IHP reference netlist and its report, the port table and the
integration figures. Open: the items and weaknesses listed under Status.

To rebuild it:

    git clone <repository> fidenza_acq && cd fidenza_acq && git checkout v1.0
    make signoff     # about 30 minutes on 8 threads
    make handoff

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`,
plus KLayout and OpenROAD for the GDS merge and the pictures. The sky130A and ihp-sg13g2 PDKs
are read from `$PDK_ROOT`.

    make ci          # the test command: function checks, flow through placement, equivalence
    make final       # every stage to the routed GDS
    make handoff     # GDS, LEF, Liberty and SPEF per corner, netlist, SDC, IHP netlist and report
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
| `doc/` | Specification, interface, integration notes, port table, design review |
| `runs/` | Run table and run records |
| `tools/` | Tool calls, synthesis scripts and tool notes |
