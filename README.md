# fidenza_acq

fidenza_acq is the DVB-S2X superframe header acquisition engine of a regenerative payload
demodulator. It correlates the incoming symbol stream against the start-of-superframe field
in eight segments over a 240-symbol delay line, raises a fixed-latency coarse strobe, captures
a 256-hypothesis window, estimates timing and carrier frequency with a 16-point transform
accumulated over several superframes, reads the format indicator of the next superframe and
sends the results on a 64-bit valid/ready stream. It is configured over APB3. This repository
holds the sky130 build (sky130_fd_sc_hd, eight 512x32 SRAMs) and the IHP SG13G2 reference
synthesis from the same RTL. The head is release 2.4: release 2.2's function at 100 MHz, with
the status handshake mended so that a reset of either domain alone can no longer put it out of
phase, and the ID reading 0x46444124. Release 2.3 mended it for a reset of the symbol domain;
release 2.4 adds a reset synchronizer and two flops on the symbol clock for a reset of the APB
domain, so the block is synthesized, placed and routed anew by release 2.1's flow, in the same
outline and pins.

![Routed layout of release 2.4, 2,155.56 x 1,539.52 um](doc/images/fidenza_acq_layout.png)

The picture is drawn by `make r24-final` (flow/layout_image.tcl) from the final DEF of release
2.4 (run 205): eight SRAM macros turned a quarter in two rows of four, the correlator column at
the west edge and the routing corridors between and beside the macro rows, in release 1.1's
outline and pins.

## Status

Release 2.4 is signed off. The whole sign-off run of its layout (run 209, configuration
`fidenza_acq_100mhz_lp_2_4`) ended in `SIGNOFF PASS fidenza_acq_100mhz_lp_2_4: 29 passed`.
The release run, `make signoff` from a clean clone of commit 6f4c22a (run 212), built release
2.4 from synthesis to its GDS with run 205's final DEF and netlist (SHA-256 4d0e1e3a3802... and
ed4462f9da4e...), ran its own checks and the status reset bench, its whole sign-off run and
its release bars (`SIGNOFF PASS fidenza_acq_100mhz_lp_2_4: 29 passed` both times), in 20
minutes. The lock check is not applicable in a clone that stands alone; `signoff lock` passes
in the working folder. `.ci/run` passed with an empty environment on a clean clone of 3c8193c
(531 s), the last commit before this line.

Its own checks passed on run 205's layout (run 208), each also on its planted bad input,
where it failed: the clock report at ss, tt and ff (6,070 of 6,070 pins measured), the
floorplan check with the drop-in items, scan shift through all 8 chains on the placed and
routed netlists, equivalence of both netlists with the patched RTL, port comparison and flop
count against the IHP netlist of the same RTL, the four-state check after reset, the port
clock assertion, the STATUS[2] latency, and the status reset bench, which passes on release
2.4's RTL and fails on release 2.3's. `tb/pending` holds no row and there is no
`signoff/pending`.

Open items of release 2.4: none. Weaknesses, each in the record "Release 2.4: the status
handshake across a reset of the APB domain" (`runs/release_2_4.rst`):

- The port registers' clock arrival keeps 0.003 ns of its 0.1 ns at ss on the symbol clock
  (`out_data[27]`, +0.097 ns) and 0.049 ns on the APB clock. The last stage's port leaf
  rounds stay a heuristic; on this layout they needed three changes to the stage (runs 198 to
  205), and the clock report fails any layout that they leave outside 0.1 ns.
- The global routes of this layout leave 169 gcell edges over the cut capacity, by three
  tracks at most, at the north mouth of the accumulator's read channel. The stage now passes
  up to 180 such edges on the evidence of this layout, which routed with no violation.
- Hold at ff keeps +0.043 ns (from `scan_in[0]` into the first flop of chain 0), against
  +0.085 ns in release 2.3, and setup in the shift mode +1.322 ns against +2.146 ns. Setup
  in func at ss is +0.305 ns. No repair was aimed at them.
- The status reset bench runs the RTL without delays; it cannot show a mixed word or a
  synchronizer that resolves late. Pulses of `apb_presetn` are swept at symbol clocks of 40
  and 50 ns only, not at the block's own ratio, and never with an APB transfer on the bus.
- Interface 5.2 derives that, after a reset of one domain, the first status word can be up to
  `2 T_APB - 4 T_SYM` older than the age bound when the APB clock is more than twice as slow as
  the symbol clock. The bench does not check the age of that first word at such a ratio.
- Parts of releases 1.0 to 2.3 keep the status fault in one or both directions, and parts of
  1.0 to 2.1 read 0x46444101 (interface document, section 4.1). The items of releases 2.1 to
  2.3 carry over (release notes, sections 1 to 3).

**Sizes.** Release 2.4 counts 21,513 logic cells by sign-off's count (run 209), against the
19,500 planned and the ceiling of 39,000, with 6,198 flops, in release 1.1's outline
(2,155.56 x 1,539.52 um) with 224 spare gates and flops.

## Targets

Each figure names the run that made it (run table in `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`). Release 2.4's sign-off figures come from run 209 on run 205's layout, and
its own checks from run 208. Release 2.3's figures are in the release notes, section 1.2.

| Target | Limit | Release 2.4 | Release 2.3 |
|---|---|---|---|
| ID register | 0x46444124 | 0x46444124 on the patched bench and both netlists (runs 208, 209) | 0x46444123 |
| Status word across a reset of the APB domain alone | no reload within two APB cycles before a copy; STATUS bits 3 to 31 and SUPPRESSED 0 until the first transfer, then within the age bound | none in 1,440 trials at symbol clocks of 40 and 50 ns; least spacing 2.000 APB cycles; no read miss (run 208) | 1,288 reloads in 92 of 1,440 trials, down to 0.002 APB cycles; 237 reads over the age bound |
| Status word across a reset of the symbol domain alone | as above | none in 836 trials; least spacing 2.000 and 2.700 APB cycles (run 208) | the same |
| Period at ss, 1.60 V, 100 C | 10.0 ns | setup slack +0.305 ns, shift +1.322 ns (run 209) | +0.304 ns, shift +2.146 ns (run 194) |
| Hold at ff, 1.95 V, -40 C | 0 ns | +0.043 ns (run 209) | +0.085 ns (run 194) |
| Skew, symbol domain, SRAM clock pins included | 0.7 ns | 0.609 ns (ss), 0.393 (tt), 0.284 (ff), 6,070 of 6,070 pins (run 208) | 0.567, 0.306, 0.227 ns (run 192) |
| Insertion delay, symbol domain | 3.5 ns | 3.409 ns (ss), 1.901 (tt), 1.286 (ff) (run 208) | 3.369, 1.829, 1.241 ns (run 192) |
| Port registers' clock arrival against release 2.0 | within 0.1 ns at ss, tt and ff | +0.097, -0.046, -0.037 ns (symbol), +0.051, +0.040, -0.042 ns (APB) (run 208) | +0.083, -0.046, -0.039 and -0.077, +0.041, +0.030 ns (run 192) |
| SRAM read register clock ahead of its clk1 | 0.05 ns at least | 0.307 ns (ss), 0.147 (tt), 0.091 (ff) (run 208) | 0.308, 0.149, 0.092 ns (run 192) |
| Power of the workload run at 100 MHz (goal) | 185 mW | 182.74 mW, estimates (run 209) | 183.11 mW (run 194) |
| Static IR drop per rail | 3% (16 mW per SRAM) | 0.72% vssd1, estimates (run 209) | 0.72% (run 194) |
| Strobe latency, fixed | 10 cycles, spread 0 | 8 cycles on every strobe (run 209) | 8 cycles (run 194) |
| Window processing | 2,500 cycles | 1,068 cycles (run 209) | 1,068 cycles (run 194) |
| Format record after the last SFFI symbol | 40 cycles | 38 cycles (run 209) | 38 cycles (run 194) |
| Die area (goal) | 3,320,000 um2, release 1.1's outline | 3,318,528 um2 (run 209) | 3,318,528 um2 (run 194) |
| Cells | 39,000 | 21,513 by sign-off's count (run 209) | 21,486 (run 194) |
| Ports: same output sequences on IHP and sky130 | identical | 822,382 cycles over all twelve runs, identical (run 208) | 821,621 cycles, identical (run 192) |
| Ports: flop counts | equal apart from listed remaps | 6,198 each, 64 listed remaps (run 208) | 6,196 each (run 192) |

## Release 2.4

Release 2.4's RTL and testbench are release 2.1's with `eco/eco2.patch`,
`eco/release_2_3.patch` and then `eco/release_2_4.patch` applied to a copy under
`build/r24/src` (specification, section 14). The last patch adds the reset synchronizer
`u_status_sym_reset` on the symbol clock, fed by the AND of `sym_rst_n` and `apb_presetn`,
which resets the symbol side of the status handshake, and sets the ID to 0x46444124. Every
stage from synthesis to the GDS, and every own check, runs in make again with
`BUILD=build/r24` and the copy's design description, so release 2.1's and 2.2's sources,
layouts and configurations stay as they are. The flow's global route limit and its last
stage's port leaf rounds were mended for this layout (record, section 3), and release 2.1's
layout rebuilds unchanged with them (run 207). The testbench `tb/status_reset_tb.sv` pulses
`sym_rst_n` alone and `apb_presetn` alone while a status transfer is in flight.

Rebuild: `make signoff` from a clean clone of the release commit builds release 2.4 to its
GDS, runs its own checks and the status reset bench, then its whole sign-off run and its
release bars. `make r24-final` builds the layout alone and `make r24-checks` its own checks;
`make handoff` builds release 2.4's views in `build/r24/handoff` (GDS, LEF, Liberty and SPEF
per corner, netlist, both SDC) and the IHP netlist and synthesis report of its RTL.

## Releases

The table gives each release with the runs that signed it off. The
[release notes](doc/release_notes.rst) describe releases 1.0 to 2.3 with their open items,
rebuild steps and run records, and each of them builds from its own commit. The head also
rebuilds releases 2.1 and 2.2 with `make signoff-2.2` and `make handoff-2.2` (run 195).

| Release | Commit | Grade | Sign-off runs | Status |
|---|---|---|---|---|
| 2.4 | 6f4c22a | 100 MHz, new layout of release 2.3's function with the status handshake mended for a reset of the APB domain | 209, 212 (release run) | signed off, the product |
| 2.3 | b89b755 | 100 MHz, new layout of release 2.2's function with the status handshake mended for a reset of the symbol domain | 194, 196 (release run) | signed off |
| 2.2 | 8b17a3b | 100 MHz, ECO in metal only on release 2.1 | 185, 188 (release run) | signed off |
| 2.1 | 3ab3246 | 100 MHz, power recovered | 175, 177 (release run) | signed off |
| 2.0 | be9ae57 | 100 MHz | 142, 143 (release run) | signed off |
| 1.1 | fb887d4 | 75 MHz, ECO on release 1.0 | 126, 127 (release run), 128 (`--release`) | signed off |
| 1.0 | 1d33bc3 | 75 MHz | 114 (release run), 115 (`--release`) | signed off |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`,
plus KLayout and OpenROAD for the GDS merge, the timing comparison and the pictures. The
sky130A and ihp-sg13g2 PDKs are read from `$PDK_ROOT`. The head builds releases 2.4, 2.2 and
2.1; releases 2.3, 2.0, 1.1 and 1.0 build from their commits as the release notes say.

    make ci               # the test command: function checks of the three releases, flow through placement, equivalence, status reset bench
    make r24-final        # every stage of release 2.4 to the routed GDS
    make r24-checks       # release 2.4's own checks and the status reset bench
    make handoff          # hand-off views of release 2.4 and the IHP reference
    make signoff          # release 2.4: every stage, the own checks, sign-off and the release bars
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
| `signoff/` | Locked limits of the releases and the sign-off configurations of releases 2.0 to 2.4 |
| `doc/` | Specification, interface, integration notes, port table, design review, release notes (`doc/release_notes.rst`) |
| `eco/` | Patches of releases 2.2, 2.3 and 2.4 on release 2.1's RTL and testbench, which make applies to copies under `build/eco2`, `build/r23` and `build/r24` |
| `runs/` | Run table and run records |
| `tools/` | Tool calls, synthesis scripts and tool notes |
| `tests/cases/` | Planted bad inputs of the own checks |
