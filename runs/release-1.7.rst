Release 1.7
===========

Release 1.7 is commit a8c7c08. It closes four listed defects of the released
parts and moves only the 3:1 block (level ``tomintoul``). The function,
ports, outline, pins, supply straps and targets are unchanged:

- The testbench gained the table-release check and the ``discards`` and
  ``release`` cases, after the interface description stated the edge at which
  a released table shows at the ports (section Table release). ``write =
  pop`` in both coefficient memories and a release one cycle early or late
  now fail the bench (run record Release 1.7 testbench).
- ECO 2 made the two OA332x1 at the bottom row's open edge of release 1.4's
  routed layout OA332x2, so the 3:1 block has no GATE.S.1 marker left (run
  record ECO 2, the GATE.S.1 cure on release 1.4).
- The 2:1 derivative's GATE.ACTIVE.S.4 marker was traced to the kit's AO211x2
  and reproduced on blocks of kit cells, so its layout was not changed (run
  record GATE.ACTIVE.S.4 in the AO211x2, and both gate rules over every
  level).
- The fold check of ECO 1 holds main's model and testbench to ECO 1's hunks
  (design review notes, R40).

The first commit of the release (febb940) added
``runs/release-1.6-files.sha256``, written from a rebuild of a2d12c0 with
its own make, ahead of any shared change. Releases 1.4, 1.5 and 1.6 were
built at the release commit and equal their lists (below).

Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of a8c7c08, with an empty build folder and the locked limits beside
it. It built the 3:1 block from synthesis to GDS at the default eight threads
with release 1.4's views, then ECO 2 and ECO 2's views, ran the sign-off
command with the release bars on ECO 2's layout and then every project check
of the level on it, rebuilding release 1.3 from its commit for the comparison
of the abstract. It passed in 30 minutes. Its release 1.4 files
(``build/flow``) equal release 1.4's digest list, and its ECO 2 files equal
``runs/release-1.7-files.sha256``, the list of an earlier release run of the
same sources, on whose build the DRC draws below were made.

The sign-off command's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 113 s
            note: placement: frozen.except allows 3 changes
    PASS  bench        15 of 15 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  slack        36 of 36 items passed, 113 s
    PASS  power        3 of 3 items passed, 462 s
    PASS  ir           2 of 2 items passed, 602 s
    PASS  rtl          7 of 7 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 695 s
            note: survivor 19 (all): rtl/tmd_combine.sv:76: bit 3 of a constant inverted in 'cfg_mod[2*layer_s1 +: 2]'
    PASS  drc          3 of 3 items passed, 674 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       5 of 5 items passed, 48 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_subcarrier_cycles=6 synth_cells=25557 die_area_um2=29617 core_area_um2=27098 cell_area_um2=4632.1 wire_length_um=2.1178e+05 power_mw=60.397 period_ns=0.909 setup_slack_ns=0.030988 hold_slack_ns=0.003611 timed_endpoints=24471 exceptions=8 excepted_endpoints=220 max_delays_ns=3 standard_cell_power_mw=17.705
    SIGNOFF PASS tomintoul: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check held ECO 2's DEF to release 1.4's final DEF and counted 2
cells resized, 3 moved, none added or removed and 39 nets routed again. The
faults check planted ECO 1's two faults and release 1.7's three for the 3:1
block, and the bench failed on each. The project's checks after it::

    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 14.7% (4205 of 28649 cells), limit 35%
    utilization 53.4% at first placement (32474 instances), wanted 52% within 2%
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_setup_in_min_ps 290.7 (at u_coef_mem.g_sram[1].u_sram.u_macro/ce_in)
    FIGURE sram_setup_out_min_ps 555.1 (at u_softbit_buf.llr_data[184]$_DFFE_PP_/D)
    FIGURE sram_hold_in_ss_min_ps 54.6 (at u_softbit_buf.u_high.u_macro/wd_in[66])
    FIGURE sram_hold_in_ff_min_ps 3.7 (at u_softbit_buf.u_high.u_macro/wd_in[66])
    loop_cycles 14
    spare-cells: 26 groups of 12 cells, every input tied low by its group, no output connected
    PASS 557 hold-repair cells, at most 2000
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined
    release_files: 16 files equal the release's, by runs/release-1.3-files.sha256
    compare-lef: outline and 450 pins as in build/r13/tree/build/flow/views/tomintoul.lef
    eco2-lef: build/eco2/flow/views/tomintoul.lef is build/flow/views/tomintoul.lef byte for byte
    gate-s1: 0 of 1379 OA332x1 and AO332x1 have a first gate open at a row's edge
    FIGURE gate_s1_sites 0
    FIGURE gate_s1_markers 0

The equivalence step proved ECO 2's netlist equal to the RTL with scan_en
held at 0. The digest list of release 1.7's built files
(``runs/release-1.7-files.sha256``: synthesis, ECO 2's final files and its
views) was written again from this run's build, and no digest changed.
``make release-1.7`` rebuilt a8c7c08 in ``build/r17/tree`` with its own make
in 5 minutes and gave
``release_files: 16 files equal the release's, by
runs/release-1.7-files.sha256``. In the same checkout, after the
run, ``make release-1.5-head`` and ``make release-1.6-head`` built the two
derivatives, which release 1.7 does not move, and gave::

    release_files: 16 files equal the release's, by runs/release-1.5-files.sha256
    release_files: 16 files equal the release's, by runs/release-1.6-files.sha256

The new testbench passes on both derivatives' configurations (``signoff run
... --only lock,design,bench``, 15 of 15 items each, run release-1.7-bench).

Against release 1.4
-------------------

Release 1.4's figures are those of its release run (run release-1.4). Power,
IR drop and every SRAM figure rest on the typical-only SRAM model and are
estimates.

=========================================  ======================  ======================
Figure                                     Release 1.4             Release 1.7
=========================================  ======================  ======================
Setup, func, SS (909 ps)                   +31.0 ps                +31.0 ps
Setup, func, FF                            +225.5 ps               +226.3 ps
Setup, shift, SS (5 ns)                    +1,628 ps               +1,627.7 ps
Hold, SS                                   +13.9 ps                +13.3 ps
Hold, FF                                   +3.6 ps                 +3.6 ps
SRAM inputs, setup at SS                   +290.2 ps               +290.7 ps
SRAM inputs, hold at SS and FF             +54.6 ps, +3.7 ps       +54.6 ps, +3.7 ps
Register file read slack, SS and FF        +562.3 ps, +721.8 ps    +562.3 ps, +721.8 ps
Cell area (bar 4,800 um2)                  4,632.0 um2             4,632.1 um2
Power at TT, workload                      60.4 mW                 60.4 mW
Standard cells (bar 18.4 mW)               17.71 mW                17.71 mW
IR drop (bar 3%)                           1.24%                   1.24%
Wire length                                211,754 um              211,780 um
Hold cells (bar 2,000)                     557                     557
SLVT share (bar 35%)                       14.7%                   14.7%
Port registers from the mean (bar 45 ps)   11.8 ps                 12.2 ps
Clock insertion, registers, SS mean        328.4 ps                328.5 ps
Scan chains                                8 of 693 to 694         8 of 693 to 694
Loop, throughput                           14, 6.000               14, 6.000
Spare cells                                26 groups of 12         26 groups of 12
Mutants (default draw)                     29 of 30                29 of 30
Deliberate faults caught                   2 of 2                  5 of 5
Abstract                                   release 1.3's           release 1.4's, byte for byte
GATE.S.1 sites over the whole die          2 (22 markers)          0
=========================================  ======================  ======================

The testbench
-------------

The interface description now states the edge (section Table release): if
a slot's last LLR beat is first offered after edge n with llr_ready high,
its table was released at edge n-2, and with both tables complete and one
beat of the next table waiting, coef_ready is low after edge n-3 and high
after edge n-2. It follows from the soft-bit write, which releases the table,
and the read and output stage behind it, and the RTL agreed at every one of
the 46 releases that the check judged on each level. The ``discards`` case
lets discarded beats of two 156-bundle tables meet six reads of a bundle in
use, one round with each table and beats of all five places of a bundle, and
reads the bundle again later. Both cases joined test=faults, and the check
joined every run, so there are still twelve runs, in 7.6 s of simulation.
The workload run's FIGURE line is 6.000 before and after on both levels.

========================================  ================================================
Planted fault                             Caught by
========================================  ================================================
``write = pop``, 3:1 coefficient memory   test=faults, case discards
``write = pop``, wide-SRAM memory         test=faults, case discards
Table released one cycle early            the release check in mods, sizes, faults,
                                          outside and resync, on both levels
Table released one cycle late             the same runs, on both levels
========================================  ================================================

Mutant draws (``--only lock,design,bench,coverage,mutants``, each in its own
folder):

==============  =======  ==================  ==============  ==============  ===========
Level           Draw     Lines, branches     All modules     Control logic   Survivors
==============  =======  ==================  ==============  ==============  ===========
tomintoul       default  99.46%, 99.39%      29 of 30        20 of 20        19
tomintoul       seed 2   99.46%, 99.39%      29 of 30        19 of 20        27, 91
tomintoul       seed 3   99.46%, 99.39%      30 of 30        20 of 20        none
tomintoul_w256  default  99.47%, 99.40%      29 of 30        20 of 20        20
tomintoul_w256  seed 2   99.47%, 99.40%      29 of 30        19 of 20        27, 91
tomintoul_w256  seed 3   99.47%, 99.40%      30 of 30        20 of 20        none
==============  =======  ==================  ==============  ==============  ===========

Seed 3's ``write = pop`` (mutant 30) survived on both levels before these
cases and is now caught. The survivors are those argued before (README,
section Tests): 19 and 20 change an index constant that the simulator drops,
27 (24 in earlier draws) toggles a flag that still reads as set when it is
used, and 91 loads the same coefficients in another slot.

ECO 2
-----

ECO 2 (``make eco2``) runs on release 1.4's routed database and changes only
the places below. ``doc/eco2_places.png`` (``make eco2-image``) shows each,
release 1.4 on the left and ECO 2 on the right, with the nets routed again.

========================  ======================  ======================  ================
Instance                  Release 1.4             Release 1.7             x (um)
========================  ======================  ======================  ================
``_46134_``               OA332x1 (LVT)           OA332x2 (LVT)           26.892
``_46305_``               OA332x1 (LVT)           OA332x2 (LVT)           52.326 to 52.218
``_46272_``               AND3x1 (SLVT)           moved two sites west    52.002 to 51.894
``_46322_``               AND3x2 (LVT)            moved two sites west    51.624 to 51.516
two fillers               replaced by one-site fillers
========================  ======================  ======================  ================

The 25 nets on the four cells were routed again, and the router moved 14
other nets aside where their wires met the new pins, keeping their
connections (39 nets in all). ``make eco2-changes`` holds every other
component, pin, supply shape and net of the DEF to release 1.4's.

Both gate rules over every level
--------------------------------

``make gate-rules`` ran GATE.S.1 and GATE.ACTIVE.S.4 each alone over each
level's whole GDS:

=========================  ==================  ==================
Layout                     GATE.S.1 markers    GATE.ACTIVE.S.4
=========================  ==================  ==================
3:1, release 1.4           22 (2 places)       0
3:1, release 1.7 (ECO 2)   0                   0
2:1, release 1.5           0                   1 (``remap3046``)
Wide-SRAM, release 1.6     0                   0
=========================  ==================  ==================

The GATE.ACTIVE.S.4 marker lies inside the 2:1 derivative's only AO211x2.
The kit's AO211x2 draws its second gate uncut through both halves of the
cell, crossing active in the upper half only, and its first lower active
starts 5 nm east of that gate, where every other active edge of the cell
keeps 9 nm. The deck filters the marker, not the gate, for a channel, so the
5 nm gap is marked. A block of kit cells marks it in the LVT and SLVT cell,
flipped, in an FS row and beside fillers of both flavours or inverters, and
no other LVT or SLVT master alone. The cause is the kit's cell, and the 2:1
layout was not changed.

DRC draws
---------

Sign-off draws 60 of the die's 300 windows of 9.936 um and chooses them
anew on a new layout, so the draws were picked for ECO 2's layout. ``make
drc-probe`` started draws of the default seed and seeds 1 to 64 and stopped
each once its windows were cut. The default draw and seeds 1 and 4 cut the
same windows on release 1.4's GDS and on ECO 2's, and the default draw and
seeds 1 to 16 picked 193 windows on release 1.4's GDS, as its full draws had. The pick
then took the default draw, which the release run makes, and the seeds that
hold every window crossed by ECO 2's 39 changed nets that any draw reaches,
then the seeds that add the most windows: 5, 9, 16, 24, 33, 36, 39, 42, 44,
48, 50 and 60 (now ``DRC_SEEDS`` of the 3:1 block). Three windows that the
changed nets cross, (5, 7), (6, 4) and (11, 4), were drawn by none of the 65
probed draws. They lie over coefficient SRAMs 2 and 4.

The twelve seeds were drawn with the command of ``make drc-draws``, run side
by side (seven at ``-j 1``, five at ``-j 2``) on a build of ECO 2's layout
whose files have the digests of ``runs/release-1.7-files.sha256``, as the
release run's do. Every draw passed, with no GATE.S.1 or GATE.ACTIVE.S.4 marker
and no marker of a rule that sign-off judges. With the release run's own
default draw, ``scripts/drc_windows.py`` gave::

    draw (the release run's drc): 60 windows, 60 new, 60 of 300 covered
    ...
    draw build/drc-draws/seed60/drc: 60 windows, 6 new, 194 of 300 covered
    FIGURE drc_windows_covered 194
    FIGURE drc_windows_total 300
    FIGURE drc_net_windows 38
    FIGURE drc_net_windows_drawn 35
    FAIL drc-windows: 3 of the 38 windows that the listed nets cross were never drawn: (5, 7) (6, 4) (11, 4)

The bar of 193 windows is met. The map, north row first, with # for a drawn
window::

    ##############.#############.#
    ..#..#...#.##############..#.#
    ..#........#.####.#######..##.
    ..#.##.....##.##############..
    ..#.###.....############...##.
    .##..#.####.###########.....##
    ..#..#.#.##.########.#....#...
    ..#..#.#.###########.#..####..
    #.#.##.#.##.#######.......##..
    ..#################..#.#######

The first changed place (``_46134_``, x = 26.892 to 27.594 um) lies in
window (2, 0), drawn by seed 16. The second (``_46305_``, ``_46272_`` and
``_46322_``, x = 51.516 to 52.920 um) lies in window (5, 0), drawn by seeds
5, 16, 44 and 48. Within 1 um of the changed cells those draws mark only
rules that stock blocks break and sign-off does not judge, the same rules as
in every window of the die (seed 16: LIG.S.4-5 2, M1.S.2 2, M5.S.5 2,
V2.M3.AUX.2 6, V4.M5.AUX.2 12, V5.M6.AUX.2 18).

==========================  ===================  ==================================
Window                      Holds                Drawn by
==========================  ===================  ==================================
(2, 0)                      ``_46134_``          seed 16
(5, 0)                      ``_46305_``,         seeds 5, 16, 44, 48
                            ``_46272_``,
                            ``_46322_``
35 other windows            changed nets only    the draws above
(5, 7), (6, 4), (11, 4)     wires of changed     none of 65 probed draws
                            nets over SRAMs
==========================  ===================  ==================================


Not checked
-----------

- The table-release check covers a backlog of one waiting beat with
  llr_ready high and coefficients at full pace; runs with gaps,
  back-pressure or resets judge no release.
- The design rule manual's wording of GATE.ACTIVE.S.4 was not read.
- The windows of the changed places hold markers of the stock rules that
  sign-off does not judge, as every drawn window does. No marker there means
  no marker of a judged rule and none of GATE.S.1 or GATE.ACTIVE.S.4.
- Three windows that wires of changed nets cross, over SRAMs 2 and 4, were
  never drawn.
- The ``--record`` run renewed 14 of the 3:1 block's 15 figures in
  ``runs/signoff.csv``. standard_cell_power_mw, a goal's figure, kept release
  1.4's 17.7065 mW (release 1.7: 17.705 mW).
- The 2:1 and wide-SRAM derivatives were not signed off again: their builds
  equal their lists and their bench passes, and nothing they build from
  changed.
