Release 1.1
===========

Release 1.1 is commit 82c201f. Its layout, constraints and limits are those of
release 1.0. What changed is the hand-off: the timing views are timed on
sign-off's own extraction and written for both modes, the abstract's
obstructions are cut back by the wide-metal spacing, the views check compares
arcs with the block's own timing, reads every SDC at every corner and checks
the GDS, and two instances of the abstract are routed from a top die. The
documents account for the capture cycle.

The release run was ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a
clean checkout of 82c201f, with an empty build folder and the locked limits
beside it, so the lock check applied and nothing could stay open. It rebuilt
every stage from synthesis, built the views, ran the sign-off command with its
release bars, then the project's scripts, the views check and the routing
check of the abstract. It passed in 27.0 minutes:

==========================================  ==========
Step                                        Time
==========================================  ==========
Synthesis to GDS                            1.1 min
Hand-off views (sign-off parasitics run)    3.1 min
Sign-off command, ``--release -j 8``        15.8 min
Scripts, views check, abstract routing      7.0 min
==========================================  ==========

The sign-off command's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
            note: the design has 25389 of the 52000 cells planned
    PASS  slack        36 of 36 items passed, 150 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomintoul: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held every main figure within 2% of ``runs/signoff.csv``, as
the layout had not changed. The project's scripts, the views check and the
routing check::

    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 9.8% (3148 of 32174 cells), limit 35%
    utilization 53.5% at first placement (32522 instances), wanted 52% within 2%
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_setup_in_min_ps 400.5 (at u_coef_mem.g_sram[1].u_sram.u_macro/ce_in)
    FIGURE sram_setup_out_min_ps 581.6 (at u_softbit_buf.llr_data[93]$_DFFE_PP_/D)
    FIGURE sram_hold_in_ff_min_ps 13.5 (at u_coef_mem.g_sram[0].u_sram.u_macro/wd_in[37])
    loop_cycles 14
    FIGURE arc_difference_worst_ps +0.51 (func SS clock_to_output_late scan_out[0] rise, 577.71 against 577.20)
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined

``make ci`` (through ``.ci/run``) on a clean checkout of 82c201f, with an
empty HOME, passed in 4.6 minutes. In the working tree, on the same layout and
the scripts of 82c201f, ``make views-check-bad`` failed each of its seven
broken views with the FAIL line of its fault, and ``make abstract-route-bad``
failed the abstract with clk moved under its obstruction (2.4 minutes for
both).

How the views were found wanting
--------------------------------

Three of the new checks failed on the views of release 1.0, rebuilt on the
same layout from commit e499286.

Timed on sign-off's extraction in the same mode and corner, the block's own
arcs differed from the release 1.0 views by up to 21.0 ps at SS (late clock
to output of llr_valid) and 8.9 ps at FF, because those views were timed on
an extraction scaled 10% up or down. All 25 compared func arcs at SS and 20 of
25 at FF lay outside 1 ps.

Read at FF with only the FF libraries loaded, both mode SDCs stopped at the
driving cell::

    [ERROR STA-0115] set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120.

Routed from a top of two instances, the release 1.0 abstract left 1,881
router markers, 1,826 of them against an instance's obstruction at a pin::

    Metal Spacing on M4 at (10.8000, 99.2880) - (10.8840, 99.3120) against the obstruction of u_west, at pin clk

The obstruction was cut back around each pin by the minimum spacing, 0.024
um on M4 and M5, while the router takes an obstruction as wide metal, which
needs 0.072 um. The cut-back now uses the wide-metal spacing, the views carry
sign-off's extraction, and the SDCs name the driver without its library.

Views check, before and after
-----------------------------

Before is the views of release 1.0 rebuilt on the same layout, checked by the
new rules where they apply. After is this run. Timing figures of paths that
touch an SRAM rest on the typical-only SRAM model and are estimates.

========================================  ========================  ========================
Figure                                    release-1.0 views         release-1.1
========================================  ========================  ========================
Liberty views                             func at SS and FF         func and shift at SS
                                                                    and FF
Ports with no arc in any view             scan_en, test_mode        scan_en, test_mode
Parasitics of the timing views            slow 36.28 pF, fast       sign-off's, 30.27 pF of
                                          29.68 pF (total)          wire capacitance
SPEF equal to sign-off's extraction       no                        yes (2 of 2 compared)
Worst FF/SS ratio of delay arcs           0.621                     0.639 (func and shift)
Minimum period at SS, FF (estimate)       973 ps, 563 ps            962 ps, 563 ps
Func arcs beyond 1 ps of the block        25 of 25 (SS), 20 of 25   0 of 100 in four views,
                                          (FF), worst +21.04 ps     worst +0.51 ps
SDC reads without a message               2 of 4                    4 of 4
GDS top cell and extent                   not checked               tomintoul, 298.08 x 99.36
Pin clearance to obstructions (M4, M5)    0.024 um                  0.072 um
Routing of two instances                  1,881 markers             896 of 896 nets, no marker
========================================  ========================  ========================

Not run or not met: the DRC deck covered its default 60 windows (the further
draws are in run record DRC draws), the rtl check rests on random cycles for
798 of 17,905 compare points, and the routing check of the abstract routes no
top wire over the block on M8 or M9 and checks no top timing or IR drop. The
views check does not read the LVS netlist's connections, only its ports.
