Release 1.2
===========

Release 1.2 is commit 684c037. It is ECO 1 on the routed release 1.1 block:
a header is good when its K is 1 or more and no greater than its table's whole
bundles, where release 1.1 asked for equality (Tomintoul-MD ECO 1). The change
is a patch of release 1.1's sources and a metal-only stage on its routed
database. Release 1.1 stays buildable as it was, and the release run signs off
both.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 684c037, with an empty build folder and the locked limits beside
it, so the lock check applied and nothing could stay open. It rebuilt release
1.1 from synthesis to GDS and its views, built the patched copy of the
sources, synthesized it, ran the ECO stage and built the ECO's views, and then
ran for each configuration the sign-off command with the release bars and the
project's checks. It passed in 52.5 minutes.

The sign-off command's verdict lines::

    SIGNOFF PASS tomintoul: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 161 s
    PASS  goals        13 of 13 items passed, 0 s
            note: nets_rerouted = 45, with no bound
    PASS  faults       2 of 2 items passed, 41 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tomintoul-eco1: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check of ECO 1 held ports, placement, base layers, pins, pin
order, outline and the clock tree, and M8, M9, V7 and V8, to release 1.1's
routed DEF, and counted 0 cells added, removed, moved or resized. The project's
checks on ECO 1 (``make eco1-equivalence`` and ``make eco1-physical``)::

    equivalence of ECO 1's netlist with the patched RTL
    check-views: 18 ports agree in the netlists, the LEF and 4 Liberty views, 450 LEF pins lie on the DEF, 100 arcs agree with the block's timing, the constraints read at every corner
    abstract-route: every pin reached, no marker, every supply pin joined
    compare-lef: outline and 450 pins as in build/flow/views/tomintoul.lef
    FIGURE eco1_setup_ss_min_ps 222.8 (from u_coef_mem.use_table$_SDFFE_PP0P_/QN to u_unpacker.header_checked$_DFF_P_/D)
    FIGURE eco1_hold_ss_min_ps 115.4 (from u_coef_mem.bundles[1][6]$_DFFE_PP_/QN to u_unpacker.header_checked$_DFF_P_/D)
    FIGURE eco1_setup_ff_min_ps 581.7 (from u_coef_mem.use_table$_SDFFE_PP0P_/QN to u_unpacker.header_checked$_DFF_P_/D)
    FIGURE eco1_hold_ff_min_ps 54.7 (from u_coef_mem.bundles[1][6]$_DFFE_PP_/QN to u_unpacker.header_checked$_DFF_P_/D)
    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    SLVT share 9.8% (3148 of 32174 cells), limit 35%
    eco1-physical: pass

Spare cells
-----------

ECO 1 uses 19 spare cells of groups 7, 8, 12, 20 and 21. The table of
signals and cells is in the Tomintoul-MD ECO 1 document, section Layout
change.

======  ====  ====
Role    Used  Left
======  ====  ====
nand    4     22
nor     3     23
aoi     2     24
oai     2     24
mux     4     22
inv     4     74
buf     0     52
flop    0     26
======  ====  ====

Before and after
----------------

Release 1.1's column comes from this run's sign-off of the frozen design, and
it equals run release-1.1's. Paths that touch an SRAM, power and IR drop rest
on the typical-only SRAM model and are estimates.

======================================  ===================  ===================
Figure                                  Release 1.1          Release 1.2
======================================  ===================  ===================
Placed cells (of them spare, in use)    32,174 (312, 0)      32,174 (312, 19)
Cells added, removed, moved, resized                         0, 0, 0, 0
Nets rerouted                                                45
Wire length                             213,539 um           214,413 um
Wire capacitance (SPEF)                 30.27 pF             30.39 pF
Setup, func, SS                         +38.5 ps             +38.5 ps
Setup, shift, SS                        +1,675 ps            +1,671 ps
Hold, SS                                +20.5 ps             +20.4 ps
Hold, FF                                +8.6 ps              +8.6 ps
Through the spare cells, setup SS, FF                        +222.8 ps, +581.7 ps
Through the spare cells, hold SS, FF                         +115.4 ps, +54.7 ps
Port registers against the mean clock   6.7 ps               6.9 ps
SRAM setup in, out (SS)                 +400.5 ps, +581.6    +398.1 ps, +581.6
Power, TT                               60.0 mW              60.0 mW
IR drop                                 1.20%                1.20%
DRC violations                          0                    0
DRC windows of the changed nets                              15 of 16 drawn
======================================  ===================  ===================

The ECO's worst new setup path runs from the use pointer through the table
count's select, the carry chain of the new comparison and the check's AND5
cells to ``header_checked``, over 172.2 um of changed nets. The DRC window
that no draw reached, (14, 9), is crossed only by K bit 3 (run record
eco1-physical).

What else was run
-----------------

``make ci`` (through ``.ci/run``) on a clean checkout of 34ad4bd with an empty
HOME passed in 8.0 minutes, ECO 1's patched testbench, mutants and faults
included. The later commits up to 684c037 changed documents, run records and
the default seeds of ECO 1's DRC draws, and the same run on a clean checkout
of 9fec0dc, which holds this record's first version, passed in 9.0 minutes. ``make eco1-physical-bad`` (18 bad
cases), ``make eco-src-bad`` and ``make eco1-equivalence-bad`` failed as they
should in the working tree, on the same layout. ``make eco1-drc-windows``
fails, as recorded, on window (14, 9). The rows of ``runs/signoff.csv`` that
ECO 1's record check compares came from a whole run of its configuration with
``--record`` in the working tree before the release, with ``synth_cells``
from a size-only run, and the release run held all 16 figures within 2% of
them.

The scan links out of gated registers were shown timed in shift at SS and FF
from sign-off's own reports, on release 1.1 and on ECO 1 (run record on scan
links out of gated registers), so the constraints did not change.
