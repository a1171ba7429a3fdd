Release 1.3 rebuilt from its commit
===================================

Release 1.4 changes the sources on r14, so release 1.3 is rebuilt from its
own commit, as release 1.2 is. ``make release-1.3`` takes commit 83188be
with ``git archive`` into ``build/r13/tree`` and runs that commit's own make
there, at the release run's eight threads and with none of this checkout's
make settings in its environment. Release 1.3 carries ECO 1 in its sources,
so its make builds one layout and one set of views (``make layout views``)
and no ECO targets. It then compares 16 built files with
``runs/release-1.3-files.sha256``:

- ``flow/1_synth.v`` and ``flow/final.def``, ``final.v``, ``final.spef``,
  ``final.gds``
- the eleven views in ``flow/views/``: GDS, LEF, both netlists, SPEF, four
  Liberty views and the two mode SDCs

``make release-1.3-manifest R13_RELEASE_BUILD=<build>`` wrote the list from
the build folder of run release-1.3, the release run (``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of 83188be). The digests leave
out only the GDS time stamps and the SPEF date, as release 1.2's do. The LEF
in the list has the same digest as both of release 1.2's LEFs.

The commit's make also has ``release-1.2`` and ``fold-check``, which need
the git history that an archive does not carry, so the rebuild calls only
``layout`` and ``views``. Its ``make signoff`` ends with ``lef-compare``,
which would rebuild release 1.2 from git. ``make release-1.3-signoff``
therefore rebuilds release 1.2 in this checkout first (``make
release-1.2``, unchanged) and passes that LEF to the tree's make as
``RELEASED_LEF``.

Run release-1.3-rebuild
-----------------------

The run was ``make release-1.3-signoff SIGNOFF_FLAGS=--release`` on branch
r14-rel13b, with an empty build folder and the make files and list of commit
44989f6. The rebuild's
views and the sign-off ran at ``SIGNOFF_JOBS=4``, where the release run had
eight. The comparisons gave::

    release_files: 16 files equal the release's, by runs/release-1.3-files.sha256
    release_files: 32 files equal the release's, by runs/release-1.2-files.sha256
    release-1.2: rtl, model, tb and tests/cases of the fold (0cd5fe2a20a0ac9912a1729a5e12a99f0b67936d) equal ECO 1's patched copy of release 1.1

The sign-off command ran with the release bars, and its verdict lines were::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 56 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_subcarrier_cycles=6 synth_cells=24885 die_area_um2=29617 core_area_um2=27098 cell_area_um2=4628.8 wire_length_um=2.1223e+05 power_mw=56.733 period_ns=1 setup_slack_ns=0.042435 hold_slack_ns=0.002504 timed_endpoints=24471 exceptions=8 excepted_endpoints=220 max_delays_ns=3 standard_cell_power_mw=15.911
    SIGNOFF PASS tomintoul: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The figures line is the release run's, character for character. The project
checks after it all passed::

    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    SLVT share 12.0% (3447 of 28822 cells), limit 35%
    utilization 53.3% at first placement (32018 instances), wanted 52% within 2%
    regfile-report: read paths met at ss and ff, no exception applies
    sram-margin: SRAM paths met at FF, see build/scripts/sram-margin/sram_margin_FF.rpt
    spare-cells: 26 groups of 12 cells, every input tied low by its group, no output connected
    PASS 1133 hold-repair cells, at most 2000
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined
    compare-lef: outline and 450 pins as in build/r12/tree/build/eco1/flow/views/tomintoul.lef

The equivalence of the final netlist with the RTL passed (``make
equivalence-final`` in the tree, exit 0). ``make release-1.3-bad`` changed
the digest of ``flow/final.def`` in a copy of the list and failed, as it
must::

    FAIL release_files: flow/final.def differs from the release
    release-1.3-bad: failed, as it should

The whole run took 75.7 minutes:

==============================================  =======
Step                                            Minutes
==============================================  =======
Release 1.3: synthesis, layout and views        9.3
Release 1.2, for the comparison of the abstract 15.7
The sign-off command                            39.1
The commit's project checks                     11.7
==============================================  =======

The machine was shared with other layouts during the run (load average 8 to
18 on 15 cores), which accounts for most of the difference from the release
run's 57.9 minutes.

=============================  ======================  ======================
Figure                         Run release-1.3         Run release-1.3-rebuild
=============================  ======================  ======================
Files equal to the release     16 (its own build)      16 of 16
Setup at SS, func              +42.4 ps                +42.4 ps
Hold at FF                     +2.5 ps                 +2.5 ps
Cell area                      4,628.8 um2             4,628.8 um2
Standard-cell power at TT      15.9 mW (estimate)      15.9 mW (estimate)
Hold-repair cells              1,133                   1,133
Sign-off checks passed         30                      29, lock not applicable
=============================  ======================  ======================

The abstract of release 1.4
---------------------------

``make lef-compare`` now holds the abstract to the LEF of this rebuild
(``build/r13/tree/build/flow/views/tomintoul.lef``), which is release 1.2's
byte for byte. After the run, ``make lef-compare`` and ``make
lef-compare-bad`` ran on r14's layout at 909 ps (sources of commit 173e10b,
layout and views from synthesis in 7.8 minutes)::

    compare-lef: outline and 450 pins as in build/r13/tree/build/flow/views/tomintoul.lef
    FAIL compare-lef: pin smp_valid is M5 242.352 99.276 242.376 99.36 against M5 242.304 99.276 242.328 99.36 in the release
    lef-compare: failed the bad input, as it should

What was not checked
--------------------

The lock check was not applicable. The sign-off command compares a project
with the locked copy beside its checkout, and ``build/r13/tree`` has none,
so it reported that nothing was compared. In the release run the same check
passed 3 of 3 items. The release bars were applied all the same, and the
verdict was PASS.

The tree's own ``make release-1.2`` and ``make fold-check`` were not run,
because they need git history. The abstract comparison took this checkout's
rebuild of release 1.2 in their place, whose 32 files equal the release's.
The function checks outside the sign-off command (``make verify``, ``make
lockstep``) and the further DRC draws (``make drc-draws``) were not run
again. The sign-off DRC ran on 60 of the die's 300 windows, as in the
release run.
