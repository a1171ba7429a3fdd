Release 1.3
===========

Release 1.3 is commit 83188be. It is a new layout of release 1.2's function
on release 1.2's outline and pins, made to recover the standard cells' area
and power. Its changes, each made at a cause that the record of release 1.2's
hold cells and power found (run record Causes of release 1.2's hold cells and
standard-cell power):

- ECO 1 is in the sources (commit 0cd5fe2), so the new layout carries it in
  the RTL and the spare cells are all tied again.
- 21 more clock gates on nine register groups that hold their value in most
  cycles of the workload, 58 in all with 3,033 of the 5,549 flops behind
  them, and the coefficient skid buffer's head loads only when a beat enters
  it (run record Release 1.3: clock gates on holding registers).
- The scan chains are stitched again after the clock tree, by clock leaf,
  and the scan_en tree is built up to one buffer under the port (run record
  Release 1.3 flow).
- Hold repair uses the kit's delay cells HB1xp67 to HB4xp67 (LVT), freed for
  hold repair alone, pads only the ends that miss its margin, and keeps a
  margin of 4 ps, from the layout tool's FF hold slack against sign-off's.

Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 83188be, with an empty build folder and the locked limits beside
it. It built the layout from synthesis to GDS at the default eight threads,
the views, ran the sign-off command with the release bars and then every
project check, rebuilding release 1.2 from its commit for the comparison of
the abstract. It passed in 57.9 minutes, and the final DEF is the same file as the working
tree's run that renewed ``runs/signoff.csv``.

The sign-off command's verdict lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 59 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_subcarrier_cycles=6 synth_cells=24885 die_area_um2=29617 core_area_um2=27098 cell_area_um2=4628.8 wire_length_um=2.1223e+05 power_mw=56.733 period_ns=1 setup_slack_ns=0.042435 hold_slack_ns=0.002504 timed_endpoints=24471 exceptions=8 excepted_endpoints=220 max_delays_ns=3 standard_cell_power_mw=15.911
    SIGNOFF PASS tomintoul: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check held cell_area_um2 to 4,690 and standard_cell_power_mw
(``power_mw - macro_power_mw``) to 17.3 alongside the locked goals. The
faults check ran ECO 1's two deliberate faults on the folded unpacker, and
the bench failed each.

The project's checks after it::

    FIGURE scan_chain_lengths 0:693 1:694 2:693 3:694 4:694 5:693 6:694 7:694
    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 12.0% (3447 of 28822 cells), limit 35%
    utilization 53.3% at first placement (32018 instances), wanted 52% within 2%
    outline die 298.080 x 99.360 um (3.000:1), core 3.000:1, wanted 3:1 within 1%
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_setup_in_min_ps 376.1 (at u_softbit_buf.u_high.u_macro/addr_in[4])
    FIGURE sram_setup_out_min_ps 574.7 (at u_softbit_buf.llr_data[174]$_DFFE_PP_/D)
    FIGURE sram_hold_in_ss_min_ps 45.5 (at u_coef_mem.g_sram[4].u_sram.u_macro/wd_in[75])
    FIGURE sram_hold_in_ff_min_ps 2.5 (at u_coef_mem.g_sram[3].u_sram.u_macro/wd_in[100])
    loop_cycles 14
    FIGURE clock_insertion_registers_ss count 5549 min 314.2 mean 325.1 max 333.6
    FIGURE clock_insertion_registers_ff count 5549 min 189.4 mean 195.2 max 201.8
    spare-cells: 26 groups of 12 cells, every input tied low by its group, no output connected
    PASS 1133 hold-repair cells, at most 2000
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined
    release_files: 32 files equal the release's, by runs/release-1.2-files.sha256
    compare-lef: outline and 450 pins as in build/r12/tree/build/eco1/flow/views/tomintoul.lef

The equivalence step proved the final netlist equal to the RTL with scan_en
held at 0 (``make equivalence-final``, exit 0). The abstract is release 1.2's
LEF byte for byte. Release 1.2 was rebuilt from its commit for the
comparison, and its 32 files equal the release's.

Function
--------

The release run's testbench, coverage, mutant and fault checks ran on the
folded sources with release 1.3's clock gates: 12 of 12 bench runs passed,
coverage was 99.5% of lines and 99.4% of branches (the register file's
write-port guard, as before), 29 of 30 mutants and 20 of 20 in control
logic were caught (the survivor is mutant 19, as before), and the bench
failed both of ECO 1's deliberate faults, the ``<`` fault in test=workload
and the K = 0 fault in test=faults. These are release 1.2's results (run
release-1.2). ``make fold-check`` (under ``make ci``) shows ECO 1's patch
coming out of the fold's sources (commit 0cd5fe2) as release 1.1's exactly
and going back in with no fuzz, and ``make lockstep`` shows the gated RTL's
outputs equal to the fold's in every cycle of the 12 bench runs and 4 random
runs. The equivalence step and sign-off's rtl check compare the final
netlist with the gated RTL.

Before and after
----------------

Release 1.2's figures are those of its release run (run release-1.2) and of
the causes record, but for its setup at FF, which its release record does not
give and which comes from ``signoff run signoff/tomintoul-eco1.toml --only
slack`` on the rebuilt release 1.2 in ``build/r12/tree``; release 1.3's are
run release-1.3's. Hold cells are the
``hold*`` instances of the final netlist, classed by what their fan-out
reaches (``make hold-cells`` and ``scripts/hold_cells.py``). Power is
sign-off's at TT on the workload, by class from its instance table
(``scripts/power_classes.py``), and rests on the typical-only SRAM model.

=========================================  =====================  =====================
Figure                                     Release 1.2            Release 1.3
=========================================  =====================  =====================
Hold cells, scan links                     1,531                  47
Hold cells, flop D pins behind logic       802                    536
Hold cells, ahead of logic                 1,481                  84
Hold cells, SRAM pins                      153                    466
Hold cells, mixed                          14                     0
Hold cells, all (bar 2,000)                3,981                  1,133
Hold cells by cell                         2,330 BUFx2,           76 BUFx2, 59 BUFx4,
                                           1,651 BUFx4            149 HB1, 213 HB2,
                                                                  267 HB3, 369 HB4
Hold cells' area                           338.4 um2              96.8 um2
Standard cells after routing               32,174                 28,822
Cell area (bar 4,690 um2)                  4,933.87 um2           4,628.83 um2
Power at TT, all                           60.0 mW                56.7 mW
Power, SRAMs                               40.8 mW                40.8 mW
Power, standard cells (bar 17.3 mW)        19.21 mW               15.91 mW
  sequential                               6.87 mW                5.67 mW
  clock                                    2.49 mW                2.07 mW
  combinational                            9.83 mW                8.17 mW
  of which hold cells                      0.58 mW                0.03 mW
  of which rebuffers                       1.75 mW                1.22 mW
Setup, func, SS                            +38.5 ps               +42.4 ps
Setup, func, FF                            +263.7 ps           +261.0 ps
Setup, shift, SS                           +1,671 ps              +1,602 ps
Hold, SS                                   +20.4 ps               +15.6 ps
Hold, FF                                   +8.6 ps                +2.5 ps
Port registers from the mean arrival       6.9 ps                 10.8 ps
Wire length                                214,413 um             212,228 um
IR drop                                    1.20%                  1.18%
SLVT share                                 9.8%                   12.0%
Scan chains                                8 of 693 to 694        8 of 693 to 694
DRC windows drawn                          171 of 300 (release    190 of 300 (15 draws)
                                           1.1's 11 draws)
=========================================  =====================  =====================

The worst hold at FF is at an SRAM data pin (``u_coef_mem.g_sram[3]``,
``wd_in[100]``), on the typical-only SRAM model with its 10% derate, and is
an estimate. Release 1.2's worst was at a scan input. The hold cells before
SRAM pins grew from 153 to 466 (42.1 um2), and the SLVT share from 9.8% to
12.0% (3,447 of 28,822 cells against 3,148 of 32,174, within the 35% limit);
the causes of these two changes were not examined.

Every figure of the table met the three goals of release 1.3 on its first
layout with the three changes together, so no target is pending. The
changes were judged one by one before (runs r1 to r8 of the flow record and
the gating record's layouts).

DRC draws
---------

The default draw ran in the working tree's whole sign-off of the same layout
(its final DEF is the same file as the release run's), and ``make drc-draws``
ran seeds 1 to 14 on it, three or four draws side by side at ``-j 2``, each
in about 2,000 to 2,200 s. ``make drc-windows`` then counted::

    draw build/drc-draws/seed1/drc: 60 windows, 60 new, 60 of 300 covered
    draw build/drc-draws/seed10/drc: 60 windows, 39 new, 99 of 300 covered
    draw build/drc-draws/seed11/drc: 60 windows, 26 new, 125 of 300 covered
    draw build/drc-draws/seed12/drc: 60 windows, 7 new, 132 of 300 covered
    draw build/drc-draws/seed13/drc: 60 windows, 11 new, 143 of 300 covered
    draw build/drc-draws/seed14/drc: 60 windows, 9 new, 152 of 300 covered
    draw build/drc-draws/seed2/drc: 60 windows, 9 new, 161 of 300 covered
    draw build/drc-draws/seed3/drc: 60 windows, 7 new, 168 of 300 covered
    draw build/drc-draws/seed4/drc: 60 windows, 3 new, 171 of 300 covered
    draw build/drc-draws/seed5/drc: 60 windows, 5 new, 176 of 300 covered
    draw build/drc-draws/seed6/drc: 60 windows, 7 new, 183 of 300 covered
    draw build/drc-draws/seed7/drc: 60 windows, 2 new, 185 of 300 covered
    draw build/drc-draws/seed8/drc: 60 windows, 3 new, 188 of 300 covered
    draw build/drc-draws/seed9/drc: 60 windows, 1 new, 189 of 300 covered
    draw build/signoff/tomintoul/drc: 60 windows, 1 new, 190 of 300 covered
    FIGURE drc_windows_covered 190
    FIGURE drc_windows_total 300
    FIGURE drc_windows_share 0.633
    drc-windows: pass

The folders are read in name order, so the new windows per line depend on
that order. The 15 draws reach 190 windows, past release 1.1's 171 (the
bound in ``DRC_WINDOWS_OPTIONS``) and short of four fifths of the die (240);
the windows never drawn lie over the SRAMs as before. ``make
drc-windows-count-bad`` and ``make drc-windows-bad`` fail as they should.

Every draw passed the drc check. The markers fall in the 14 rules of release
1.1's draws (run record DRC draws), with one more: GATE.S.1, which no draw of
release 1.1 marked, marks 11 points in a vertical line at x = 76.609 um, y =
2.145 to 2.410 um, in seeds 2, 4, 6, 7, 9 and 13, and 11 more at x = 28.387
um over the same heights in seed 13. Both lines lie in the bottom row of
cells at an edge of an OA332x1 cell (at x = 76.086 um mirrored, and at x =
28.404 um beside an INVx1). The sign-off check passed these draws, and the
cause of the markers was not examined; it is listed in the README's open
items.

Not run
-------

The draws of the DRC deck do not reach every window of the die (above). Hold
and setup at SRAM pins, power and IR drop rest on the typical-only SRAM
model. No second placement seed was tried on the final sources.
