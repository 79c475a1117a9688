# fidenza_acq

fidenza_acq is the DVB-S2X superframe header acquisition engine of a regenerative payload
demodulator. It correlates the incoming symbol stream against the start-of-superframe field
in eight segments over a 240-symbol delay line, raises a fixed-latency coarse strobe, captures
a 256-hypothesis window, estimates timing and carrier frequency with a 16-point transform
accumulated over several superframes, reads the format indicator of the next superframe and
sends the results on a 64-bit valid/ready stream. It is configured over APB3. This repository
holds the sky130 build (sky130_fd_sc_hd, eight 512x32 SRAMs) and the IHP SG13G2 reference
synthesis from the same RTL. The head is release 2.1, the 100 MHz grade of release 2.0 with
its power recovered: the same function with the symbol clock at 100 MHz (ss, 1.60 V, 100 C),
22 mW less on the workload, as a drop-in for release 2.0. Release 2.0 (commit be9ae57), and
releases 1.0 and its functional ECO, release 1.1, which run the symbol clock at 75 MHz, build
from their own commits. All four are signed off.

![Routed layout of release 2.1, 2,155.56 x 1,539.52 um](doc/images/fidenza_acq_layout.png)

The picture is drawn by `make final` (flow/layout_image.tcl) from the final DEF of release 2.1
(run 177). Eight SRAM macros stand turned a quarter in two rows of four, with the correlator
column at the west edge and the routing corridors between and beside the macro rows, as in
release 1.1, whose outline and pins releases 2.0 and 2.1 keep.

## Status

Release 2.1 is signed off. `make signoff` from a clean clone of commit 3ab3246 (run 177)
built every stage from synthesis to the GDS, ran the own checks, the whole sign-off run and
the release bars (`--release`), and both runs ended in `SIGNOFF PASS fidenza_acq_100mhz_lp: 29
passed`, in 47 minutes in all. Its final DEF and netlist are those of run 174 (SHA-256
d065cf1fd6e6... and 65ecb53f74d8...). Each own check (clock report with the port registers'
arrival against release 2.0, floorplan and drop-in check with the spare count, scan shift
through every chain, four-state check after reset, the port clock assertion, the STATUS[2]
latency, equivalence of the placed and of the routed netlist, port comparison and flop count)
passed and was also run on its planted bad input and failed there. `make handoff` built every
view of release 2.1, and `.ci/run` passed with an empty environment on clean clones of
a71804b, of 60630b5 (the release's README), and of 6b44e6a and f80a5a1 (the records of runs
178 to 181, in 463 and 361 s), whose tree the head keeps but for this line. `tb/pending` holds
no row.

The commits after 3ab3246 add records of release 2.1 (the causes of its margins, the global
route's hot gcells, the spare sets' free tracks), the measurement scripts that made them and
the documents. No stage of the build or of `make signoff` reads them, and the worst-path
tables, which now load their inputs through `flow/timing_inputs.tcl`, give the same figures on
run 177's build.

Release 2.2 is in progress (section Release 2.2). Releases 2.0, 1.1 and 1.0 stay buildable
and signed off from their own commits (section Releases).

**Sizes.** Synthesis gives 21,530 cells and 6,194 flops at 10 ns (release 2.0: 20,724 and
6,194; release 1.1: 19,768 and 6,012), and sign-off counts 21,512 logic cells (run 175),
against the 19,500 planned and the ceiling of 39,000. Nothing was padded or cut to reach a
size. The outline is release 1.1's, 2,155.56 x 1,539.52 um (3,318,528 um2, against the goal of
3,320,000 um2), and the placed cells fill 46.5% of its free core (run 177).

## Targets

Each figure names the run that made it (run table in `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`). Runs 174 to 177 built the same layout, so figures of any of them hold for
release 2.1, and run 143 rebuilt run 142's layout, so figures of either hold for release 2.0.

| Target | Limit | Release 2.1 | Release 2.0 |
|---|---|---|---|
| Period at ss, 1.60 V, 100 C | 10.0 ns | setup slack +0.450 ns, shift +1.103 ns (run 175) | +0.737 ns, shift +2.519 ns (run 142) |
| Hold at ff, 1.95 V, -40 C | 0 ns | +0.112 ns (run 175) | +0.039 ns (run 142) |
| Setup and hold uncertainty | 0.4 and 0.05 ns | as limited, in both modes (run 175) | as limited (run 142) |
| Skew, symbol domain, SRAM clock pins included | 0.7 ns | 0.567 ns (ss), 0.313 (tt), 0.231 (ff) (run 177) | 0.671, 0.356, 0.257 ns (run 143) |
| Insertion delay, symbol domain | 3.5 ns | 3.358 ns (ss), 1.835 (tt), 1.252 (ff) (run 177) | 3.285, 1.784, 1.213 ns (run 143) |
| Port registers' clock arrival against release 2.0 | within 0.1 ns at ss, tt and ff | +0.088, +0.045, -0.040 ns worst (run 177) | the reference |
| SRAM read register clock ahead of its clk1 | 0.05 ns at least | 0.306 ns (ss), 0.147 (tt), 0.091 (ff) (run 177) | 0.199, 0.111, 0.075 ns (run 143) |
| Power of the workload run at 100 MHz (goal) | 185 mW | 182.31 mW, 134.4 mW of it in the SRAMs, estimates (run 175) | 204.5 mW (run 142) |
| Static IR drop per rail | 3% (16 mW per SRAM) | 0.72% vssd1, 0.14% vccd1, estimates (run 175) | 0.90%, 0.18% (run 142) |
| Strobe latency, fixed | 10 cycles, spread 0 | 8 cycles on every strobe (run 175) | 8 cycles (run 142) |
| Window processing | 2,500 cycles | 1,068 cycles (run 175) | 1,068 cycles (run 142) |
| Format record after the last SFFI symbol | 40 cycles | 38 cycles (run 175) | 38 cycles (run 142) |
| Die area (goal) | 3,320,000 um2, release 1.1's outline | 3,318,528 um2 (run 175) | 3,318,528 um2 (run 142) |
| Utilization | reported, not a target | 46.5% at placement (run 177) | 46.1% (run 143) |
| Cells | 39,000 | 21,512 by sign-off's count (run 175) | 20,706 (run 142) |
| Ports: same output sequences on IHP and sky130 | identical | 821,621 cycles over all twelve runs at 10 ns, identical (run 177) | identical (run 143) |
| Ports: flop counts | equal apart from listed remaps | 6,194 each, 64 listed remaps (run 177) | 6,194 each (run 143) |

Release 1.1's figures at 75 MHz are in the release notes, section 3, and in the run table.

## Release 2.2

Release 2.2 is release 2.1 with the block's version in the ID register (APB address 0x00)
corrected in metal only, by rewiring spare gates on release 2.1's routed database with no cell
added, removed, moved or resized. The ID register reads 0x46444122, with the major release number in
ID[7:4] and the minor in ID[3:0], where releases 1.0 to 2.1 read 0x46444101. Release 2.2 is in
progress and not signed off, so release 2.1 stays the product.

## Releases

The table below gives each release with the runs that signed it off. The
[release notes](doc/release_notes.rst) describe releases 1.0 to 2.1 with their open items,
rebuild steps and run records, and each of them builds from its own commit.

| Release | Commit | Grade | Sign-off runs | Status |
|---|---|---|---|---|
| 2.2 | not released | 100 MHz, ECO in metal only on release 2.1 | none yet | in progress, see the release 2.2 section |
| 2.1 | 3ab3246 | 100 MHz, power recovered | 175, 177 (release run) | signed off, the product |
| 2.0 | be9ae57 | 100 MHz | 142, 143 (release run) | signed off |
| 1.1 | fb887d4 | 75 MHz, ECO on release 1.0 | 126, 127 (release run), 128 (`--release`) | signed off |
| 1.0 | 1d33bc3 | 75 MHz | 114 (release run), 115 (`--release`) | signed off |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`,
plus KLayout and OpenROAD for the GDS merge and the pictures. The sky130A and ihp-sg13g2 PDKs
are read from `$PDK_ROOT`. The head builds release 2.1; releases 2.0, 1.1 and 1.0 build from
their commits as the release notes say.

    make ci            # the test command: function checks at 10 ns, flow through placement, equivalence
    make place         # synthesis and every layout stage through detailed placement
    make final         # every stage to the routed GDS
    make own-checks    # the project's own checks of the routed block and both netlists
    make handoff       # hand-off views of the routed block and the IHP reference
    make path-tables   # worst path of each pair of units on the last sign-off run's inputs
    make power-table   # power of the last sign-off run by unit and kind of cell
    make margin-paths  # worst setup path of each margin class (MARGIN_BUILD, MARGIN_OUT)
    make spare-tracks  # free routing tracks around each spare set on a final DEF
    make route-hot-gcells HOT_REFERENCE_BUILD=DIR  # nets of the global route's hot gcells
    make signoff       # every stage, the own checks, sign-off and the release bars

`build/` holds everything that is built. The last three targets read a build without
remaking it and write into their own output folder; no stage and no sign-off run reads them,
and `make spare-tracks` fails on release 2.1's layout (integration notes, section 7.1).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the kit wrappers |
| `tb/` | Reference model and self-checking testbench (locked), own test benches, open items |
| `constraints/` | SDC by mode, and the periods of the grade |
| `flow/` | One layout script per stage, floorplan figures, the drop-in pin table, checks and measurement scripts |
| `checks/` | Port comparison of the two netlists, flop count, scan shift |
| `signoff/` | Locked limits of the releases and the sign-off configurations of releases 2.0 and 2.1 |
| `doc/` | Specification, interface, integration notes, port table, design review, release notes (`doc/release_notes.rst`) |
| `eco/` | Patch of release 2.2's RTL and testbench, which make applies to a copy under `build/eco2` |
| `runs/` | Run table and run records |
| `tools/` | Tool calls, synthesis scripts and tool notes |
| `tests/cases/` | Planted bad inputs of the own checks |
