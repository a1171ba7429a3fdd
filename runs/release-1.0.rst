Release 1.0
===========

Release 1.0 is commit e499286. It holds the layout with spare cells, the
SRAM-path margin script, the hand-off views with their check, and the
integration notes. The release run was ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on a clean checkout of that commit, with an empty build folder and
the locked limits beside it, so the lock check applied and nothing could stay
open. It rebuilt every stage from synthesis, built the views, ran the sign-off
command with its release bars, then the project's scripts and the check of the
views. It passed in 34.8 minutes:

======================================  ==========
Step                                    Time
======================================  ==========
Synthesis to GDS                        1.7 min
Hand-off views                          1.1 min
Sign-off command, ``--release -j 8``    22.9 min
Project scripts and views check         9.1 min
======================================  ==========

The sign-off command's verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
            note: the design has 25389 of the 52000 cells planned
    PASS  slack        36 of 36 items passed, 248 s
    PASS  drc          3 of 3 items passed, 1279 s
    PASS  mutants      2 of 2 items passed, 1372 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomintoul: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts and the view check::

    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 9.8% (3148 of 32174 cells), limit 35%
    utilization 53.5% at first placement (32522 instances), wanted 52% within 2%
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_setup_in_min_ps 400.5 (at u_coef_mem.g_sram[1].u_sram.u_macro/ce_in)
    FIGURE sram_setup_out_min_ps 581.6 (at u_softbit_buf.llr_data[93]$_DFFE_PP_/D)
    FIGURE sram_hold_in_ff_min_ps 13.5 (at u_coef_mem.g_sram[0].u_sram.u_macro/wd_in[37])
    loop_cycles 14
    check-views: 18 ports agree in both netlists, the LEF and both Liberty views, 450 LEF pins lie on the DEF, FF is faster than SS on 1664 arc tables

A first release run on commit dd69f82, before the integration notes and the
README were renewed, also passed, with the same figures. The commits between
the two changed only documents and run records. ``make ci`` on a clean checkout
of commit 079142d, with an empty HOME, passed in 7.2 minutes.

Figures before and after
------------------------

The last change to the design was the spare cells. Before is run
slot-numbers (commit d8b1951), after is this run. Power, IR drop and the SRAM
paths rest on the typical-only SRAM model and are estimates.

=====================================  =================  =================
Figure                                 slot-numbers       release-1.0
=====================================  =================  =================
Setup at SS, func                      +40.9 ps           +38.5 ps
Setup at SS, shift                     +1,705 ps          +1,675 ps
Hold at FF                             +8.6 ps            +8.6 ps
Hold at SS                             +26.9 ps           +20.5 ps
Port registers against the mean        9.6 ps             6.7 ps
Worst SRAM path in, setup at SS        not reported       +400.5 ps
Worst SRAM path out, setup at SS       not reported       +581.6 ps
Cells at synthesis                     25,398             25,398
Cells, routed                          31,226             32,174
Cell area                              4,817.7 um2        4,933.9 um2
Utilization at first placement         53.4%              53.5%
SLVT share                             11.4%              9.8%
Register file area                     540.0 um2          551.8 um2
Register file read slack, SS / FF      +673.9 / +818.1    +669.9 / +816.3
Power at TT                            59.7 mW            60.0 mW
IR drop                                1.20%              1.20%
Mutants, default draw                  29/30, 20/20       29/30, 20/20
Coverage, lines / branches             99.46% / 99.43%    99.46% / 99.43%
=====================================  =================  =================

Not run or not met in this run: the DRC deck covered its default 60 windows
(the further draws are in run record DRC draws), the rtl check rests on random
cycles for 798 of 17,905 compare points, the views check does not compare the
GDS or the mode SDCs, and the timing views hold the func mode only.
