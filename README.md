# fidenza_acq

fidenza_acq is the DVB-S2X superframe header acquisition engine of a regenerative payload
demodulator. It correlates the incoming symbol stream against the start-of-superframe field
in eight segments over a 240-symbol delay line, raises a fixed-latency coarse strobe, captures
a 256-hypothesis window, estimates timing and carrier frequency with a 16-point transform
accumulated over several superframes, reads the format indicator of the next superframe and
sends the results on a 64-bit valid/ready stream. It is configured over APB3. This repository
holds the sky130 build (sky130_fd_sc_hd, eight 512x32 SRAMs) and the IHP SG13G2 reference
synthesis from the same RTL. The head is release 2.3: release 2.2's function at 100 MHz, with
the status handshake mended so that a reset of the symbol domain alone can no longer put it
out of phase, and the ID reading 0x46444123. The mend adds a reset synchronizer and two flops
on the APB clock, so the block is synthesized, placed and routed anew by release 2.1's flow,
in the same outline and pins.

![Routed layout of release 2.3, 2,155.56 x 1,539.52 um](doc/images/fidenza_acq_layout.png)

The picture is drawn by `make r23-final` (flow/layout_image.tcl) from the final DEF of release
2.3 (run 192): eight SRAM macros turned a quarter in two rows of four, the correlator column at
the west edge and the routing corridors between and beside the macro rows, in release 1.1's
outline and pins.

## Status

Release 2.3 is signed off. The whole sign-off run of its layout (run 194, configuration
`fidenza_acq_100mhz_lp_2_3`) ended in `SIGNOFF PASS fidenza_acq_100mhz_lp_2_3: 29 passed`.
The release run, `make signoff` from a clean clone of commit b89b755 (run 196), built release
2.3 from synthesis to its GDS with run 192's final DEF and netlist (SHA-256 2554222ec5f3... and
150397947a79...), ran its own checks and the status reset bench, its whole sign-off run and
its release bars (`SIGNOFF PASS fidenza_acq_100mhz_lp_2_3: 29 passed` both times), in 28
minutes. The lock check is not applicable in a clone that stands alone; `signoff lock` passes
in the working folder. `.ci/run` passed with an empty environment on clean clones of b89b755
(719 s) and of 9710ac5 (652 s), the last commit before this line.

Its own checks passed on run 192's layout, each also on its planted bad input, where it
failed: the clock report at ss, tt and ff, which now counts the pins it measures (6,068 of
6,068), the floorplan check with the drop-in items, scan shift through all 8 chains on the
placed and routed netlists, equivalence of both netlists with the patched RTL, port
comparison and flop count against the IHP netlist of the same RTL, the four-state check after
reset, the port clock assertion, the STATUS[2] latency, and the status reset bench, which
passes on release 2.3's RTL and fails on release 2.2's. `tb/pending` holds no row and there is
no `signoff/pending`.

Open items of release 2.3: none. Weaknesses, each in the record "Release 2.3: the status
handshake across a reset of the symbol domain" (`runs/release_2_3.rst`):

- As a new layout it comes out below release 2.2 on setup at ss (+0.304 against +0.450 ns)
  and hold at ff (+0.085 against +0.112 ns), with 2.5% more cell area and 0.8 mW more power;
  no repair was aimed at them.
- The port registers' clock arrival keeps 0.017 ns (symbol clock) and 0.023 ns (APB clock) of
  its 0.1 ns at ss. The first layouts missed it (runs 189 and 191) until the last stage's port
  leaf rounds were mended (run 192).
- The status reset bench runs the RTL without delays and resets the symbol domain alone; it
  cannot show a mixed word or a synchronizer that resolves late.
- Parts of releases 1.0 to 2.2 keep the status fault, and parts of 1.0 to 2.1 read 0x46444101
  (interface document, section 4.1). Release 2.2's and 2.1's other items carry over (release
  notes, sections 1 and 2).

**Sizes.** Release 2.3 counts 21,486 logic cells by sign-off's count (run 194), against the
19,500 planned and the ceiling of 39,000, with 6,196 flops, in release 1.1's outline
(2,155.56 x 1,539.52 um) with 224 spare gates and flops.

## Targets

Each figure names the run that made it (run table in `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`). Release 2.3's sign-off figures come from run 194 on run 192's layout, and
its own checks from run 192. Release 2.2's figures are in the release notes, section 1.2.

| Target | Limit | Release 2.3 | Release 2.2 |
|---|---|---|---|
| ID register | 0x46444123 | 0x46444123 on the patched bench and both netlists (runs 192, 194) | 0x46444122 |
| Status word across a reset of the symbol domain alone | no reload within two APB cycles before a copy | none in 836 trials; least spacing 2.000 and 2.700 APB cycles (run 192) | 14,535 reloads in 198 of 836 trials, down to 0.002 ns |
| Period at ss, 1.60 V, 100 C | 10.0 ns | setup slack +0.304 ns, shift +2.146 ns (run 194) | +0.450 ns, shift +1.103 ns (run 185) |
| Hold at ff, 1.95 V, -40 C | 0 ns | +0.085 ns (run 194) | +0.112 ns (run 185) |
| Skew, symbol domain, SRAM clock pins included | 0.7 ns | 0.567 ns (ss), 0.306 (tt), 0.227 (ff), 6,068 of 6,068 pins (run 192) | 0.567, 0.313, 0.231 ns (run 184) |
| Insertion delay, symbol domain | 3.5 ns | 3.369 ns (ss), 1.829 (tt), 1.241 (ff) (run 192) | 3.358, 1.835, 1.252 ns (run 184) |
| Port registers' clock arrival against release 2.0 | within 0.1 ns at ss, tt and ff | +0.083, -0.046, -0.039 ns (symbol), -0.077, +0.041, +0.030 ns (APB) (run 192) | +0.088, +0.045, -0.040 and +0.070, +0.037, +0.028 ns (run 184) |
| SRAM read register clock ahead of its clk1 | 0.05 ns at least | 0.308 ns (ss), 0.149 (tt), 0.092 (ff) (run 192) | 0.306, 0.147, 0.091 ns (run 184) |
| Power of the workload run at 100 MHz (goal) | 185 mW | 183.11 mW, estimates (run 194) | 182.31 mW (run 185) |
| Static IR drop per rail | 3% (16 mW per SRAM) | 0.72% vssd1, estimates (run 194) | 0.72% (run 185) |
| Strobe latency, fixed | 10 cycles, spread 0 | 8 cycles on every strobe (run 194) | 8 cycles (run 185) |
| Window processing | 2,500 cycles | 1,068 cycles (run 194) | 1,068 cycles (run 185) |
| Format record after the last SFFI symbol | 40 cycles | 38 cycles (run 194) | 38 cycles (run 185) |
| Die area (goal) | 3,320,000 um2, release 1.1's outline | 3,318,528 um2 (run 194) | 3,318,528 um2 (run 185) |
| Cells | 39,000 | 21,486 by sign-off's count (run 194) | 20,726 by sign-off's count of the patched RTL's synthesis (run 185) |
| Ports: same output sequences on IHP and sky130 | identical | 821,621 cycles over all twelve runs, identical (run 192) | identical (run 184) |
| Ports: flop counts | equal apart from listed remaps | 6,196 each, 64 listed remaps (run 192) | 6,194 each (run 184) |

## Release 2.3

Release 2.3's RTL and testbench are release 2.1's with `eco/eco2.patch` and then
`eco/release_2_3.patch` applied to a copy under `build/r23/src` (specification, section 14).
The patch adds the reset synchronizer `u_status_reset` on the APB clock, fed by the AND of
`sym_rst_n` and `apb_presetn`, which resets the APB side of the status handshake, and sets
the ID to 0x46444123. Every stage from synthesis to the GDS, and every own check, runs in
make again with `BUILD=build/r23` and the copy's design description, so release 2.1's and
2.2's sources, layouts and configurations stay as they are. The flow's last stage was mended
for the port leaves (record, section 3), and release 2.1's layout rebuilds unchanged with it.
The testbench `tb/status_reset_tb.sv` pulses `sym_rst_n` alone while a status transfer is in
flight, with the APB clock drifting at 20.013 and 100.07 ns.

Rebuild: `make signoff` from a clean clone of the release commit builds release 2.3 to its
GDS, runs its own checks and the status reset bench, then its whole sign-off run and its
release bars. `make r23-final` builds the layout alone and `make r23-checks` its own checks;
`make handoff` builds release 2.3's views in `build/r23/handoff` (GDS, LEF, Liberty and SPEF per corner, netlist,
both SDC) and the IHP netlist and synthesis report of its RTL.

## Releases

The table gives each release with the runs that signed it off. The
[release notes](doc/release_notes.rst) describe releases 1.0 to 2.2 with their open items,
rebuild steps and run records, and each of them builds from its own commit. The head also
rebuilds releases 2.1 and 2.2 with `make signoff-2.2` and `make handoff-2.2` (run 195).

| Release | Commit | Grade | Sign-off runs | Status |
|---|---|---|---|---|
| 2.3 | b89b755 | 100 MHz, new layout of release 2.2's function with the status handshake mended | 194, 196 (release run) | signed off, the product |
| 2.2 | 8b17a3b | 100 MHz, ECO in metal only on release 2.1 | 185, 188 (release run) | signed off |
| 2.1 | 3ab3246 | 100 MHz, power recovered | 175, 177 (release run) | signed off |
| 2.0 | be9ae57 | 100 MHz | 142, 143 (release run) | signed off |
| 1.1 | fb887d4 | 75 MHz, ECO on release 1.0 | 126, 127 (release run), 128 (`--release`) | signed off |
| 1.0 | 1d33bc3 | 75 MHz | 114 (release run), 115 (`--release`) | signed off |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`,
plus KLayout and OpenROAD for the GDS merge, the timing comparison and the pictures. The
sky130A and ihp-sg13g2 PDKs are read from `$PDK_ROOT`. The head builds releases 2.3, 2.2 and
2.1; releases 2.0, 1.1 and 1.0 build from their commits as the release notes say.

    make ci               # the test command: function checks of the three releases, flow through placement, equivalence, status reset bench
    make r23-final        # every stage of release 2.3 to the routed GDS
    make r23-checks       # release 2.3's own checks and the status reset bench
    make handoff          # hand-off views of release 2.3 and the IHP reference
    make signoff          # release 2.3: every stage, the own checks, sign-off and the release bars
    make final            # every stage of release 2.1 to the routed GDS
    make eco2-final       # release 2.2: the ECO on release 2.1's database, to its GDS
    make own-checks       # release 2.1's own checks of the routed block and both netlists
    make eco2-checks      # release 2.2's own checks
    make signoff-2.2      # releases 2.1 and 2.2: every stage, the own checks, sign-off and the release bars
    make path-tables      # worst path of each pair of units on the last sign-off run's inputs
    make spare-tracks     # free routing tracks around each spare set on a final DEF

`build/` holds everything that is built. `make spare-tracks` reads a build without remaking
it, and fails on release 2.1's and release 2.2's layouts (integration notes, section 7.1).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | Release 2.1's RTL, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the kit wrappers |
| `tb/` | Reference model and self-checking testbench (locked), own test benches, open items |
| `constraints/` | SDC by mode, and the periods of the grade |
| `flow/` | One layout script per stage, floorplan figures, the drop-in pin table, checks and measurement scripts |
| `checks/` | Port comparison of the two netlists, flop count, scan shift |
| `signoff/` | Locked limits of the releases and the sign-off configurations of releases 2.0 to 2.3 |
| `doc/` | Specification, interface, integration notes, port table, design review, release notes (`doc/release_notes.rst`) |
| `eco/` | Patches of releases 2.2 and 2.3 on release 2.1's RTL and testbench, which make applies to copies under `build/eco2` and `build/r23` |
| `runs/` | Run table and run records |
| `tools/` | Tool calls, synthesis scripts and tool notes |
| `tests/cases/` | Planted bad inputs of the own checks |
