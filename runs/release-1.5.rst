Release 1.5
===========

Release 1.5 is commit 5760d48. It adds the 2:1 derivative of release 1.4's
block, level ``tomintoul_2x1``, beside the 3:1 block. The derivative is the
same RTL, testbench, SRAMs, clock, modes, ports, port budgets and 909 ps func
period, laid out in a 243.216 by 120.96 um die (specification, section
Derivative in a 2:1 outline). The first floorplan was kept after its record
at the first global placement (run record Release 1.5 paths at the first
placement). The one change to the layout flow that the derivative uses and
the 3:1 block does not is the GATE.S.1 cure: after each detailed placement
every OA332x1 and AO332x1 at a row's open edge is made its x2 twin.

The flow, checks and make files are keyed on ``LEVEL``, and the outline of
each level is in ``flow/outline/``. The 3:1 block built at the head equals
release 1.4's digest list, so release 1.4 stands as released and was not
signed off again.

Release run
-----------

The release run was ``make signoff-2x1 SIGNOFF_FLAGS=--release`` on a clean
clone of 5760d48 beside the locked limits, with an empty build folder, at
the default eight threads. It built the derivative from synthesis to GDS and
its views, ran the sign-off command with the release bars and then every
project check of the level, rebuilding release 1.4 from its commit for the
comparison of the abstract's pins. It passed in 70.6 minutes. Its final DEF
is the same file as that of the working tree's whole sign-off (run
release-1.5-record), which renewed ``runs/signoff.csv`` with ``--record`` and
on which the DRC draws below were made.

The sign-off command's verdict lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 306 s
    PASS  power        3 of 3 items passed, 1117 s
    PASS  ir           2 of 2 items passed, 1549 s
    PASS  mutants      2 of 2 items passed, 1740 s
    PASS  drc          3 of 3 items passed, 1757 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 77 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_subcarrier_cycles=6 synth_cells=25557 die_area_um2=29419 core_area_um2=27361 cell_area_um2=4623.1 wire_length_um=2.1746e+05 power_mw=60.447 period_ns=0.909 setup_slack_ns=0.030221 hold_slack_ns=0.003387 timed_endpoints=24471 exceptions=8 excepted_endpoints=220 max_delays_ns=3 standard_cell_power_mw=17.733
    SIGNOFF PASS tomintoul_2x1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check held the locked die area (29,320 to 29,914 um2), the core's
234.576 by 116.64 um, the period of 0.909 ns, the cell area to 4,800 um2 and
the standard cells' power to 18.4 mW. The constraints carry the same 8
exceptions over 220 endpoints as release 1.4.

The project's checks after it::

    FIGURE scan_chain_lengths 0:693 1:694 2:693 3:694 4:694 5:693 6:694 7:694
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 13.0% (3711 of 28450 cells), limit 35%
    utilization 53.0% at first placement (32679 instances), wanted 52% within 2%
    outline die 243.216 x 120.960 um (2.011:1), core 2.011:1, wanted 2:1 within 1%
    FIGURE regfile_area_um2 479.3
    FIGURE regfile_read_setup_ss_slack_ps 588.9 (252 endpoints, worst at u_demapper.x_q[19]$_DFF_P_/D)
    FIGURE regfile_read_setup_ff_slack_ps 731.6 (252 endpoints, worst at u_demapper.x_q[19]$_DFF_P_/D)
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_setup_in_min_ps 305.9 (at u_coef_mem.g_sram[1].u_sram.u_macro/ce_in)
    FIGURE sram_hold_in_ss_min_ps 58.5 (at u_softbit_buf.u_high.u_macro/wd_in[65])
    FIGURE sram_hold_in_ff_min_ps 4.8 (at u_softbit_buf.u_high.u_macro/wd_in[65])
    loop_cycles 14
    spare-cells: 26 groups of 12 cells, every input tied low by its group, no output connected
    PASS 322 hold-repair cells, at most 2000
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined
    release_files: 16 files equal the release's, by runs/release-1.4-files.sha256
    compare-lef: 450 pins by name, direction, use, layer and edge as in build/r14/tree/build/flow/views/tomintoul.lef
    gate-s1: 0 of 1377 OA332x1 and AO332x1 have a first gate open at a row's edge
    FIGURE gate_s1_sites 0

The equivalence step proved the final netlist equal to the RTL with scan_en
held at 0. Two of the project's checks needed changes for the derivative
before this run. The register file's report had stopped on a read path that
ends at ``scan_out[5]``, because a register-file flop is the tail of chain 5
in this layout. Scan links at a chain's tail now count as scan links, as
those into a scan input always did. The routing check of the abstract had
put the east instance's raised west pins outside its top die, because the
derivative's west pins stand high on its edge, and the top die now grows to
fit them.

The 3:1 block at this commit
----------------------------

``make release-1.4-head`` in the same clone built the 3:1 block from
synthesis to views with the head's scripts, in 748 s, and compared its files::

    release_files: 16 files equal the release's, by runs/release-1.4-files.sha256

Release 1.4 was rebuilt from its own commit in the release run too, for the
abstract's pins, and its 16 files also equal the list.

Function
--------

RTL, model, cases and testbench are release 1.4's, and tb/ equals the
locked copy. The release run's testbench ran at 0.909 ns: 12 of 12 bench runs
passed, coverage was 99.5% of lines and 99.4% of branches, 29 of 30 mutants
and 20 of 20 in control logic were caught (the survivor is mutant 19, as
before), and the bench failed both of ECO 1's deliberate faults. The
throughput is 6.000 cycles a subcarrier. The rtl check rests on random cycles
for 796 of 17,905 compare points (release 1.4: 795).

The derivative against release 1.4
----------------------------------

Release 1.4's figures are those of its release run (run release-1.4). Failing
paths at placement are from ``make setup-paths PATHS_STAGE=5_1_global`` at SS
with an ideal clock, and the structures' slacks from ``make setup-paths`` on
the final layouts with their extraction, except the register file's read
slack, which is ``make regfile-report``'s. Hold cells are classed by ``make
hold-cells``, power by class comes from sign-off's instance table
(``scripts/power_classes.py``), and power, IR and every SRAM figure rest on
the typical-only SRAM model and are estimates.

=========================================  =======================  =======================
Figure                                     Release 1.4 (3:1)        Release 1.5 (2:1)
=========================================  =======================  =======================
Die                                        298.08 x 99.36 um        243.216 x 120.96 um
Setup, func, SS                            +31.0 ps                 +30.2 ps
Setup, func, FF                            +225.5 ps                +243.1 ps
Setup, shift, SS                           +1,628 ps                +1,754 ps
Setup, shift, FF                           +2,009 ps                +2,077 ps
Hold, SS (both modes)                      +13.9 ps                 +13.3 ps
Hold, FF (both modes)                      +3.6 ps                  +3.4 ps
Failing endpoints at first placement       1 (-0.3 ps)              10 (-34.2 ps, TNS
                                                                    -107.3 ps)
SLVT share                                 14.7%                    13.0%
Cells by threshold                         24,444 LVT, 4,205 SLVT   24,739 LVT, 3,711 SLVT
Cell area (bar 4,800 um2)                  4,632.02 um2             4,623.10 um2
Cells at synthesis, after routing          25,557, 28,649           25,557, 28,450
Hold cells, scan links                     57                       46
Hold cells, flop D pins behind logic       229                      103
Hold cells, ahead of logic                 270 (260 behind input    173 (165 behind input
                                           ports)                   ports)
Hold cells, SRAM pins                      0                        0
Hold cells, mixed                          1                        0
Hold cells, all (bar 2,000)                557                      322
Power at TT, all                           60.4 mW                  60.4 mW
Power, SRAMs                               42.7 mW                  42.7 mW
Power, standard cells (bar 18.4 mW)        17.71 mW                 17.73 mW
  sequential                               6.22 mW                  6.21 mW
  clock                                    2.28 mW                  2.32 mW
  combinational                            9.20 mW                  9.20 mW
IR drop                                    1.24% (8.7 mV)           1.32% (9.2 mV)
Wire length                                211,754 um               217,455 um
Port registers from the mean arrival       11.8 ps                  8.1 ps
Clock insertion, registers, mean           328.4 ps SS, 197.4 FF    295.9 ps SS, 178.2 FF
Clock insertion, SRAMs, mean               273.1 ps SS, 166.1 FF    245.9 ps SS, 149.7 FF
Coefficient fan-out, worst setup           +471.0 ps                +452.0 ps
Register file read, worst setup            +562.3 ps SS, +721.8 FF  +588.9 ps SS, +731.6 FF
SRAM setup into a pin                      +290.2 ps                +305.9 ps
GATE.S.1 sites                             2                        0
DRC windows drawn                          193 of 300 (64.3%,       220 of 325 (67.7%,
                                           17 draws)                18 draws)
=========================================  =======================  =======================

The derivative's tree is about 10% shorter, as the registers sit in a
centre column of about 66 um by the core's height, so its insertion delay is
32 ps lower at SS. Its hold cells fall from 557 to 322, most of the drop in
the flop D pins behind logic. The wire is 2.7% longer. The IR drop is a
little higher, with seven M9 strap pairs on the narrower die in place of nine
for the same current.

DRC draws
---------

The derivative's die is cut into 25 by 13 windows of about 10 um, 325 in
all, and each draw checks a fifth of them, 65. Its bar is release 1.4's
share, 193 of 300, which is 210 of 325 (``make drc-windows``, with ``make
drc-windows-count-bad`` failing a bar of 100,000). The default draw ran in run
release-1.5-record, on the same final DEF as the release run, and ``make
drc-draws`` ran further seeds on it in six chains side by side at ``-j 2``,
each draw in 2,482 to 3,130 s. Seeds 1 to 14 with the default draw reached
204 windows, short of the bar, and seeds 21 to 23, from the chains started
last, took it to 220. The draws of seeds 15 to 20 and 24 to 28 were stopped
unfinished, and ``DRC_SEEDS`` of the level names the seventeen that ran::

    draw build/2x1/drc-draws/seed1/drc: 65 windows, 65 new, 65 of 325 covered
    draw build/2x1/drc-draws/seed10/drc: 65 windows, 37 new, 102 of 325 covered
    draw build/2x1/drc-draws/seed11/drc: 65 windows, 21 new, 123 of 325 covered
    draw build/2x1/drc-draws/seed12/drc: 65 windows, 10 new, 133 of 325 covered
    draw build/2x1/drc-draws/seed13/drc: 65 windows, 16 new, 149 of 325 covered
    draw build/2x1/drc-draws/seed14/drc: 65 windows, 8 new, 157 of 325 covered
    draw build/2x1/drc-draws/seed2/drc: 65 windows, 11 new, 168 of 325 covered
    draw build/2x1/drc-draws/seed21/drc: 65 windows, 10 new, 178 of 325 covered
    draw build/2x1/drc-draws/seed22/drc: 65 windows, 7 new, 185 of 325 covered
    draw build/2x1/drc-draws/seed23/drc: 65 windows, 8 new, 193 of 325 covered
    draw build/2x1/drc-draws/seed3/drc: 65 windows, 7 new, 200 of 325 covered
    draw build/2x1/drc-draws/seed4/drc: 65 windows, 3 new, 203 of 325 covered
    draw build/2x1/drc-draws/seed5/drc: 65 windows, 3 new, 206 of 325 covered
    draw build/2x1/drc-draws/seed6/drc: 65 windows, 4 new, 210 of 325 covered
    draw build/2x1/drc-draws/seed7/drc: 65 windows, 1 new, 211 of 325 covered
    draw build/2x1/drc-draws/seed8/drc: 65 windows, 3 new, 214 of 325 covered
    draw build/2x1/drc-draws/seed9/drc: 65 windows, 4 new, 218 of 325 covered
    draw build/signoff/tomintoul_2x1/drc: 65 windows, 2 new, 220 of 325 covered
    FIGURE drc_windows_share 0.677
    drc-windows: pass

The drawn windows, north row first (``make LEVEL=tomintoul_2x1 drc-windows
DRC_WINDOWS_OPTIONS="--windows 210 --share 0 --map"``); the five coefficient
SRAMs fill most of the south-west, the two soft-bit SRAMs the north-east::

    ####################..#..
    .####.###############.##.
    #...#....#..############.
    ..#....#...##########.#.#
    .#..#.##.#..#########....
    ..#.##..#..#######...#..#
    #.#.##...###########..##.
    ..####.#.#.########.#.#..
    ..#.##.#.##.#######.##...
    ..#.##.#.#..#######.#.##.
    .#####.#.##.######.#..#.#
    ..#.####.##.#############
    #.#.##.##################

Every draw passed. No draw marked GATE.S.1. The stock markers by rule, the
fewest and most in one draw, none of them judged:

================  ======  ======
Rule              Fewest  Most
================  ======  ======
GATE.ACTIVE.S.4   0       1
LIG.LISD.S.7      116     284
LIG.S.4-5         2,225   2,898
M1.S.2            2,190   2,880
M4.S.3            13      25
M4.S.4            4       8
M4.S.5            750     943
M5.S.5            96      154
V0.S.1            52      94
V1.S.4            9       19
V2.M3.AUX.2       3,039   3,620
V4.M5.AUX.2       7,240   8,112
V5.M6.AUX.2       3,629   4,461
V6.M7.AUX.2       2,566   3,336
V7.M8.AUX.2       4,004   5,971
================  ======  ======

GATE.ACTIVE.S.4, the spacing of a gate that does not cross active to active,
was never marked on the 3:1 block. Here it is one marker, at x = 125.911 um,
y = 27.567 um, in the 12 draws that hold its window. It lies 91 nm inside an
LVT AO211x2 (``remap3046``) whose west neighbour is an SLVT FILLERxp5.
Sign-off counts the rule among those that stock blocks break and does not
judge it, and its cause was not examined.

Not checked
-----------

The windows never drawn, 105 of them, lie mostly over the SRAMs, which have
no layout in the kit, so the deck would see only their LEF pins there. The
GATE.ACTIVE.S.4 marker was not reproduced on a block of kit cells.
