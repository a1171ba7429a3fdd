# Tomintoul-MD

Tomintoul-MD is the interference-canceling four-layer MIMO detector of a 5G
handset modem, built as one flat ASAP7 hard macro at 1.1 GHz, which also
serves a 1.0 GHz part. The block comes in a 3:1 outline, from release 1.5
also in a 2:1 outline of the same area, and from release 1.6 also with wide
SRAMs in the 3:1 outline. In a multi-TRP
downlink two transmission points each send two layers on the same resource
elements. For every subcarrier the block filters the four-antenna vector with
the strong point's MMSE rows, slices those two layers, cancels them from the
received vector, filters the residual with the weak point's rows and demaps all
four layers to 6-bit LLRs for the LDPC decoder. It takes one subcarrier every
6 cycles (183 million a second at 1.1 GHz, 167 million at 1.0 GHz), against
92 million for a 100 MHz carrier.

![Routed block](doc/layout_routed.png)

The routed block, 298 by 99 um: the five coefficient SRAMs at the west end,
the two soft-bit SRAMs at the east end, the lanes, register file and demapper
between them. Samples and coefficients enter on the north edge, soft bits leave
on the south edge, clock, reset and scan are on the west edge.

![Routed 2:1 derivative](doc/layout_routed_2x1.png)

The 2:1 derivative, 243 by 121 um, with the same units in the same order and
the pins on the same edges.

![Routed wide-SRAM derivative](doc/layout_routed_w256.png)

The wide-SRAM derivative in the 3:1 outline: two 256x256 coefficient pairs and
coefficient SRAM 4 at the west end, one 256x256 soft-bit SRAM at the east end,
and release 1.4's pins and supply straps.

## Status

### Release 1.7: the released parts' known defects closed

Release 1.7 is commit a8c7c08. It closes four listed defects of the released
parts without changing the function, a port, the outline, a pin, a supply
strap or a target:

- The locked testbench was opened for this release alone and only gained
  checks. The interface description now states the edge at which
  a released table shows at the ports (section Table release): with
  llr_ready high, a slot's table is released two edges before its last LLR
  beat is offered, and with both tables complete and a beat of the next table
  waiting, coef_ready is high after that edge. The testbench checks that edge
  on every release that meets those conditions (46 on each level, 7 of them
  after an early header), and a new case lets discarded beats of overlong
  tables meet six reads of a bundle in use. `write = pop`, which the seed-3
  mutant draw of both RTL sets missed, is now caught in both coefficient
  memories, and the faults planted for it and for a release one cycle early
  or late fail the bench (`make bench17-faults`, run record Release 1.7
  testbench). The workload run is unchanged, so no power or throughput figure
  moved.
- ECO 2 cures the two GATE.S.1 places of release 1.4's 3:1 layout on its
  routed database (`make eco2`): both OA332x1 whose short first gate lay at
  the bottom row's open edge are now OA332x2, two AND3 cells moved two sites
  west to make room, 25 nets were routed again and the router moved 14 nearby
  nets aside. No connection, other cell, pin or supply shape changed, and
  the abstract is release 1.4's byte for byte (run record ECO 2, the
  GATE.S.1 cure on release 1.4). The 3:1 block's final layout is now ECO 2's,
  in `build/eco2/flow/`, with its views in `build/eco2/flow/views/`.
- GATE.S.1 and GATE.ACTIVE.S.4 were run alone over each level's whole GDS
  (`make gate-rules`). The 3:1 block after ECO 2 and the wide-SRAM
  derivative have no marker of either. The 2:1 derivative's one
  GATE.ACTIVE.S.4 marker comes from the kit's AO211x2 itself, whose lower
  active starts 5 nm from a gate that crosses only its upper active: a
  block of kit cells marks it in every flavour, orientation and neighbour
  tried, and no other LVT or SLVT master alone (run record
  GATE.ACTIVE.S.4 in the AO211x2, and both gate rules over every level). The
  2:1 layout was therefore not changed.
- The fold check of ECO 1 holds main's model and testbench to ECO 1's
  hunks, so new cases no longer fail continuous integration.

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of a8c7c08,
beside the specification's locked limits, gave SIGNOFF PASS for `tomintoul`
with the release bars (31 passed, the frozen check against release 1.4's
final DEF among them), and every project check of the level passed, release
1.3 rebuilt from its commit for the comparison of the abstract included (run
record Release 1.7). The 2:1 and wide-SRAM derivatives did not move: at the
head their builds equal the digest lists of releases 1.5 and 1.6, and the
new testbench passes on both. The figures below are from the release run.

| Target (3:1 block) | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func, routed | no violation at 1.1 GHz (909 ps) | +31.0 ps (FF +226.3 ps; release 1.4: +31.0 ps) | release-1.7 | a8c7c08 |
| Setup at SS, shift | 5.0 ns | +1,628 ps (FF +2,010 ps) | release-1.7 | a8c7c08 |
| Hold at SS and FF | no violation | +3.6 ps (FF, at a scan input; SRAM inputs +3.7 ps, estimate), +13.3 ps (SS) | release-1.7 | a8c7c08 |
| Hold-repair cells | at most 2,000 | 557 | release-1.7 | a8c7c08 |
| Cell area | at most 4,800 um2 | 4,632.1 um2 | release-1.7 | a8c7c08 |
| Standard-cell power at TT, 1.1 GHz | at most 18.4 mW | 17.7 mW, estimate | release-1.7 | a8c7c08 |
| Port registers against the mean clock arrival | within 45 ps | 12.2 ps | release-1.7 | a8c7c08 |
| SRAM paths | setup 65 ps beyond sign-off at SS; hold 23 ps beyond sign-off at SS, 0 ps at FF | setup +290.7 ps into an SRAM, +555.1 ps out of one; hold +54.6 ps (SS), +3.7 ps (FF); estimates | release-1.7 | a8c7c08 |
| Static IR drop | 3% per rail, with each SRAM at 3.3 mW | 1.24% (8.7 mV), with each SRAM drawn at 6.1 mW, estimate | release-1.7 | a8c7c08 |
| Power, workload at TT, 1.1 GHz | | 60.4 mW (SRAMs 42.7, standard cells 17.7), estimate | release-1.7 | a8c7c08 |
| Signal routing | up to M7 | M2 to M7, no router or DRC violation | release-1.7 | a8c7c08 |
| Throughput | 6.0 cycles a subcarrier at most | 6.000 cycles (bench_subcarrier_cycles) | release-1.7 | a8c7c08 |
| Cancellation loop | 15 cycles at most | 14 cycles (tests/loop) | release-1.7 | a8c7c08 |
| SLVT share | 35% of cells at most | 14.7% (4,205 of 28,649) | release-1.7 | a8c7c08 |
| Outline | 3:1, long side east-west, 52% at first placement | die 298.08 x 99.36 um, core 285.12 x 95.04 um (3.000:1), 53.4% at first placement; LEF equal to release 1.4's byte for byte (`make eco2-lef`) and outline and pins as release 1.3 (`make lef-compare`) | release-1.7 | a8c7c08 |
| Register file | no multicycle or false path | 479.7 um2; read slack +562.3 ps (SS), +721.8 ps (FF); no exception | release-1.7 | a8c7c08 |
| Spare cells | 26 groups of the same mix | 312 cells in 26 groups, all tied | release-1.7 | a8c7c08 |
| Scan chains | 8 on the same ports, within one flop | 8 chains of 693 to 694 flops, in release 1.4's order | release-1.7 | a8c7c08 |
| Equivalence of the final netlist with the RTL | | proved with scan_en held at 0 (`make eco2-equivalence`) | release-1.7 | a8c7c08 |
| ECO 2 against release 1.4 | only the cells at the open edge and the room beside them | 2 cells resized, 3 moved, 39 nets routed again, nothing else (sign-off's frozen check and `make eco2-changes`) | release-1.7 | a8c7c08 |
| GATE.S.1 | no site | none (`make gate-s1-sites`: 0 of 1,379 OA332x1 and AO332x1 at a row's open edge, 0 sites; `make gate-rules`: 0 markers) | release-1.7 | a8c7c08 |
| GATE.ACTIVE.S.4 | no marker | 0 markers over the whole GDS (`make gate-rules`) | release-1.7-gate-rules | a8c7c08 |
| DRC draws | at least 193 of the 300 windows, and the windows of every changed place | 194 of 300 (64.7%) in 13 draws (the release run's default draw and seeds 5, 9, 16, 24, 33, 36, 39, 42, 44, 48, 50 and 60), every draw passed, no GATE.S.1 or GATE.ACTIVE.S.4 marker; both changed places' windows drawn, and 35 of the 38 windows that the changed nets cross | release-1.7-drc | a8c7c08 |
| Size | about 26,000 cells at synthesis and 32,000 routed; at most 52,000 synthesized | 25,557 at synthesis, 28,649 routed (312 of them spare cells) | release-1.7 | a8c7c08 |
| SRAM area | 9,831 um2 | 9,831.36 um2 | release-1.7 | a8c7c08 |
| Testbench | every planted fault caught; `write = pop` caught in both coefficient memories | 5 of 5 faults of each level caught; mutants 29 of 30 (default draw), 29 of 30 (seed 2), 30 of 30 (seed 3); 99.5% of lines, 99.4% of branches | release-1.7-testbench | a8c7c08 |

### Release 1.6: the wide-SRAM derivative

Release 1.6 is commit a2d12c0. It gives release 1.4's block the kit's
256x256 SRAM where the memories are written and read 256 bits at a time, as
level `tomintoul_w256` (design file `design_w256.json`, configuration
`signoff/tomintoul_w256.toml`, `make signoff-w256`, build folder
`build/w256/`). The coefficient memory holds lanes 0 and 1 and lanes 2 and 3
in two 256x256 pairs and keeps SRAM 4, and the soft-bit buffer is one
256x256, so four SRAMs take the place of seven (specification, section
Derivative with wide SRAMs). The new units, with the released module names,
are in `rtl_w256/`. Everything else is release 1.4's: the function cycle for
cycle, the locked testbench, the ports and budgets, the 909 ps func period,
the 3:1 outline, the supply straps and the abstract, whose LEF equals release
1.4's byte for byte, so an integrator swaps the views without touching the
top.

`make lockstep-w256` runs the derivative's RTL beside the 3:1 block's RTL
over the twelve bench runs and twelve random runs of 2,000,000 cycles, with
short, full, cut and overlong tables, resets in the middle of tables and
back-pressure, and every output port is equal in every cycle. The locked
testbench passes on the derivative's design file with 99.5% of lines
covered and 29 of 30 mutants caught. At the first global placement no
endpoint failed (+5.1 ps against release 1.4's -0.3 ps), and global routing
had no overflow; a trial route kept the pairs' channels at 7 um (run record
Release 1.6 paths at the first placement). One change followed: at a row's
open edge a one-site filler between two logic cells left a GATE.S.1 site,
so the flow now closes such gaps (run record Release 1.6).

`make signoff-w256 SIGNOFF_FLAGS=--release` on a clean checkout of a2d12c0,
beside the specification's locked limits, gave SIGNOFF PASS for
`tomintoul_w256` with the release bars in 47 minutes, and every project
check of the level passed, release 1.4 rebuilt from its commit with its 16
files equal included. In the same checkout `make release-1.4-head` and `make
release-1.5-head` built the 3:1 block and the 2:1 derivative with 16 files
each equal to releases 1.4's and 1.5's digest lists (run record Release 1.6).
The figures below are from that run.

| Target (wide-SRAM derivative) | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func, routed | no violation at 1.1 GHz (909 ps) | +24.4 ps (FF +225.2 ps) | release-1.6 | a2d12c0 |
| Setup at SS, shift | 5.0 ns | +1,653 ps (FF +2,013 ps) | release-1.6 | a2d12c0 |
| Hold at SS and FF | no violation | +4.9 ps (FF), +18.4 ps (SS) | release-1.6 | a2d12c0 |
| Power, workload at TT, 1.1 GHz | at most 54.0 mW | 51.2 mW (SRAMs 33.4, standard cells 17.8), estimate | release-1.6 | a2d12c0 |
| Standard-cell power at TT, 1.1 GHz | at most 18.4 mW | 17.75 mW, estimate | release-1.6 | a2d12c0 |
| Hold-repair cells | at most 2,000 | 655 | release-1.6 | a2d12c0 |
| Cell area | at most 4,800 um2 | 4,697.3 um2 | release-1.6 | a2d12c0 |
| SLVT share | 35% of cells at most | 15.4% (4,455 of 28,997) | release-1.6 | a2d12c0 |
| Static IR drop | 3% per rail, with each 256x128 at its Liberty power plus 3 mW and each 256x256 plus 6 mW | 0.85% (5.9 mV), estimate | release-1.6 | a2d12c0 |
| Port registers against the mean clock arrival | within 45 ps | 12.1 ps | release-1.6 | a2d12c0 |
| SRAM paths | setup 65 ps beyond sign-off at SS; hold 23 ps beyond sign-off at SS, 0 ps at FF | setup +329.1 ps into an SRAM, +575.2 ps out of one; hold +60.5 ps (SS), +5.8 ps (FF); estimates | release-1.6 | a2d12c0 |
| Register file | no multicycle or false path; area and read slack reported | 478.8 um2; read slack +584.3 ps (SS), +729.0 ps (FF); no exception | release-1.6 | a2d12c0 |
| Cancellation loop | 15 cycles at most | 14 cycles | release-1.6 | a2d12c0 |
| Throughput | 6.0 cycles a subcarrier at most | 6.000 cycles | release-1.6 | a2d12c0 |
| Equivalence of the final netlist with the RTL | | proved with scan_en held at 0 | release-1.6 | a2d12c0 |
| Abstract | release 1.4's outline and pins, M9 supply pins at release 1.4's places | 450 of 450 pins and 9 VDD and 9 VSS M9 rectangles as released (`make lef-release-pins`); LEF equal to release 1.4's byte for byte | release-1.6 | a2d12c0 |
| Signal routing | up to M7 | M2 to M7, no router or DRC violation | release-1.6 | a2d12c0 |
| Outline | release 1.4's, 52% plus or minus 2% at first placement | die 298.08 x 99.36 um, core 285.12 x 95.04 um, 53.5% at first placement | release-1.6 | a2d12c0 |
| SRAM area | 9,783 to 9,784 um2 | 9,783.48 um2 (three 256x256, one 256x128) | release-1.6 | a2d12c0 |
| Size | about 26,000 cells at synthesis (release 1.4: 25,557) | 25,904 at synthesis, 28,997 routed (312 of them spare cells) | release-1.6 | a2d12c0 |
| Spare cells | 26 groups of the same mix | 312 cells in 26 groups, all tied | release-1.6 | a2d12c0 |
| Scan chains | 8 on the same ports, within one flop | 8 chains of 709 to 710 flops | release-1.6 | a2d12c0 |
| GATE.S.1 | no site | none (`make gate-s1-sites`: 0 of 1,815 OA332x1 and AO332x1 at a row's open edge, 0 sites) | release-1.6 | a2d12c0 |
| DRC draws | at least 193 of the 300 windows | 199 of 300 (66.3%) in 15 draws (the default draw and seeds 1, 2, 6, 9 to 12, 20 to 22, 28, 43, 66 and 76), every draw passed, no GATE.S.1 marker | release-1.6-drc | a2d12c0 |
| Lockstep with the 3:1 RTL | every output port in every cycle | equal over 12 bench runs and 12 random runs | release-1.6 | a2d12c0 |

### Release 1.5: the 2:1 derivative

Release 1.5 is commit 5760d48. It lays release 1.4's block out a second time,
in a 2:1 outline of the 3:1 block's area, long side east-west, as level
`tomintoul_2x1` (configuration `signoff/tomintoul_2x1.toml`, `make
signoff-2x1`, build folder `build/2x1/`). The RTL, testbench, SRAMs, clock,
modes, ports, port budgets and the 909 ps func period are release 1.4's, and
the RTL top and the constraints keep the name `tomintoul`. The outline is
derived in the specification (section Derivative in a 2:1 outline): a core of
234.576 by 116.64 um in a die of 243.216 by 120.96 um (29,419 um2, 2.011:1),
with the coefficient SRAMs at the west end on the south edge, the soft-bit
SRAMs at the east end on the north edge and the logic in a centre column.
The first floorplan was kept. At the first global placement it had 10 failing
endpoints (-34.2 ps, in the lanes' multipliers, 20 to 29 cells deep), which
placement repair closed, and no overflow (run record Release 1.5 paths at the
first placement). In the derivative the flow makes each OA332x1 and AO332x1
at a row's open edge its x2 twin, so its layout has no GATE.S.1 site.

The flow is keyed on `LEVEL`, and the 3:1 block built at the head equals
release 1.4's digest list file for file (`make release-1.4-head`, 16 files of
`runs/release-1.4-files.sha256`), so release 1.4 stands as released.

`make signoff-2x1 SIGNOFF_FLAGS=--release` on a clean checkout of 5760d48,
beside the specification's locked limits, gave SIGNOFF PASS for
`tomintoul_2x1` with the release bars in 70.6 minutes, and every project
check of the level passed, release 1.4 rebuilt from its commit with its 16
files equal included (run record Release 1.5). `make release-1.4-head` in the
same checkout built the 3:1 block with 16 files equal to release 1.4's. The
figures below are from that run.

| Target (2:1 derivative) | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func, routed | no violation at 1.1 GHz (909 ps) | +30.2 ps (FF +243.1 ps) | release-1.5 | 5760d48 |
| Setup at SS, shift | 5.0 ns | +1,754 ps (FF +2,077 ps) | release-1.5 | 5760d48 |
| Hold at SS and FF | no violation | +3.4 ps (FF), +13.3 ps (SS) | release-1.5 | 5760d48 |
| Hold-repair cells | at most 2,000 | 322 | release-1.5 | 5760d48 |
| Cell area | at most 4,800 um2 | 4,623.1 um2 | release-1.5 | 5760d48 |
| Standard-cell power at TT, 1.1 GHz | at most 18.4 mW | 17.7 mW, estimate | release-1.5 | 5760d48 |
| Port registers against the mean clock arrival | within 45 ps | 8.1 ps | release-1.5 | 5760d48 |
| SRAM paths | setup 65 ps beyond sign-off at SS; hold 23 ps beyond sign-off at SS, 0 ps at FF | setup +305.9 ps into an SRAM, +545.4 ps out of one; hold +58.5 ps (SS), +4.8 ps (FF); estimates | release-1.5 | 5760d48 |
| Static IR drop | 3% per rail, with each SRAM at its Liberty power plus 3 mW | 1.32% (9.2 mV), estimate | release-1.5 | 5760d48 |
| Power, workload at TT, 1.1 GHz | | 60.4 mW (SRAMs 42.7, standard cells 17.7), estimate | release-1.5 | 5760d48 |
| Signal routing | up to M7 | M2 to M7, no router or DRC violation | release-1.5 | 5760d48 |
| Throughput | 6.0 cycles a subcarrier at most | 6.000 cycles | release-1.5 | 5760d48 |
| Cancellation loop | 15 cycles at most | 14 cycles | release-1.5 | 5760d48 |
| SLVT share | 35% of cells at most | 13.0% (3,711 of 28,450) | release-1.5 | 5760d48 |
| Outline | 2:1 within 1%, die area 29,320 to 29,914 um2, 52% plus or minus 2% at first placement | die 243.216 x 120.96 um (29,419 um2, 2.011:1), core 234.576 x 116.64 um, 53.0% at first placement | release-1.5 | 5760d48 |
| Register file | no multicycle or false path; area and read slack reported | 479.3 um2; read slack +588.9 ps (SS), +731.6 ps (FF); no exception | release-1.5 | 5760d48 |
| Spare cells | 26 groups of the same mix | 312 cells in 26 groups, all tied | release-1.5 | 5760d48 |
| Scan chains | 8 on the same ports, within one flop | 8 chains of 693 to 694 flops | release-1.5 | 5760d48 |
| Equivalence of the final netlist with the RTL | | proved with scan_en held at 0 | release-1.5 | 5760d48 |
| GATE.S.1 | no site | none (`make gate-s1-sites`: 0 of 1,377 OA332x1 and AO332x1 at a row's open edge, 0 sites) | release-1.5 | 5760d48 |
| DRC windows drawn | at least release 1.4's share (193 of 300, 64.3%) | 220 of 325 (67.7%), in 18 draws (sign-off's default draw and seeds 1 to 14 and 21 to 23); every draw passed, no GATE.S.1 marker | release-1.5-record | 5760d48 |
| Abstract | the same pin names on the new outline | 450 of 450 pins by name, direction, use, layer and edge as release 1.4's (`make lef-pins`) | release-1.5 | 5760d48 |

### Release 1.4: the 1.1 GHz speed grade of the 3:1 block

Release 1.4 is commit 8f61167. It is the 1.1 GHz speed grade of release
1.3: the same RTL on release 1.3's outline and pins, with func clocked at 909
ps at SS and the same port budgets, so that one layout serves a 1.0 GHz and a
1.1 GHz part. The changes were chosen from the setup paths of release 1.3's
netlist placed and routed at 909 ps (run record Release 1.4 paths) and from
the cause of the SRAM pins' hold cells (run record Release 1.4 SRAM hold):

- Synthesis maps for 909 ps. Release 1.3's netlist, mapped for 1,000 ps, had
  21 failing endpoints at the first global placement, in the lanes'
  multipliers and the demapper's gain scaling; the new netlist has one, by
  0.3 ps (run record Release 1.4 flow).
- The SRAM clock pins hang higher up the clock tree, at least 20 ps at FF
  ahead of the registers that launch into them, so no hold cell stands ahead
  of an SRAM pin (587 before). SRAM inputs keep 23 ps of hold beyond sign-off
  at SS and 0 ps at FF, derived in the specification (section Timing
  budgets) and checked by `make sram-margin`.

The GATE.S.1 markers of release 1.3's DRC draws come from the kit's own
OA332x1 cell, and a block of kit cells shows them too (run record GATE.S.1
at the OA332x1 in the bottom row). Release 1.3 rebuilds from its own commit
with `make release-1.3` and signs off there (run record Release 1.3 rebuilt
from its commit).

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 8f61167, beside
the specification's locked limits, gave SIGNOFF PASS with the release bars,
and every project script, the views check, the routing check of the abstract
and the comparison of the abstract with release 1.3's passed (run record
Release 1.4).

Release 1.7 renews these figures for the 3:1 block after ECO 2 (table
above). Release 1.4's own are in run record Release 1.4.

### Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | e499286 | first release with the release bars: layout with spare cells, SRAM-path margin, hand-off views with their check, integration notes |
| 1.1 | 82c201f | hand-off only, layout unchanged: timing views on sign-off's own extraction in place of a ±10% RC spread, Liberty views of func and shift at SS and FF, SDCs that name no library for the driver, abstract cut back by the wide-metal spacing; the views check compares arcs with the block's own timing, reads every SDC at every corner and checks the GDS; two instances of the abstract routed from a top die; the capture cycle accounted for in the specification |
| 1.2 | 684c037 | ECO 1, metal only: a header's K may be less than its table's whole bundles, and K = 0 is bad; 19 spare cells and 45 rerouted nets on release 1.1's routed database; new GDS, Liberty, netlists, SPEF and SDCs, LEF unchanged |
| 1.3 | 83188be | new layout of release 1.2's function on its outline and pins: ECO 1 in the sources, 21 more clock gates, scan chains stitched by clock leaf after the clock tree, hold repair with delay cells; 1,133 hold cells, 4,628.8 um2 of cells and 15.9 mW of standard cells; new GDS, Liberty, netlists, SPEF and SDCs, LEF unchanged |
| 1.4 | 8f61167 | 1.1 GHz speed grade of release 1.3 on its outline and pins: synthesis at 909 ps, SRAM clocks ahead of their launching registers, SRAM hold margins; setup +31.0 ps at 909 ps, 557 hold cells, 4,632.0 um2 of cells and 17.7 mW of standard cells at 1.1 GHz; new GDS, Liberty, netlists, SPEF and SDCs, LEF unchanged |
| 1.5 | 5760d48 | the 2:1 derivative (level tomintoul_2x1) beside release 1.4's 3:1 block, which is unchanged: release 1.4's netlist in a 243.216 x 120.96 um die, OA332x1 and AO332x1 at a row's open edge made x2; setup +30.2 ps at 909 ps, 322 hold cells, 4,623.1 um2 of cells and 17.7 mW of standard cells at 1.1 GHz; its own GDS, LEF, Liberty, netlists, SPEF and SDCs, with release 1.4's pin names |
| 1.6 | a2d12c0 | the wide-SRAM derivative (level tomintoul_w256) beside releases 1.4 and 1.5, which are unchanged: two 256x256 coefficient pairs, SRAM 4 and one 256x256 soft-bit SRAM in release 1.4's outline, pins and supply straps, one-site gaps at a row's open edge closed; setup +24.4 ps at 909 ps, 51.2 mW on the workload (17.75 mW of standard cells), 655 hold cells, 4,697.3 um2 of cells; its own GDS, Liberty, netlists, SPEF and SDCs, LEF equal to release 1.4's |
| 1.7 | a8c7c08 | known defects closed, 3:1 block only moved: ECO 2 on release 1.4's routed database makes the two OA332x1 at the bottom row's open edge OA332x2 (2 cells resized, 3 moved, 39 nets routed again), so no GATE.S.1 marker is left; the testbench checks the table-release edge that the interface description now states and catches `write = pop` in both coefficient memories; the 2:1 derivative's GATE.ACTIVE.S.4 marker traced to the kit's AO211x2; setup +31.0 ps at 909 ps, 557 hold cells, 4,632.1 um2; new GDS, Liberty, netlists, SPEF and SDCs for the 3:1 block, LEF unchanged; releases 1.5 and 1.6 unchanged |

Figures from the layout come from the runs recorded in `runs/` (table
`runs/runs.csv`, notes in `runs/*.rst`, sign-off figures in
`runs/signoff.csv`). Paths that touch an SRAM, and the power and IR figures,
rest on the SRAM's typical-only model and are estimates.

Closed: the specification, the model, the RTL of every unit with ECO 1 in it,
the testbench with coverage and mutants and ECO 1's two deliberate faults,
the constraints by mode, the layout to GDS with spare cells, the whole
sign-off against the locked limits, the hand-off views of both modes on
sign-off's extraction with their check against the block's own timing, the
routing check of the abstract, the integration notes, releases 1.2 and 1.3
rebuilt and signed off from their own commits, the recovery targets of
release 1.3, the 1.1 GHz speed grade of release 1.4 with every bar met, the
2:1 derivative of release 1.5 beside it, the wide-SRAM derivative of
release 1.6 with every bar met, and in release 1.7 the table-release edge,
`write = pop` in both coefficient memories and the 3:1 block's GATE.S.1
places. Still open or not fully shown:

- The wide-SRAM derivative's lockstep compares output ports only, in two
  states from zeros, with unknown SRAM words read as zero. A fault that never
  reaches a port passes it: a word of a bad or cut table, a held beat that is
  never written, the soft-bit word's unused top 60 bits. scan_en is held low
  in its random runs, and most of its resets fall inside a table.
- The table-release check covers a backlog of one waiting coefficient beat,
  with llr_ready high and coefficients at full pace. Runs with gaps,
  back-pressure or resets judge no release, and a release with no subcarrier
  in flight when the early header arrives is not checked (run record Release
  1.7 testbench). That the discards case's beats meet bundle reads rests on
  admission timing the testbench cannot see; a probe outside the testbench
  and the planted faults show it.
- The derivative's pair channels were kept at 7 um. With 14 um channels the
  placed layout had 6% less global-route wire and 11 ps more setup slack at
  the first placement, and its trial route ended sooner, but more markers
  along the pair edges after the first iteration (run record Release 1.6
  paths at the first placement). The wide channels were not laid out to the
  end.
- The derivative's SRAM power rests on the kit's Liberty, which gives the
  256x256 the 256x128's energy an access, and on the limits' 6 mW for each
  256x256, so its 51.2 mW is an estimate that a real macro's model must
  renew. Its hold at FF is +4.9 ps, and +5.8 ps at the soft-bit SRAM's slot
  pins, on the typical-only model.
- The one-site gaps at a row's open edge (run record Release 1.6, section
  GATE.S.1 at a one-site filler) are closed in the wide-SRAM derivative only.
  `make edge-gaps` finds 28 such gaps in the 3:1 block and 24 in the 2:1
  derivative, all at the cells' drawn bottom, where they leave no GATE.S.1
  site, so neither layout was changed for them.
- `make register-groups` still reads the 3:1 block's RTL folder and one SRAM
  model, so it does not serve the derivative.
- The wide-SRAM derivative's DRC draws reach 199 of 300 windows (66.3%),
  past release 1.4's 193 but short of four fifths. Its seeds were picked
  from draws that were stopped once they had cut their windows, and neither
  those draws nor the script that read them were kept (run record Release
  1.6, section DRC draws).
- The 2:1 derivative's DRC draws reach 220 of its 325 windows (67.7%), past
  release 1.4's share (193 of 300, 64.3%) but short of four fifths. The
  windows never drawn lie over the SRAMs, as in the 3:1 block (run record
  Release 1.5, section DRC draws). Draws of seeds 15 to 20 and 24 to 28 were
  stopped unfinished once the bar was reached.
- The 2:1 derivative keeps one GATE.ACTIVE.S.4 marker (x = 125.911 um, y =
  27.567 um) inside its only AO211x2. The kit's AO211x2 draws its lower
  active 5 nm from a gate that crosses only its upper active, and the deck
  marks it in every flavour, orientation and neighbour tried on a block of
  kit cells (run record GATE.ACTIVE.S.4 in the AO211x2). The design rule
  manual's wording of the rule was not read, so whether a foundry would count
  it is open. Keeping AO211x2 out of timing repair would avoid it in new
  layouts; it was not done, because it would move the released builds.
- ECO 2's router moved 14 nets that it was not asked to route where their
  wires met the moved cells' new pins, so 39 nets differ from release 1.4's
  wires, not 25. Three windows that two of those nets cross were never drawn
  by any of 65 probed DRC draws (run record Release 1.7, section DRC draws).
- Both outlines' views name the cell `tomintoul`, so one chip can hold the
  3:1 block or the derivative but not both.
- The congestion map counts every track of a gcell as free, so it reads low
  near the SRAMs' obstructions and the supply straps. The router's own
  overflow, which the flow stops on, is the figure that counts.

- The SRAM has a typical-only timing model and no layout in the kit, so SRAM
  path timing, power and IR drop are estimates, and DRC and LVS see the SRAM
  only as its LEF pins.
- Hold at FF is +3.6 ps at sign-off, at a scan input (a link from a lane's
  h_q into the coefficient read register), and +3.7 ps at a data pin of a
  soft-bit SRAM (release 1.3: +2.5 ps at a coefficient SRAM). The SRAM inputs
  keep the specification's hold margins (23 ps at SS, 0 ps at FF), but the
  pins rest on the typical-only model with a 10% derate, so their figures are
  estimates and should be renewed with the real macro's SS and FF models.
- Setup at 909 ps has +31.0 ps at SS, and the worst paths are the lanes'
  multipliers and the demapper's gain scaling, 20 to 30 cells deep and mostly
  SLVT (run record Release 1.4 paths). A faster grade would need changes to
  the multipliers, not to the floorplan.
- The equivalence of the final netlist with the RTL: the project's own
  equivalence step proves it with scan_en held at 0; sign-off's rtl check
  rests on random cycles for 795 of 17,905 compare points (bits of the lanes'
  multipliers).
- Mutants that survive: 19 in the default draw, and 27 and 91 in the draw
  with seed 2 (24 and 91 before release 1.7's cases), for the reasons given
  under Tests.
- The 3:1 block's DRC draws after ECO 2 cover 194 of the die's 300
  windows, past release 1.4's 193 but short of four fifths; the windows never
  drawn lie mostly over the SRAMs (run record Release 1.7, section DRC
  draws).
- Two paths of a capture cycle in test mode (test_mode high, scan_en low) are
  timed by neither mode: rst_n through the reset bypass, which shift bounds to
  2,500 ps without a hold check, and the switching of scan_en, which both modes
  hold constant. They rest on tester rules (rst_n steady from 2.5 ns before
  the capture edge to the next shift edge, scan_en switched well away from
  the clock edges), given in the specification, section Clocks and test. Every
  other path of a capture cycle is timed by func or shift at a bound at least
  as tight, for a capture period of 0.909 ns or more.
- The mode SDCs of the hand-off drive the inputs with `BUFx2_ASAP7_75t_R`, so
  a top that reads them must load the kit's RVT buffer library of its corner
  or replace the driver.
- The kit has a single RC model, so the hand-off carries one extraction and no
  RC corners (Tomintoul-MD integration notes, section Parasitics).
- Slot numbers are 4 bits, so 16 or more dropped slots in a row cannot be told
  from none.
- The rebuilds of releases 1.2 and 1.3 sign off with the lock check not
  applicable, because the sign-off command looks for the locked copy beside
  the checkout it runs in, and a rebuilt tree has none (run records Release
  1.2 rebuilt from main and Release 1.3 rebuilt from its commit).

## Hand-off

Chip integration places two instances of the block, one per carrier group.
`make eco2-views` builds release 1.7's views of the 3:1 block, made from ECO
2's layout, into `build/eco2/flow/views/`, and `make signoff` builds and
checks them. `make views` still builds release 1.4's own views into
`build/flow/views/`, which ECO 2 starts from. The derivatives' views are in
`build/2x1/flow/views/` and `build/w256/flow/views/`.

| View | File |
|---|---|
| GDS | `tomintoul.gds` |
| Abstract | `tomintoul.lef` (outline, pins, M9 supply straps as pins, obstructions by layer, cut back around each pin by the wide-metal spacing) |
| Timing of func and shift at SS and FF | `tomintoul_func_ss.lib`, `tomintoul_func_ff.lib`, `tomintoul_shift_ss.lib`, `tomintoul_shift_ff.lib` (each written in a session of its own, on sign-off's extraction, with no driving cell) |
| Netlist | `tomintoul.v` for simulation, `tomintoul_lvs.v` with the physical-only cells and supplies |
| Parasitics | `tomintoul.spef`, the extraction that sign-off timed at every corner |
| Constraints | `tomintoul_func.sdc`, `tomintoul_shift.sdc` |

To take release 1.4 over release 1.3, an integrator replaces the GDS, the
four Liberty views, both netlists, the SPEF and the two SDCs, and keeps the
LEF, which is release 1.3's byte for byte. The outline, the pins, the port
budgets, the chain ports and lengths and the supply pins stay. The func SDC
and views carry the 909 ps clock. The clock insertion delay to the registers
grew by 3.3 ps at SS and 2.2 ps at FF, the scan chains visit the flops in a
new order, so test patterns must be generated again from the new netlist, and
the block draws 60.4 mW at 1.1 GHz (estimates; Tomintoul-MD integration
notes, section Release 1.4). The same block and views serve a 1.0 GHz part.

`make views-check` compares the views with each other, with the final DEF,
with sign-off's extraction and with the block's own timing of 25 arcs in each
Liberty view, reads each mode SDC at each corner with only that corner's
libraries, and checks the GDS. `make abstract-route` places two instances of
the abstract as the integration notes advise and routes every signal pin to
the edge of a top die and the supply pins to a top grid. `make lef-compare`
compares the abstract's outline and pins with release 1.3's, which `make
release-1.3` rebuilds. That LEF is release 1.2's byte for byte.

The wide-SRAM derivative has the same views under the same names in
`build/w256/flow/views/`, which `make signoff-w256` builds and checks with
the same views check and routing check of the abstract. Its LEF equals
release 1.4's byte for byte, and `make lef-release-pins` holds its outline,
every pin and the M9 supply pins to release 1.4's abstract. An integrator
takes its GDS, Liberty views, netlists, SPEF and SDCs in place of release
1.4's and keeps the LEF and the top (Tomintoul-MD integration notes, section
Release 1.6: the wide SRAMs).

The 2:1 derivative has the same views under the same names in
`build/2x1/flow/views/`, which `make signoff-2x1` builds and checks with the
same views check and routing check of the abstract. Its abstract is new, and
`make lef-pins` holds each of its pins to release 1.4's by name, direction,
use, layer and edge. An integrator takes all of its views in place of the 3:1
block's, since the outline and pin places differ, and the budgets, chain
ports and supply nets stay (Tomintoul-MD integration notes, section Release
1.5: the 2:1 outline).

The Tomintoul-MD hand-off views document in doc/ says how each view is made,
and the Tomintoul-MD integration notes give the outline,
pins, supply connection, clock insertion delay, scan chains and what rests on
estimates. The SRAM arcs of the timing views rest on the typical-only SRAM
model, and the GDS holds the SRAM as an empty cell that the integrator
replaces with the real macro's layout.

## RTL freeze

The RTL was frozen at commit cb81441. The first placed
netlist with the scan flops in has 4,469.9 um2 of standard cells, and the
seven SRAMs take 9,831.36 um2. At 52% utilization that needs a core of
27,502 um2, or 287.24 by 95.75 um at 3:1. On the row and track grid (core
height a multiple of 2.16 um) the frozen outline is a core of 285.12 by
95.04 um (27,098 um2, 52.8%) and a die of 298.08 by 99.36 um (29,617 um2), and
the floorplan uses it from now on (run record RTL freeze). The first sign-off
runs called for no RTL change: every timing and electrical check passed, and
the failures were in the flow and the configuration. A later RTL change needs
a reason from a report, a review or a failing test.

One such change came from review findings R23 and R24 (Tomintoul-MD design
review). The slot number on the new llr_slot port lets the decoder see a
dropped slot, and a header now always ends the slot before it, so a short slot
no longer takes the next slot's header and beats. The outline stayed as frozen
and the four new pins joined the `llr_` group (commits b20edc2 and f1e1960,
run record Slot numbers and early headers).

The planned size was corrected after trial synthesis, not padded or cut. The
statement of work sized the block for about 50,000 cells, but at LANES = 4,
the larger accepted value, synthesis gave 25,470 cells (run first-placement),
because the lanes, the register file and the control units came in under
their estimates. The specification now plans about 26,000 cells at synthesis
and 32,000 routed (Tomintoul-MD specification, section Size), and its limits
set a ceiling of 52,000 synthesized cells. Run slot-numbers measured 25,398
and 31,226.

## Tests

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the model's self-test, checks that the generated cases match their
generator, measures the cancellation loop, runs the testbench with its
coverage and mutants through the sign-off command, and runs the flow through placement with its
checks: the equivalence of the placed netlist with the RTL, the floorplan and
scan check (and its bad case), the flow's fault tests and the sign-off early
checks on the placed DEF. The same runs for the 2:1 derivative (`make
ci-flow-2x1`): its placement, equivalence, floorplan check and bad case,
utilization and outline with a bad case, and the early checks, and for the
wide-SRAM derivative (`make ci-flow-w256`), with the floorplan check's
column-order bad case too. It then checks the fold of ECO 1 (`make
fold-verify`): that `eco/eco1.patch` comes out of the fold's sources and goes
back in exactly, that its model and testbench hunks are still in main's files
(they may have moved down, since the testbench gains cases), its bad cases, and
the 3:1 configuration's deliberate faults (ECO 1's two and release 1.7's
three) through the sign-off command, and last it runs the RTL in lockstep with release
1.2's function (`make lockstep`, against commit 0cd5fe2) over the twelve
bench runs and four random runs, and the wide-SRAM derivative's RTL in
lockstep with the 3:1 block's RTL (`make lockstep-w256`) over the twelve
bench runs and twelve random runs; `make verify` runs its bad case. `.ci/run`
installs what these use and calls it.

The testbench (`tb/tomintoul_tb.sv`) was written from the specification,
apart from the RTL. It plays the cases in `tests/cases/` into the block and
checks every LLR beat against the model's expected stream, in order and
exactly once, and it plans each case from its own headers and tables and fails
if that plan disagrees with the case's counts. Every run also checks the
handshake rules of the interface description: an offered beat holds until it
is taken, no beat comes before its sample, and the readies and llr_valid follow
the reset's cycle rules. The runs are listed in `design.json`:

| Run | Checks |
|---|---|
| test=workload | one 273-RB slot with the input always valid and llr_ready high; prints `FIGURE subcarrier_cycles` |
| test=mods | every modulation on every layer and all six layer masks |
| test=sizes | 273-RB slots of two symbols, a 1-RB slot of 14 symbols, 4-RB and 2-bundle slots |
| test=gaps | random gaps on both input streams |
| test=carrier | samples at the 100 MHz carrier's rate |
| test=backpressure | random llr_ready, and a long stop that fills the soft-bit buffer |
| test=faults | bad headers, count mismatch, coef_last inside a bundle, an overfull table, then resets mid-table and mid-slot; from release 1.7 also the cases `discards` (discarded beats of two 156-bundle tables meet six reads of a bundle in use, which is read again later) and `release` (eight slots ending at an early header or at their count while both tables are complete and a coefficient beat waits) |
| test=reset_ports | reset with valid and ready high on every port, first transfers after reset, a one-cycle reset, the test-mode reset |
| test=reset_backpressure | reset with the output stage full and llr_ready low |
| test=mixed | random gaps and llr_ready with a reset at a random beat |
| test=outside | extra sample beats before the first header and after every slot, which must be taken within 12 cycles |
| test=resync | two 273-RB slots of 14 symbols around a dropped one, a short slot ended by the next header, extra beats after a slot, a header straight after a header, and 20 headers so that the slot number wraps; a watchdog on the sample stream |

Since ECO 1 is in the sources, test=faults and test=outside also play the
case `tables`: 69-bundle tables under K of 1, 4, 68 and 69, long and short
tables in turn, a table one bundle short of K and K = 0 over a 69-bundle table
(Tomintoul-MD ECO 1, section Verification of function).

Every run also checks llr_slot, the slot number of each beat. From release
1.7 every run also checks the edge at which a released table shows at the
ports (interface description, section Table release): where a good slot's
release finds both tables complete and a beat of the next table waiting, with
llr_ready high and the coefficients at full pace, coef_ready must be low
after edge n-3 and high after edge n-2, n being the edge after which the
slot's last LLR beat is first offered. test=mods, sizes, faults, outside and
resync meet that case 46 times on each level. All twelve runs take about 7.6
s of simulation (run record Release 1.7 testbench). They cover 99.4% of the RTL's
lines and branches; the one branch not reached guards the register file's
write-port assertion, which no input can make true. The mutant check catches
29 of 30 mutants over all modules and 20 of 20 in control logic. The survivor
multiplies the index of the s1 slicer limit (`tmd_combine`) by 10 instead of
2. The simulator keeps only the index bits that the 8-bit field needs, which
gives back the original field for every mask, so no stimulus can show it. It is a known weakness of the testbench.

Drawn with `--seed 2`, the mutant check catches 29 of 30 and 19 of 20. Its two
survivors cannot be seen at the ports either, so they stay listed. Mutant 27
(24 before release 1.7's cases) inverts the unpacker's flag that waits for a bundle's gains (`tmd_unpacker`),
which makes the flag toggle every cycle where it should hold. The demapper
loads the gains of a bundle's first subcarrier exactly 25 cycles after the flag
is set, and at that odd distance the toggling flag reads as set, so every
bundle is still read in the same cycle. Mutant 91 loads the lanes' pass-2
coefficient registers for a bundle's first subcarrier in every slot of its
frame but slot 4 (`tmd_sequencer`).
The read register changes only when a header is taken, with nothing in flight,
or at slot 4 of the frame in which the demapper loads the gains of a bundle's
first subcarrier. The subcarrier in pass 2 of that frame was admitted two
frames after that one, so it belongs to the same bundle, which has at least 12
subcarriers, and the lanes still multiply by the same coefficients. Each
mutated netlist was simulated in lockstep with the RTL over the twelve runs
and over two runs of about 5 million cycles of random short tables, short and
bad slots and resets, each with about 7,850 bundle reads and 63,000 pass-2
coefficient checks of a bundle's first subcarrier. No port differed.

Drawn with `--seed 3`, the mutant check catches 30 of 30 on both RTL sets
from release 1.7. Before it, its mutant 30 (`write = pop` in the coefficient
memory, so that a discarded beat that pops during a bundle read is written at
the read address) survived on both, and the case `discards` now catches it.
Release 1.7's faults are planted in both levels' configurations and must
fail the bench (`make bench17-faults`): `write = pop` in each coefficient
memory, and the table released one cycle before and one cycle after the
slot's last soft-bit write.

## Building

| Command | What it does |
|---|---|
| `LEVEL=tomintoul_2x1` | any target below for the 2:1 derivative: its outline settings (`flow/outline/tomintoul_2x1.tcl`), configuration, build folder `build/2x1/` and sign-off folder; the 3:1 block (`LEVEL=tomintoul`) is the default |
| `LEVEL=tomintoul_w256` | any target below for the wide-SRAM derivative: its design file `design_w256.json` (RTL files and SRAM masters), constraints (`constraints/tomintoul_w256_*.sdc`), outline settings (`flow/outline/tomintoul_w256.tcl`, with its SRAM columns and pin spans), configuration, build folder `build/w256/` and sign-off folder |
| `make signoff-w256` | `make signoff` for the wide-SRAM derivative, whose own checks find no GATE.S.1 site in its layout and hold its abstract's outline, pins and M9 supply pins to release 1.4's (`make lef-release-pins`, which rebuilds release 1.4 first; `make lef-release-pins-bad` fails a pin and a supply strap moved by one track) |
| `make lockstep-w256` | the wide-SRAM derivative's RTL in lockstep with the 3:1 block's RTL, every output port in every cycle, over the twelve bench runs, six free random runs and six runs of planned tables; `make lockstep-w256-bad` fails the pairs written with their halves swapped |
| `make trial-route` | global route and the first detailed iterations of a placed stage (`TRIAL_STAGE`, `5_place` by default), with the markers of each iteration counted along each SRAM's pin edge and in the west column; `make trial-markers-bad` fails a report it cannot parse |
| `make signoff-2x1` | `make signoff` for the derivative, whose own checks hold its abstract's pins to release 1.4's (`make lef-pins`, which rebuilds release 1.4 first) and find no GATE.S.1 site in its layout (`make gate-s1-sites`) |
| `make synth` | synthesis of the flat netlist (`build/flow/1_synth.v`) |
| `make unit-counts` | cell count per unit from a synthesis that keeps each unit |
| `make floorplan` | floorplan, pins, taps and supply grid |
| `make place` | scan swap, global placement, eight scan chains, repair, detailed placement and timing reports |
| `make layout` | clock tree, repair, routing, extraction, the ECO stage and the GDS (`build/flow/final.*`) |
| `make signoff` | every stage to GDS that is out of date (all of them from a clean checkout), the hand-off views, ECO 2 on that layout with its own views, the whole sign-off run on ECO 2's layout, then on the same layout the project's own scripts, the count of hold cells, the equivalence of the final netlist, the check of the views, the routing check of the abstract, the abstract against release 1.3's (which runs `make release-1.3` first) and byte for byte against release 1.4's, and no GATE.S.1 site; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco2` | ECO 2 on release 1.4's routed layout in `build/eco2/flow`: every OA332x1 and AO332x1 at a row's open edge made its x2 twin, the changed nets routed again, extraction, GDS and timing reports, with the one-site gaps between logic cells at a row's open edge listed before and after (`make edge-gaps`) and the DEF's components and nets held to the ECO's lists; `make eco2-views` writes its views, `make eco2-lef` holds its abstract to release 1.4's byte for byte, `make eco2-equivalence` proves its netlist equal to the RTL and `make eco2-image` draws both places; `make eco2-changes-bad`, `make edge-gaps-bad` and `make eco2-lef-bad` show the checks failing |
| `make views` | the hand-off views in `build/flow/views/` (see Hand-off below); `make views-check` checks them against each other, the final DEF, sign-off's extraction and the block's own timing, and `make views-check-bad` shows the check failing on seven broken views |
| `make abstract-route` | two instances of the abstract routed from a top die; `make abstract-route-bad` shows it failing on a pin moved under its obstruction |
| `make scripts-signoff` | scan shift through every chain, four-state reset simulation, SLVT share, utilization and outline, register-file area and read slack, SRAM-path margin, loop length, clock insertion delay, spare cells; `make scripts-signoff-bad` shows each failing on a broken input |
| `make hold-cells` | the hold-repair cells of the final netlist by class, against the bar of 2,000; `make hold-cells-bad` fails release 1.2's netlist |
| `make setup-paths` | the worst 200 setup paths at SS of one stage (`PATHS_STAGE`, `final` by default, or `5_place` and any other; `PATHS_FLOW`, the level's build folder by default) by class: units, start and end registers, logic depth, cell and wire delay, thresholds and drives, wires over the SRAMs and the register file's read ports, with the failing endpoints and TNS of the whole design, in `build/paths/`; `make setup-paths-bad` shows it failing on an unplaced layout, parasitics of the clock net alone and a table without rows |
| `make congestion` | global route of a placed stage (`CONGESTION_STAGE`, `5_place` by default) with the flow's layers and adjustment, and a map of the router's track use drawn from its guides (`build/.../congestion/`); `make congestion-map-bad` shows the map failing on broken guides and a die cut short |
| `make equivalence-final` | the final netlist against the RTL, with scan_en held at 0 |
| `make drc-draws`, `make drc-windows` | further draws of the sign-off DRC over other windows of the die (`DRC_SEEDS`, for the 3:1 block after ECO 2 seeds 5, 9, 16, 24, 33, 36, 39, 42, 44, 48, 50 and 60; for the 2:1 derivative seeds 1 to 14 and 21 to 23; for the wide-SRAM derivative 1, 2, 6, 9 to 12, 20 to 22, 28, 43, 66 and 76), and the windows and markers by rule that the draws cover, against release 1.4's 193 windows (the 2:1 derivative: 210 of its 325, release 1.4's share; the wide-SRAM derivative: release 1.4's 193); `make drc-windows-bad` and `make drc-windows-count-bad` show the count failing |
| `make gate-s1-block`, `make gate-s1-sites` | a block of kit cells through the kit's DRC deck, which shows GATE.S.1 at the short first gate of OA332x1 and AO332x1 in the bottom and top rows, and every GATE.S.1 site of a layout (`GATE_S1_GDS`) with the cells there, which for every level's final layout must be none; `make gate-s1-block-bad` and `make gate-s1-sites-bad` show the checks failing |
| `make drc-probe` | draws of the sign-off DRC (`PROBE_SEEDS`) stopped once their windows are cut, about three minutes each, and a pick of seeds (`PROBE_PICK`) by the windows they add, holding the windows of given places (`PROBE_PLACES`) and of the wires of listed nets (`PROBE_DEF`, `PROBE_NETS`); `make drc-probe-bad` refuses a draw short of its windows |
| `make gate-rules` | GATE.S.1 and GATE.ACTIVE.S.4, each alone over a layout's whole GDS (`GATE_RULES_GDS`), every marker listed with its cell and row neighbours, none allowed unless `GATE_RULES_LIMITS` says so; `make gate-rules-bad` shows it failing |
| `make gate-active-block`, `make gate-active-masters` | blocks of kit cells through the kit's deck: the 2:1 derivative's AO211x2 and its neighbours with variants, each case's GATE.ACTIVE.S.4 count checked, and every LVT and SLVT master alone; `make gate-active-block-bad` fails the block without its AO211x2 |
| `make bench17-faults` | release 1.7's planted faults through the sign-off command's faults check for the 3:1 block and the wide-SRAM derivative: `write = pop` in each coefficient memory, the table released a cycle early and a cycle late |
| `make release-1.2`, `make release-1.2-signoff` | release 1.2 rebuilt from its commit in `build/r12/tree` with that commit's own make, compared file by file with the released files (`runs/release-1.2-files.sha256`), then signed off there (release 1.1 as frozen and ECO 1); `make release-1.2-bad` shows the comparison failing |
| `make release-1.3`, `make release-1.3-signoff` | release 1.3 rebuilt from its commit in `build/r13/tree` with that commit's own make (layout and views), compared file by file with the released files (`runs/release-1.3-files.sha256`, written by `make release-1.3-manifest` from the release run's build), then signed off there with the commit's own `make signoff`, which holds the abstract to release 1.2's as `make release-1.2` rebuilds it; `make release-1.3-bad` shows the comparison failing |
| `make release-1.5`, `make release-1.5-head` | release 1.5 rebuilt from its commit in `build/r15/tree` with that commit's own make (`LEVEL=tomintoul_2x1 layout views`) and compared file by file with `runs/release-1.5-files.sha256`, and the 2:1 derivative built at the head against the same list; `make release-1.5-bad` and `make release-1.5-head-bad` show the comparison failing |
| `make release-1.4`, `make release-1.4-head` | release 1.4 rebuilt from its commit in `build/r14/tree` with that commit's own make (layout and views) and compared file by file with `runs/release-1.4-files.sha256`, and the 3:1 block built at the head against the same list; `make release-1.4-bad` and `make release-1.4-head-bad` show the comparison failing |
| `make release-1.6`, `make release-1.6-head` | release 1.6 rebuilt from its commit in `build/r16/tree` with that commit's own make (`LEVEL=tomintoul_w256 layout views`) and compared file by file with `runs/release-1.6-files.sha256`, and the wide-SRAM derivative built at the head against the same list; `make release-1.6-bad` and `make release-1.6-head-bad` show the comparison failing |
| `make release-1.7`, `make release-1.7-head` | release 1.7 rebuilt from its commit in `build/r17/tree` with that commit's own make (`layout views eco2 eco2-views`) and compared file by file with `runs/release-1.7-files.sha256` (synthesis, ECO 2's final files and views), and the 3:1 block built at the head against the same list; `make release-1.7-bad` and `make release-1.7-head-bad` show the comparison failing |
| `make lef-compare` | the abstract against release 1.3's (release 1.2's byte for byte): outline and every pin; `make lef-compare-bad` fails a pin moved by one track |
| `make lef-pins` | the derivative's abstract against release 1.4's: every pin's name, direction, use, layer and edge; `make lef-pins-bad` fails a renamed pin and a pin moved to another edge |
| `make fold-check`, `make fold-verify` | ECO 1's patch reversed out of the sources and applied again with no fuzz, its bad case, and the two deliberate faults of ECO 1 through the sign-off configuration |
| `make causes` | the figures of the record of release 1.2's hold cells and standard-cell power, from the rebuilt release 1.2 |
| `make register-groups`, `make lockstep` | each register group's flops, power and load rate in the workload; the RTL in lockstep with release 1.2's function (`make lockstep-bad` shows it failing) |
| `make pin-table` | regenerates the pin table of the integration notes from the final DEF |
| `make equivalence` | the placed netlist against the RTL |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench`, `make mutants` | the testbench, and the testbench with mutants, through the sign-off command |
| `make loop` | the cancellation loop test |

build/ holds every generated file and is never committed. The tools each step
uses, with their versions, are listed in `tools/README.rst`. The sign-off
command `signoff` must be installed; the project's sign-off configurations
are `signoff/tomintoul.toml` for the 3:1 block, `signoff/tomintoul_2x1.toml`
for the 2:1 derivative and `signoff/tomintoul_w256.toml` for the wide-SRAM
derivative. Each includes its own copy of the specification's locked limits
(`signoff/tomintoul.limits.toml`, `signoff/tomintoul_2x1.limits.toml`,
`signoff/tomintoul_w256.limits.toml`) and the common settings in
`signoff/tomintoul.common.toml` (ports, scan, crossings and ECO 1's
deliberate faults), and adds its SRAM masters, its modes with their
constraints, release 1.4's goals (a period of at most 0.909 ns, cell area and
standard-cell power) and its own core width and height.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review table, integration notes, hand-off views |
| `rtl/` | the RTL, one module per file, top `tomintoul` |
| `rtl_w256/` | the wide-SRAM derivative's coefficient memory and soft-bit buffer, with the released module names, and its 256x256 SRAM wrapper |
| `model/` | bit-exact model, test-case generator and the model's self-test |
| `tests/cases/` | generated test inputs and expected outputs |
| `eco/` | ECO 1's patch of the RTL, model, generator and testbench, kept to show the fold, and its make rules |
| `tests/faults/` | ECO 1's two deliberate faults, as patches of the RTL |
| `tests/loop/` | the cancellation loop test |
| `tb/` | the top-level testbench, and a clock-gate cell model for the project's own simulations |
| `constraints/` | SDC for the func and shift modes, and the wide-SRAM derivative's, which read them |
| `flow/` | the layout scripts and settings, by stage, and the outline settings of each level in `flow/outline/` |
| `scripts/` | the floorplan and scan check, the cell count per unit, the project's sign-off scripts, the view check and its timing and SDC sessions, the routing check of the abstract, the pin table, the DRC window count, the GATE.S.1 sites, the congestion map and the comparison of abstracts |
| `tools/` | the tool layer: make include, synthesis script, equivalence script, tool notes |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table and the records of decisive runs |
