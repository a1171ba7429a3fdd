Release 1.4
===========

Release 1.4 is commit 8f61167, the 1.1 GHz speed grade of release 1.3. It is
the same RTL on release 1.3's outline and pins, with func clocked at 909 ps at
SS (0.63 V, 100 C), 5% OCV, 30 ps of setup and 8 ps of hold uncertainty, and
the same port budgets, so that one layout serves a 1.0 GHz and a 1.1 GHz
part. Its two changes came from the setup paths of release 1.3's netlist at
909 ps (run record Release 1.4 paths) and from the cause of the SRAM pins'
hold cells (run record Release 1.4 SRAM hold), and the run record Release 1.4
flow gives the layouts in between:

- Synthesis maps for 909 ps, which took the failing endpoints at the first
  global placement from 21 (the lanes' multipliers and the demapper's gain
  scaling) to one, by 0.3 ps.
- The SRAM clock pins hang higher up the clock tree, at least 20 ps at FF
  ahead of the registers that launch into them, so no hold cell stands ahead
  of an SRAM pin. SRAM inputs keep 23 ps of hold beyond sign-off at SS and
  0 ps at FF, derived in the specification (section Timing budgets) and
  checked by ``make sram-margin``.

No placement region, floorplan change, useful skew or RTL stage was needed,
so the loop, the register file's ports and the lanes' pipeline are release
1.3's, and the testbench is the locked one.

Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 8f61167, with an empty build folder and the locked limits beside
it. It built the layout from synthesis to GDS at the default eight threads and
the views, ran the sign-off command with the release bars and then every
project check, rebuilding release 1.3 from its commit for the comparison of
the abstract. It passed in 55.1 minutes. Its final DEF is the same
file as the working tree's run that renewed ``runs/signoff.csv`` with
``--record`` (same commit's flow), on which the DRC draws below were made.

The sign-off command's verdict lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  power        3 of 3 items passed, 702 s
    PASS  clocks       10 of 10 items passed, 708 s
    PASS  ir           2 of 2 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1383 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 71 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_subcarrier_cycles=6 synth_cells=25557 die_area_um2=29617 core_area_um2=27098 cell_area_um2=4632 wire_length_um=2.1175e+05 power_mw=60.399 period_ns=0.909 setup_slack_ns=0.030988 hold_slack_ns=0.003551 timed_endpoints=24471 exceptions=8 excepted_endpoints=220 max_delays_ns=3 standard_cell_power_mw=17.707
    SIGNOFF PASS tomintoul: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check held period_ns to 0.909, cell_area_um2 to 4,800 and
standard_cell_power_mw (``power_mw - macro_power_mw``) to 18.4, alongside the
locked goals. The record check compared the run with ``runs/signoff.csv``,
renewed from the same layout before the run. The slack check covers the 58
clock gates' enables at SS and FF, and the constraints carry the same 8
exceptions over 220 endpoints as release 1.3's, none of them new.

The power check simulates the workload on the final netlist at the period
that the design states (0.909 ns), so the same cycles of activity take 18.6
us in place of 20.5 us, and dynamic power rises with the clock. The SRAMs
were drawn at their Liberty power at 909 ps (3.1 mW each) plus the 3 mW
each of the specification's limits, 6.1 mW in all, above the 3.3 mW that the
specification gives an SRAM at 1.1 GHz, so the IR drop of 1.24% covers the
SRAMs' higher draw.

The project's checks after it::

    FIGURE scan_chain_lengths 0:693 1:694 2:693 3:694 4:694 5:693 6:694 7:694
    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 14.7% (4205 of 28649 cells), limit 35%
    utilization 53.4% at first placement (32474 instances), wanted 52% within 2%
    outline die 298.080 x 99.360 um (3.000:1), core 3.000:1, wanted 3:1 within 1%
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_setup_in_min_ps 290.2 (at u_coef_mem.g_sram[1].u_sram.u_macro/ce_in)
    FIGURE sram_setup_out_min_ps 555.1 (at u_softbit_buf.llr_data[184]$_DFFE_PP_/D)
    FIGURE sram_hold_in_ss_min_ps 54.6 (at u_softbit_buf.u_high.u_macro/wd_in[66])
    FIGURE sram_hold_in_ff_min_ps 3.7 (at u_softbit_buf.u_high.u_macro/wd_in[66])
    loop_cycles 14
    FIGURE clock_insertion_registers_ss count 5549 min 314.8 mean 328.4 max 338.9
    FIGURE clock_insertion_sram_ss count 7 min 271.3 mean 273.1 max 274.4
    FIGURE clock_insertion_registers_ff count 5549 min 186.3 mean 197.4 max 209.2
    FIGURE clock_insertion_sram_ff count 7 min 163.0 mean 166.1 max 168.6
    spare-cells: 26 groups of 12 cells, every input tied low by its group, no output connected
    PASS 557 hold-repair cells, at most 2000
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined
    release_files: 16 files equal the release's, by runs/release-1.3-files.sha256
    compare-lef: outline and 450 pins as in build/r13/tree/build/flow/views/tomintoul.lef

The equivalence step proved the final netlist equal to the RTL with scan_en
held at 0 (``make equivalence-final``, exit 0). The abstract is release 1.3's
LEF byte for byte. Release 1.3 was rebuilt from its commit for the
comparison, and its 16 files equal the released ones.

Function
--------

The RTL, model, cases and testbench are release 1.3's, and tb/ equals the
locked copy (the lock check passed). The release run's testbench ran at the
0.909 ns period that the design states: 12 of 12 bench runs passed, coverage
was 99.5% of lines and 99.4% of branches, 29 of 30 mutants and 20 of 20 in
control logic were caught (the survivor is mutant 19, as before), and the
bench failed both of ECO 1's deliberate faults. The throughput is 6.000
cycles a subcarrier, 183 million subcarriers a second at 1.1 GHz. The rtl
check rests on random cycles for 795 of 17,905 compare points, as in release
1.3.

Before and after
----------------

Release 1.3's figures are those of its release run (run release-1.3),
release 1.4's are this run's. Failing paths at placement are those of the
first global placement at SS, ideal clock, from ``make setup-paths
PATHS_STAGE=5_1_global``: release 1.3 at its own 1,000 ps, release 1.3's
netlist at 909 ps (run record Release 1.4 paths) and release 1.4. Hold cells
are classed by ``make hold-cells``, power by class comes from sign-off's
instance table (``scripts/power_classes.py``), and power, IR and every SRAM
figure rest on the typical-only SRAM model and are estimates.

=========================================  =====================  =====================
Figure                                     Release 1.3 (1.0 GHz)  Release 1.4 (1.1 GHz)
=========================================  =====================  =====================
Setup, func, SS                            +42.4 ps               +31.0 ps
Setup, func, FF                            +261.0 ps              +225.5 ps
Setup, shift, SS                           +1,602 ps              +1,628 ps
Setup, shift, FF                           +2,002 ps              +2,009 ps
Hold, SS (both modes)                      +15.6 ps               +13.9 ps
Hold, FF (both modes)                      +2.5 ps (SRAM pin)     +3.6 ps (scan input;
                                                                  SRAM pins +3.7 ps)
Failing endpoints at first placement       none (worst +22.1);    1, lane to combiner
                                           at 909 ps 21: lane     (-0.3 ps)
                                           17, demapper 4
                                           (-56.4 ps)
SLVT share                                 12.0%                  14.7%
Cells by threshold                         25,375 LVT,            24,444 LVT,
                                           3,447 SLVT             4,205 SLVT
Cell area (bar 4,800 um2)                  4,628.83 um2           4,632.02 um2
Cells at synthesis, after routing          24,885, 28,822         25,557, 28,649
Hold cells, scan links                     47                     57
Hold cells, flop D pins behind logic       536                    229
Hold cells, ahead of logic                 84                     270
Hold cells, SRAM pins                      466                    0
Hold cells, mixed                          0                      1
Hold cells, all (bar 2,000)                1,133                  557
Power at TT, all                           56.7 mW                60.4 mW
Power, SRAMs                               40.8 mW                42.7 mW
Power, standard cells (bar 18.4 mW)        15.91 mW               17.71 mW
  sequential                               5.67 mW                6.22 mW
  clock                                    2.07 mW                2.28 mW
  combinational                            8.17 mW                9.20 mW
  of which hold cells                      0.03 mW                0.07 mW
  of which rebuffers                       1.22 mW                1.15 mW
IR drop                                    1.18% (8.3 mV)         1.24% (8.7 mV)
Wire length                                212,228 um             211,754 um
Port registers from the mean arrival       10.8 ps                11.8 ps
Clock insertion, registers, mean           325.1 ps SS, 195.2 FF  328.4 ps SS, 197.4 FF
Scan chains                                8 of 693 to 694        8 of 693 to 694
DRC windows drawn                          190 of 300 (15 draws)  193 of 300 (17 draws)
=========================================  =====================  =====================

The standard cells' power at 1.1 GHz is 11% above release 1.3's at 1.0 GHz,
1.2% more than the clock alone explains: the netlist mapped for 909 ps has
672 more cells at synthesis, and its SLVT cells leak more. The hold cells
moved from the SRAM pins to the input ports, whose minimum input delay is 0
ps from the mean clock arrival: 260 of the 270 cells ahead of logic are
driven by input ports.

Every bar of release 1.4 was met on the first layout with both changes, so
no target is pending and no second or third attempt was needed.

DRC draws
---------

The default draw ran in the working tree's whole sign-off of the same layout
(the ``--record`` run; its final DEF is the same file as the release run's),
and ``make drc-draws`` ran seeds 1 to 16 on it, four draws side by side at
``-j 2``, each in about 1,800 to 2,200 s. Seeds 1 to 14, as drawn for release
1.3, reached 189 windows with the default draw, one short of release 1.3's
190, since some seeds drew other windows on this layout than on release
1.3's, so seeds 15 and 16 were added and ``DRC_SEEDS`` now names all sixteen. ``make
drc-windows`` then counted::

    draw build/drc-draws/seed1/drc: 60 windows, 60 new, 60 of 300 covered
    draw build/drc-draws/seed10/drc: 60 windows, 39 new, 99 of 300 covered
    draw build/drc-draws/seed11/drc: 60 windows, 25 new, 124 of 300 covered
    draw build/drc-draws/seed12/drc: 60 windows, 8 new, 132 of 300 covered
    draw build/drc-draws/seed13/drc: 60 windows, 13 new, 145 of 300 covered
    draw build/drc-draws/seed14/drc: 60 windows, 7 new, 152 of 300 covered
    draw build/drc-draws/seed15/drc: 60 windows, 7 new, 159 of 300 covered
    draw build/drc-draws/seed16/drc: 60 windows, 5 new, 164 of 300 covered
    draw build/drc-draws/seed2/drc: 60 windows, 5 new, 169 of 300 covered
    draw build/drc-draws/seed3/drc: 60 windows, 5 new, 174 of 300 covered
    draw build/drc-draws/seed4/drc: 60 windows, 3 new, 177 of 300 covered
    draw build/drc-draws/seed5/drc: 60 windows, 3 new, 180 of 300 covered
    draw build/drc-draws/seed6/drc: 60 windows, 4 new, 184 of 300 covered
    draw build/drc-draws/seed7/drc: 60 windows, 2 new, 186 of 300 covered
    draw build/drc-draws/seed8/drc: 60 windows, 4 new, 190 of 300 covered
    draw build/drc-draws/seed9/drc: 60 windows, 2 new, 192 of 300 covered
    draw build/signoff/tomintoul/drc: 60 windows, 1 new, 193 of 300 covered
    FIGURE drc_windows_covered 193
    FIGURE drc_windows_total 300
    FIGURE drc_windows_share 0.643
    drc-windows: pass

The 17 draws reach 193 windows, past release 1.3's 190 (the bound in
``DRC_WINDOWS_OPTIONS``) and short of four fifths of the die (240); the
windows never drawn lie over the SRAMs as before. ``make
drc-windows-count-bad`` and ``make drc-windows-bad`` fail as they should.

Every draw passed the drc check, with markers only in the 15 rules of release
1.3's draws that stock blocks break too. GATE.S.1 marks 11 points in seeds 1,
5, 8, 10, 11 and 13 and 22 in seeds 15 and 16, at the two OA332x1 cells in
the bottom row that ``make gate-s1-sites`` lists on this layout (x = 26.875
and 52.309 um, one beside a filler and one beside an AND3x1). The cause is the
kit's cell (run record GATE.S.1 at the OA332x1 in the bottom row), and the
layout was not changed for it.

Not run
-------

The release run does not draw DRC beyond sign-off's default 60 windows; the
draws above were made apart, on the same layout. The release run does not
run ``make ci`` (``.ci/run`` passed apart on a clean checkout of 8f61167 in
585 s), the fold check or the lockstep comparison, and it does not rebuild
release 1.2. Nothing was run on a real SRAM model, so every SRAM figure
stays an estimate.
