# fidenza_acq

fidenza_acq is the DVB-S2X superframe header acquisition engine of a regenerative payload
demodulator. It correlates the incoming symbol stream against the start-of-superframe field
in eight segments over a 240-symbol delay line, raises a fixed-latency coarse strobe, captures
a 256-hypothesis window, estimates timing and carrier frequency with a 16-point transform
accumulated over several superframes, reads the format indicator of the next superframe and
sends the results on a 64-bit valid/ready stream. It is configured over APB3. This repository
holds the sky130 build (sky130_fd_sc_hd, eight 512x32 SRAMs) and the IHP SG13G2 reference
synthesis from the same RTL. The head is release 2.2: release 2.1, the 100 MHz grade with its
power recovered, with the block's version in the ID register corrected in metal only, so that
the ID reads 0x46444122 (ID[7:4] the major and ID[3:0] the minor release number) where
releases 1.0 to 2.1 read 0x46444101. The change rewires three spare gates and one tie cell of
release 2.1's routed database; no cell is added, removed, moved or resized.

![Routed layout of release 2.2, 2,155.56 x 1,539.52 um](doc/images/fidenza_acq_layout.png)

The picture is drawn by `make eco2-final` (flow/layout_image.tcl) from the final DEF of
release 2.2 (run 184). At this scale it is release 2.1's layout: eight SRAM macros turned a
quarter in two rows of four, the correlator column at the west edge and the routing corridors
between and beside the macro rows, in release 1.1's outline and pins. The seven rewired nets
are drawn over the spare set and the APB logic in
[doc/images/eco2_nets.png](doc/images/eco2_nets.png) (`make eco2-image`).

## Status

Release 2.2 is signed off. The whole sign-off run of its layout (run 185, configuration
`fidenza_acq_100mhz_lp_eco2`) ended in `SIGNOFF PASS fidenza_acq_100mhz_lp_eco2: 30 passed`,
with the frozen table of release 2.1 kept (base layers, ports, pins, pin order, outline,
clock tree) and the plan's goals met: cells added, removed, moved and resized 0, nets rerouted
exactly 7. The release run, `make signoff` from a clean clone of commit
8b17a3b (run 188), rebuilt release 2.1 to its GDS with release run 177's final DEF (SHA-256
d065cf1fd6e6...), ran its own checks and both its sign-off runs (`SIGNOFF PASS
fidenza_acq_100mhz_lp: 29 passed`), then built the ECO (final DEF 3b18c9959d13..., netlist
5db9ba58021b...), ran its own checks, the timing comparison, its whole sign-off run and its
release bars (`SIGNOFF PASS fidenza_acq_100mhz_lp_eco2: 30 passed`), in 89 minutes. The lock
check is not applicable in a clone that stands alone; `signoff lock` passes in the working
folder. `make handoff` built release 2.2's views, and `.ci/run` passed with an empty
environment on clean clones of 8db8368 (831 s) and of c565505 (727 s), the last commit
before this line.

The ECO's own checks passed on run 184's layout, each also on its planted bad input, where it
failed: the floorplan check with the plan's list of used spares and the drop-in items, the
comparison of the ECO's DEF with release 2.1's (only the seven planned nets changed, no clock
net), the clock report at ss, tt and ff, scan shift through all 8 chains, equivalence of the
routed netlist with the patched RTL, port comparison and flop count against the IHP netlist of
the patched RTL, the four-state check after reset, the port clock assertion, the STATUS[2]
latency, the ID read of the patched bench on release 2.1's netlist, and the timing of every
endpoint against release 2.1. `tb/pending` holds no row and there is no `signoff/pending`.

Open items of release 2.2: none. Weaknesses, each in the record "Release 2.2: the ID
register's version in metal":

- The worst endpoint outside the changed paths loses 0.0195 ns against release 2.1 (ss,
  shift mode, into the configuration copy), 0.5 ps inside the 0.02 ns rule, from the new
  wires' coupling to neighbouring nets; routing them with twice the spacing made it worse
  (run 186).
- The used spare set fails the strict free-track count of integration notes 7.1 before and
  after (met2 V 3 and then 1 free track against 4), as nine other sets do.
- The port registers' clock arrival keeps 0.012 ns (symbol clock) and 0.030 ns (APB clock) of
  its 0.1 ns at ss (release 2.1: 0.012 and 0.029 ns). On met4 the new wires had taken 9 ps of
  the APB clock's margin (run 183), so they stay on met1 to met3.
- Parts of releases 1.0 to 2.1 still read 0x46444101 and cannot be told apart (interface
  document, section 4.1). Release 2.1's open items carry over (release notes, section 1).

**Sizes.** Release 2.2 keeps release 2.1's cells, places, 6,194 flops and outline
(2,155.56 x 1,539.52 um), and uses 3 of its 224 spare gates and flops and one of its 16 spare
tie cells (run 185). Release 2.1's synthesis counts 21,512 logic cells by sign-off's count
(run 175), against the 19,500 planned and the ceiling of 39,000.

## Targets

Each figure names the run that made it (run table in `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`). Release 2.2's sign-off figures come from run 185 on run 184's layout,
and its own checks from run 184; release 2.1's from runs 175 and 177, which built the same
layout. Release 2.1's figures beside release 2.0's are in the release notes, section 1.1.

| Target | Limit | Release 2.2 | Release 2.1 |
|---|---|---|---|
| ID register | 0x46444122 | 0x46444122 on the patched bench and the netlists (runs 184, 185) | 0x46444101 |
| Period at ss, 1.60 V, 100 C | 10.0 ns | setup slack +0.450 ns, shift +1.103 ns (run 185) | +0.450 ns, shift +1.103 ns (run 175) |
| Hold at ff, 1.95 V, -40 C | 0 ns | +0.112 ns (run 185) | +0.112 ns (run 175) |
| Changed paths (ECO) | 1.0 ns of setup at ss, hold met at ff | +4.485 ns setup, +0.256 ns hold worst (run 184) | +5.206, +0.385 ns on the same endpoints |
| Every other path (ECO) | at most 0.02 ns lost at any corner | 0.0195 ns worst (run 184) | the reference |
| Frozen layout (ECO) | base layers, ports, pins, outline, clock tree kept | kept; cells added, removed, moved, resized 0 (run 185) | the reference |
| Nets rerouted (ECO goal) | exactly 7 | 7 (run 185) | the reference |
| Skew, symbol domain, SRAM clock pins included | 0.7 ns | 0.567 ns (ss), 0.313 (tt), 0.231 (ff) (run 184) | the same (run 177) |
| Insertion delay, symbol domain | 3.5 ns | 3.358 ns (ss), 1.835 (tt), 1.252 (ff) (run 184) | the same (run 177) |
| Port registers' clock arrival against release 2.0 | within 0.1 ns at ss, tt and ff | +0.088, +0.045, -0.040 ns (symbol), +0.070, +0.037, +0.028 ns (APB) (run 184) | +0.088, +0.045, -0.040 and +0.071, +0.037, +0.028 ns (run 177) |
| SRAM read register clock ahead of its clk1 | 0.05 ns at least | 0.306 ns (ss), 0.147 (tt), 0.091 (ff) (run 184) | the same (run 177) |
| Power of the workload run at 100 MHz (goal) | 185 mW | 182.31 mW, estimates (run 185) | 182.31 mW (run 175) |
| Static IR drop per rail | 3% (16 mW per SRAM) | 0.72% vssd1, estimates (run 185) | 0.72% (run 175) |
| Strobe latency, fixed | 10 cycles, spread 0 | 8 cycles on every strobe (run 185) | 8 cycles (run 175) |
| Window processing | 2,500 cycles | 1,068 cycles (run 185) | 1,068 cycles (run 175) |
| Format record after the last SFFI symbol | 40 cycles | 38 cycles (run 185) | 38 cycles (run 175) |
| Die area (goal) | 3,320,000 um2, release 1.1's outline | 3,318,528 um2 (run 185) | 3,318,528 um2 (run 175) |
| Cells | 39,000 | 20,726 by sign-off's count, which reads the patched RTL's synthesis, the reference of equivalence; the layout keeps release 2.1's cells (run 185) | 21,512 by sign-off's count (run 175) |
| Ports: same output sequences on IHP and sky130 | identical | 821,621 cycles over all twelve runs, identical (run 184) | identical (run 177) |
| Ports: flop counts | equal apart from listed remaps, no flop added | 6,194 each, 64 listed remaps (run 184) | 6,194 each (run 177) |

## Release 2.2

Release 2.2 is release 2.1 (commit 3ab3246) with the patch `eco/eco2.patch` applied to a copy
of its RTL and testbench under `build/eco2`, and one scripted stage on release 2.1's final
database (specification, section 13). `flow/eco2_edits.txt` lists the eleven pin connections
that it changes: bit 1's and bit 5's last gates take their term AND NOT(ID decode) through a
spare inverter and NOR and a spare multiplexer of the set `spare_store_read_2`, and bit 0's ID
input is tied low at that set's tie cell. The seven nets that change are routed on met1 to
met3 in a scratch session that holds every other net as special wiring, and spliced into the
patched DEF. The plan, the three layouts that led to it, the DEF comparison, the own checks,
the timing tables and the picture are in the record "Release 2.2: the ID register's version in
metal" (`runs/release_2_2.rst`).

Rebuild: `make signoff` from a clean clone of the release commit builds release 2.1 to its
GDS, runs its own checks and both its sign-off runs, then builds the ECO to its GDS, runs its
own checks, its sign-off run, the timing comparison and its release bars. `make eco2-final`
builds the ECO layout alone and `make eco2-checks` its own checks; `make handoff` builds
release 2.2's views (GDS, LEF, Liberty and SPEF per corner, netlist, both SDC) and the IHP
netlist and synthesis report of the patched RTL, and `make handoff-2.1` release 2.1's.

## Releases

The table below gives each release with the runs that signed it off. The
[release notes](doc/release_notes.rst) describe releases 1.0 to 2.1 with their open items,
rebuild steps and run records, and each of them builds from its own commit; release 2.2's
commit also rebuilds release 2.1's database unchanged.

| Release | Commit | Grade | Sign-off runs | Status |
|---|---|---|---|---|
| 2.2 | 8b17a3b | 100 MHz, ECO in metal only on release 2.1 | 185, 188 (release run) | signed off, the product |
| 2.1 | 3ab3246 | 100 MHz, power recovered | 175, 177 (release run) | signed off |
| 2.0 | be9ae57 | 100 MHz | 142, 143 (release run) | signed off |
| 1.1 | fb887d4 | 75 MHz, ECO on release 1.0 | 126, 127 (release run), 128 (`--release`) | signed off |
| 1.0 | 1d33bc3 | 75 MHz | 114 (release run), 115 (`--release`) | signed off |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off), and the synthesis,
layout, simulation and equivalence tools listed with their versions in `tools/README.rst`,
plus KLayout and OpenROAD for the GDS merge, the timing comparison and the pictures. The
sky130A and ihp-sg13g2 PDKs are read from `$PDK_ROOT`. The head builds releases 2.1 and 2.2;
releases 2.0, 1.1 and 1.0 build from their commits as the release notes say.

    make ci            # the test command: function checks of both releases, flow through placement, equivalence
    make final         # every stage of release 2.1 to the routed GDS
    make eco2-final    # release 2.2: the ECO on release 2.1's database, to its GDS
    make own-checks    # release 2.1's own checks of the routed block and both netlists
    make eco2-checks   # release 2.2's own checks
    make eco2-timing   # every endpoint of both releases from their sign-off runs
    make handoff       # hand-off views of release 2.2 and the IHP reference
    make path-tables   # worst path of each pair of units on the last sign-off run's inputs
    make spare-tracks  # free routing tracks around each spare set on a final DEF
    make signoff       # both releases: every stage, the own checks, sign-off and the release bars

`build/` holds everything that is built. `make spare-tracks` reads a build without remaking
it, and fails on release 2.1's and release 2.2's layouts (integration notes, section 7.1).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the kit wrappers |
| `tb/` | Reference model and self-checking testbench (locked), own test benches, open items |
| `constraints/` | SDC by mode, and the periods of the grade |
| `flow/` | One layout script per stage, floorplan figures, the drop-in pin table, checks and measurement scripts |
| `checks/` | Port comparison of the two netlists, flop count, scan shift |
| `signoff/` | Locked limits of the releases and the sign-off configurations of releases 2.0, 2.1 and 2.2 |
| `doc/` | Specification, interface, integration notes, port table, design review, release notes (`doc/release_notes.rst`) |
| `eco/` | Patch of release 2.2's RTL and testbench, which make applies to a copy under `build/eco2` |
| `runs/` | Run table and run records |
| `tools/` | Tool calls, synthesis scripts and tool notes |
| `tests/cases/` | Planted bad inputs of the own checks |
