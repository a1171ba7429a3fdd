Release 1.6
===========

Release 1.6 is commit a2d12c0, the wide-SRAM derivative of release 1.4
(level ``tomintoul_w256``). The coefficient memory holds lanes 0 and 1 and
lanes 2 and 3 in two fakeram7_256x256 pairs and keeps SRAM 4, and the
soft-bit buffer is one fakeram7_256x256, so four SRAMs take the place of
seven. Everything else is release 1.4's: the function cycle for cycle, the
locked testbench, the ports and budgets, the 909 ps func period, the 3:1
outline, the supply straps and the abstract (specification, section
Derivative with wide SRAMs). The first floorplan of the plan, with 7 um pair
channels, was kept (run record Release 1.6 paths at the first placement).
One change followed the first full layout, for GATE.S.1 (below). Releases
1.4 and 1.5 were held to their digest lists at every shared change and stand
as released.

Release run
-----------

The release run was ``make signoff-w256 SIGNOFF_FLAGS=--release`` on a clean
checkout of a2d12c0, with an empty build folder and the locked limits beside
it. It built the derivative from synthesis to GDS at the default eight threads
and its views, ran the sign-off command with the release bars and then every
project check of the level, rebuilding release 1.4 from its commit for the
comparison of the abstract. It passed in 47 minutes. Its final DEF is the
same file as the working tree's run that wrote the derivative's rows of
``runs/signoff.csv`` with ``--record`` (run release-1.6-record), on which the
DRC draws below were made.

The sign-off command's verdict lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 223 s
    PASS  coverage     3 of 3 items passed, 514 s
    PASS  bench        15 of 15 items passed, 622 s
    PASS  power        3 of 3 items passed, 723 s
    PASS  clocks       10 of 10 items passed, 742 s
    PASS  rtl          7 of 7 items passed, 851 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  drc          3 of 3 items passed, 1297 s
    PASS  mutants      2 of 2 items passed, 1340 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       2 of 2 items passed, 57 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_subcarrier_cycles=6 synth_cells=25904 die_area_um2=29617 core_area_um2=27098 cell_area_um2=4697.3 wire_length_um=2.0947e+05 power_mw=51.171 period_ns=0.909 setup_slack_ns=0.024417 hold_slack_ns=0.004938 timed_endpoints=24919 exceptions=8 excepted_endpoints=220 max_delays_ns=3 standard_cell_power_mw=17.754
    SIGNOFF PASS tomintoul_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check held power_mw to the specification's 54.0 mW, and
period_ns, cell_area_um2 and standard_cell_power_mw to release 1.4's goals.
The SRAMs were drawn at their Liberty power plus the limits' 3 mW for the
256x128 and 6 mW for each 256x256, and every figure that rests on them is an
estimate. The project's checks after it::

    scan chains 8, flops 5677, all seen (lengths 709 to 710, 774 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 15.4% (4455 of 28997 cells), limit 35%
    utilization 53.5% at first placement (30971 instances), wanted 52% within 2%
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_derates cells 0.95/1.05, nets 0.95/1.05, fakeram7_256x256 0.9/1.1, fakeram_256x128 0.9/1.1
    FIGURE sram_setup_in_min_ps 329.1 (at u_coef_mem.g_pair[0].u_sram.u_macro/ce_in)
    FIGURE sram_setup_out_min_ps 575.2 (at u_softbit_buf.llr_data[174]$_DFFE_PP_/D)
    FIGURE sram_hold_in_ss_min_ps 60.5 (at u_softbit_buf.u_sram.u_macro/wd_in[192])
    FIGURE sram_hold_in_ff_min_ps 5.8 (at u_softbit_buf.u_sram.u_macro/wd_in[192])
    loop_cycles 14
    spare-cells: 26 groups of 12 cells, every input tied low by its group, no output connected
    PASS 655 hold-repair cells, at most 2000
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined
    gate-s1: pass
    release_files: 16 files equal the release's, by runs/release-1.4-files.sha256
    compare-lef: outline and 450 pins, supply pins VDD VSS among them, as in build/r14/tree/build/flow/views/tomintoul.lef; obstructions not compared

The equivalence step proved the final netlist equal to the derivative's RTL
with scan_en held at 0. In the same checkout, after the run, ``make
release-1.4-head`` and ``make release-1.5-head`` built the 3:1 block and the
2:1 derivative, and each gave::

    release_files: 16 files equal the release's, by runs/release-1.4-files.sha256
    release_files: 16 files equal the release's, by runs/release-1.5-files.sha256

Function
--------

The locked testbench ran on the derivative's design file at 0.909 ns: 12 of
12 bench runs passed, coverage was 99.5% of lines and 99.4% of branches, and
29 of 30 mutants and 20 of 20 in control logic were caught. The survivor is
release 1.4's mutant in the combiner's s1 slicer limit. Every mutant drawn in
the new units was caught. ``make lockstep-w256`` compares every output port
of the derivative's RTL with the 3:1 block's RTL in every cycle, over the
twelve bench runs, six free random runs and six runs of planned tables
(2,000,000 cycles each: short, full, cut at each beat of a bundle and
overlong tables, about 3,000 resets in the middle of a table and
back-pressure on both ports), and found no difference. Its bad case, the
pairs written with their halves swapped, fails. The rtl check rests on random
cycles for 794 of 18,256 compare points, as the 3:1 block's does.

GATE.S.1 at a one-site filler
-----------------------------

The first full layout (run release-1.6-record before the change, its first
whole sign-off) passed sign-off but failed ``make gate-s1-sites`` with two
sites of 11 markers, at x = 79.363 and 80.227 um in the first row above pair
1 (y = 88.29 um, an FS row with no row below it over the SRAM). Neither lay
at an OA332x1 or AO332x1::

    site x 79.363 to 79.451, y 88.275 to 88.580: 11 markers; INVx1_L FS at (79.218, 88.29), FILLERxp5_L FS at (79.380, 88.29), AO32x1_L FS at (79.434, 88.29), BUFx12f_L N at (79.164, 88.56)
    site x 80.227 to 80.315, y 88.275 to 88.580: 11 markers; BUFx4_L S at (79.830, 88.29), FILLERxp5_L FS at (80.244, 88.29), AO32x1_L FS at (80.298, 88.29), ...

The kit's logic cells draw their gates from -0.005 to 0.2755 um, its fillers,
decaps and taps from -0.005 to 0.275 um. In an FS row the logic cells' gates
therefore end 0.5 nm below the filler's. Where a row lies beyond, the gates
of the two rows merge. At a row's open edge, the gates on either side of a
one-site filler face each other across 88 nm over that 0.5 nm, which the
rule marks as it marks the short first gate of OA332x1 (run record GATE.S.1
at the OA332x1 in the bottom row). The GDS shows it: at x = 79.3 um the
filler's gate starts at y = 88.2850 um, the inverter's and the AO32x1's at
88.2845 um. Fillers of two sites leave 142 nm, which the rule does not mark.

The flow now closes such gaps in the derivative. After every detailed
placement, each one-site gap between two logic cells whose site has no row
above or below it is closed by moving the packed run of cells beside it one
site into the next free sites, which stay at least two sites wide
(``::settings(edge_row_gaps)`` in the level's outline settings). It moved 19
gaps at placement. The released levels do not set it, and their builds stayed
equal to their digest lists. The layout after the change gave the figures of
this record, and ``make gate-s1-sites`` found no site in the release run.

Before and after
----------------

Release 1.4's figures are those of its release run (run release-1.4), the
derivative's are this run's. Failing paths at placement are those of the
first global placement at SS, ideal clock, from ``make setup-paths
PATHS_STAGE=5_1_global`` (run record Release 1.6 paths at the first
placement). The coefficient fan-out and the register file's worst read paths
come from ``make setup-paths`` on each final layout with the flow's own
extraction; the register-file report uses sign-off's. Hold cells are classed
by ``make hold-cells``, power by class comes from sign-off's figures, and
power, IR and every SRAM figure rest on the typical-only SRAM models and are
estimates.

=========================================  =====================  =====================
Figure                                     Release 1.4            Wide-SRAM derivative
=========================================  =====================  =====================
SRAMs                                      seven 256x128          three 256x256, one
                                                                  256x128
Setup, func, SS                            +31.0 ps               +24.4 ps
Setup, func, FF                            +225.5 ps              +225.2 ps
Setup, shift, SS                           +1,628 ps              +1,653 ps
Setup, shift, FF                           +2,009 ps              +2,013 ps
Hold, SS (both modes)                      +13.9 ps               +18.4 ps
Hold, FF (both modes)                      +3.6 ps                +4.9 ps
Failing endpoints at first placement       1 (-0.3 ps)            none (worst +5.1 ps)
SLVT share                                 14.7%                  15.4%
Cells by threshold                         24,444 LVT,            24,542 LVT,
                                           4,205 SLVT             4,455 SLVT
Cells at synthesis, after routing          25,557, 28,649         25,904, 28,997
Coefficient memory at synthesis            2,393 cells,           2,773 cells,
(``make unit-counts``)                     941 flops              1,069 flops
Cell area (bar 4,800 um2)                  4,632.0 um2            4,697.3 um2
Hold cells, scan links                     57                     45
Hold cells, flop D pins behind logic       229                    491
Hold cells, ahead of logic                 270                    119
Hold cells, SRAM pins                      0                      0
Hold cells, mixed                          1                      0
Hold cells, all (bar 2,000)                557                    655
Power at TT, all (bar 54.0 mW)             60.4 mW                51.2 mW
Power, SRAMs                               42.7 mW                33.4 mW
Power, standard cells (bar 18.4 mW)        17.71 mW               17.75 mW
  sequential                               6.22 mW                6.45 mW
  clock                                    2.28 mW                2.38 mW
  combinational                            9.20 mW                8.93 mW
IR drop                                    1.24% (8.7 mV)         0.85% (5.9 mV)
Wire length                                211,754 um             209,469 um
Port registers from the mean arrival       11.8 ps                12.1 ps
Clock insertion, registers, mean           328.4 ps SS, 197.4 FF  311.5 ps SS, 187.3 FF
Clock insertion, SRAMs, mean               273.1 ps SS, 166.1 FF  256.1 ps SS, 155.7 FF
Coefficient fan-out, worst setup           +471.0 ps              +426.1 ps
Register file reads, worst setup (flow)    +280.5 ps              +245.6 ps
Register file reads (sign-off, SS, FF)     +562.3 ps, +721.8 ps   +584.3 ps, +729.0 ps
SRAM setup in, out                         +290.2 ps, +555.1 ps   +329.1 ps, +575.2 ps
SRAM hold in, SS and FF                    +54.6 ps, +3.7 ps      +60.5 ps, +5.8 ps
Scan chains                                8 of 693 to 694        8 of 709 to 710
DRC windows drawn                          193 of 300 (17 draws)  199 of 300 (15 draws)
=========================================  =====================  =====================

The SRAMs' power falls by 9.3 mW because a bundle read enables three SRAMs
in place of five and a soft-bit access one in place of two, while the
limits' addition stays 21 mW. The kit's Liberty gives the 256x256 the
256x128's energy an access, so the wide SRAMs' own share is likely low, which
is why the limits add 6 mW for each. The standard cells draw about the same.
The derivative has 128 more flops (the pairs' hold register) and 347 more
cells at synthesis. Its hold cells moved from the input ports to flop D
pins, 491 against 229, and its setup at SS is 6.6 ps lower, in the same
demapper and lane paths as release 1.4's.

Every bar of the issue was met on the layout with the one change, so no
target is pending and no second or third attempt was needed.

DRC draws
---------

The default draw ran in the working tree's whole sign-off of the same layout
(the ``--record`` run; its final DEF is the same file as the release run's).
``make drc-draws`` ran seeds 1 and 2 and seeds 9 and 10 on it, two draws side
by side at ``-j 2``, each in 1,657 to 1,885 s, and every draw passed. With
the default draw they cover 138 of the 300 windows, and no draw marked
GATE.S.1 (14 rules that stock blocks break too, none judged)::

    draw build/signoff/tomintoul_w256/drc: 60 windows, 60 new, 60 of 300 covered
    draw build/w256/drc-draws/seed1/drc: 60 windows, 33 new, 93 of 300 covered
    draw build/w256/drc-draws/seed2/drc: 60 windows, 18 new, 111 of 300 covered
    draw build/w256/drc-draws/seed9/drc: 60 windows, 15 new, 126 of 300 covered
    draw build/w256/drc-draws/seed10/drc: 60 windows, 12 new, 138 of 300 covered

Each draw took about an hour of a core, so the further seeds were picked
rather than run in order. Draws of seeds 3 to 8 and 11 to 92 were started
and stopped once they had cut their 60 windows, and the window of each cut
file was read as ``make drc-windows`` reads it. Seeds were then taken one by
one, each adding the most windows not yet covered: 66, 12, 43, 22, 76, 21,
28, 6, 11 and 20, which with the five draws above cover 199 windows by that
count. ``DRC_SEEDS`` for the level names the fourteen seeds. Their draws ran
ten side by side at ``-j 1``, each in 3,807 to 3,974 s, and every one passed.
``make LEVEL=tomintoul_w256 drc-windows`` then counted::

    draw build/signoff/tomintoul_w256/drc: 60 windows, 60 new, 60 of 300 covered
    draw build/w256/drc-draws/seed1/drc: 60 windows, 33 new, 93 of 300 covered
    draw build/w256/drc-draws/seed10/drc: 60 windows, 22 new, 115 of 300 covered
    draw build/w256/drc-draws/seed11/drc: 60 windows, 13 new, 128 of 300 covered
    draw build/w256/drc-draws/seed12/drc: 60 windows, 8 new, 136 of 300 covered
    draw build/w256/drc-draws/seed2/drc: 60 windows, 7 new, 143 of 300 covered
    draw build/w256/drc-draws/seed20/drc: 60 windows, 5 new, 148 of 300 covered
    draw build/w256/drc-draws/seed21/drc: 60 windows, 8 new, 156 of 300 covered
    draw build/w256/drc-draws/seed22/drc: 60 windows, 9 new, 165 of 300 covered
    draw build/w256/drc-draws/seed28/drc: 60 windows, 6 new, 171 of 300 covered
    draw build/w256/drc-draws/seed43/drc: 60 windows, 8 new, 179 of 300 covered
    draw build/w256/drc-draws/seed6/drc: 60 windows, 5 new, 184 of 300 covered
    draw build/w256/drc-draws/seed66/drc: 60 windows, 6 new, 190 of 300 covered
    draw build/w256/drc-draws/seed76/drc: 60 windows, 6 new, 196 of 300 covered
    draw build/w256/drc-draws/seed9/drc: 60 windows, 3 new, 199 of 300 covered
    FIGURE drc_windows_covered 199
    drc-windows: pass

199 windows (66.3%) pass the level's bar of 193, release 1.4's share, and
fall short of four fifths. No draw marked GATE.S.1. The markers lie in the
same 14 rules that stock blocks break, which sign-off does not judge. The
stopped draws that picked the seeds, and the script that read their windows,
were not kept.
