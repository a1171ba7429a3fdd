GATE.S.1 at the OA332x1 in the bottom row
==========================================

Six of the fifteen DRC draws of release 1.3 marked GATE.S.1, a rule that no
draw of release 1.1 had marked (run record Release 1.3, section DRC draws).
The markers form two vertical lines of 11 in the bottom row of cells, at an
edge of an OA332x1: x = 76.609 um in seeds 2, 4, 6, 7, 9 and 13, and x =
28.387 um in seed 13. This record (run release-1.4-gate-s1) finds their
cause. It lies in the kit's OA332x1 and AO332x1, and the same markers come up
on a small block of kit cells placed the same way, so the layout was not
changed.

The rule
--------

The kit's KLayout deck gives GATE.S.1 as "Exact horizontal GATE pitch :
54nm" and checks it as::

    gate.space(100.nm, projection).polygons.not(fin).without_bbox_width(34.nm).sized(0,10.nm)

It takes every gap of less than 100 nm between facing gate edges and keeps
the gaps that are not exactly 34 nm wide, which is the pitch less the 20 nm
gate. What is left is cut away where it lies over a fin, and the pieces
between the fins are widened by 10 nm up and down. On the 54 nm grid of the
cells the one gap that can be marked is 88 nm, where a gate is missing
between two others.

Where the markers are
---------------------

Both lines lie in short pieces of the bottom row (y = 2.16 um) between the
coefficient SRAMs. Each piece is 55 sites long with a tap cell at both ends.
The cells at the two lines, from release 1.3's final DEF:

=====================  ============================================  ============================================
                       x = 76.609 um                                 x = 28.387 um
=====================  ============================================  ============================================
Row piece              ROW_0_4_2, x 73.818 to 76.788 um              ROW_0_2_2, x 26.298 to 29.268 um
OA332x1                ``_44768_`` OA332x1 (LVT), x 76.086, FN       ``_44988_`` OA332x1 (LVT), x 28.404, N
Neighbour at the edge  ``PHY_EDGE_ROW_0_4_2_Right_1947``, the        ``_44991_`` INVx1 (LVT), x 28.242, N
                       row-end TAPCELL (LVT), x 76.680, FN
Other neighbour        ``_45164_`` AND3x1 (LVT), x 75.762, N         ``_44981_`` INVx1 (LVT), then the row-end
                                                                     tap at x 29.160
Row above, same x      ``_44738_`` OA332x1 (LVT), x 76.086, S        FILLER (LVT)
=====================  ============================================  ============================================

In both places the marker spans 88 nm from the edge gate of the neighbour to
the second gate of the OA332x1, across the first gate of the OA332x1, at that
cell's west edge as drawn (the east edge once mirrored). No filler, gap or
change of threshold flavour lies there. Every cell is LVT, and the
neighbours are a tap at the row's end in one place and an inverter in the
other.

The OA332x1 in the kit's GDS
----------------------------

Most gates of the kit's cells run from 5 nm below the row to 5 nm above it
(y = -0.005 to 0.275 um), so the gates of two rows overlap by 10 nm and
merge. The first gate of OA332x1 and AO332x1 (x = 0.017 to 0.037 um) runs
from -0.0035 to 0.2735 um only, 1.5 nm short at both ends, in the LVT, SLVT
and RVT libraries alike. OA332x2 and AO332x2 have their first two gates
short, and SDFHx1 all of them.

In an inner row the short end still overlaps the gate of the next row, and
the merged gate is whole. The bottom row has nothing below it, so the 1.5 nm
at the bottom end is left open, and there the gates on either side face each
other across 88 nm. The deck then marks the row's height between them, 11
pieces from y = 2.145 to 2.450 um. The two gates around a short first gate
must both be whole, so an OA332x2, or an OA332x1 beside an SDFHx1, is not
marked.

The draw of seed 13
-------------------

``make drc-draws`` ran seed 13 again on release 1.3's files, copied into the
build folder and named by a configuration there, at ``-j 2`` in 1,903 s. Its
window files hold windows (7, 0) and (2, 0) of the grid of 30 by 10 squares
of 9.936 um, counted from the south-west corner, and its markers are those of
the release run::

    GATE.S.1 76.609 2.145 76.697 2.18
    GATE.S.1 76.609 2.167 76.697 2.207
    ...
    GATE.S.1 76.609 2.41 76.697 2.45
    GATE.S.1 28.387 2.145 28.475 2.18
    ...
    GATE.S.1 28.387 2.41 28.475 2.45

The drc check passed it with this note::

    PASS  drc          3 of 3 items passed, 1903 s
            note: 29291 markers lie in 15 rules that stock blocks break too, and are not judged

The 15 rules are the 14 of release 1.1's draws (run record DRC draws) and
GATE.S.1, with 22 markers. Sign-off counts GATE.S.1 among the rules that
stock blocks break, so these markers are not judged.

The whole die
-------------

``make gate-s1-sites`` first lists the OA332x1 and AO332x1 of the final DEF
whose first gate has no cell of another row above or below it (exposed, in
the table). It then runs GATE.S.1 alone over the whole GDS, in tiles, lists
each site with the cells around it, and fails if a site does not span the
short first gate of an OA332x1 or AO332x1. It ran on three layouts, in 3 to 6
minutes each at two or three threads: release 1.1 from release 1.2's rebuild
(its final DEF has the sha256 of ``runs/release-1.2-files.sha256``), release
1.3 from its release folder, and this branch's ``make layout THREADS=4`` at
909 ps (commit 173e10b).

=======================  =======  ===========  =======  ==========================  ==============
Layout                   Windows  OA332x1 and  Exposed  Sites of 11 markers,        Windows of the
                         drawn    AO332x1               at x (um)                   sites
=======================  =======  ===========  =======  ==========================  ==============
Release 1.1              171      2,079        3        27.091, 27.955, 28.549      (2, 0)
Release 1.3              190      2,201        3        28.387, 76.609              (2, 0), (7, 0)
Branch r14-drc, 909 ps   none     1,382        2        26.875, 52.309              (2, 0), (5, 0)
=======================  =======  ===========  =======  ==========================  ==============

Every exposed cell is in the bottom row, and every site is at one of them.
None sits in the top row or in a row above or below an SRAM. The third
exposed cell of release 1.3 sits beside an SDFHx1, which leaves no marker.
Release 1.1 had markers of the same kind, but all three lie in window (2, 0),
which none of its eleven draws reached (run record DRC draws, map of covered
windows). Of release 1.3's draws only seed 13 reached that window. The
layout at 909 ps will show two sites when a draw reaches window (2, 0) or
(5, 0).

The block of kit cells
----------------------

``make gate-s1-block`` writes a block of kit cells only, three rows to a
case with a tap at both ends of each row and fillers in every free site. It
streams the DEF with ``flow/gds.py`` as the flow streams the layout, and runs
the kit's deck on it, made flat as sign-off runs it.

====  =====================================================  ========
Case  Cells                                                  GATE.S.1
====  =====================================================  ========
a     INVx1, OA332x1 (N) and INVx1 in the bottom row         11
b     AND3x1, OA332x1 (FN) and the row-end tap, bottom row   11
c     FILLER, OA332x1 (N) and FILLER in the bottom row       11
e     INVx1, AO332x1 (N) and INVx1 in the bottom row         11
f     INVx1, OA332x1 (FS) and INVx1 in the middle row        0
g     INVx1, OA332x1 (N) and INVx1 in the top row            11
h     INVx1, OA332x2 (N) and INVx1 in the bottom row         0
i     the cells of case a, all SLVT                          11
j     INVx1 and FILLER, LVT and SLVT side by side            0
====  =====================================================  ========

Cases a and b give the markers of the two lines of release 1.3, at the same
offsets from the OA332x1 (17 nm west of the cell's edge, and 71 nm inside
its mirrored east edge). A copy of the block's GDS, in which KLayout's Python
drew the first gate of the OA332x1 (LVT) down to -5 nm as its neighbours
are, loses the markers of cases a, b and c under the same deck, and keeps
those of the top row (case g) and of the cells not changed (cases e and i).
A block with one empty site before an OA332x1 (``--gap``) is marked too,
across the empty site, and ``make gate-s1-block-bad`` fails it as a site
that no short gate explains. With an OA332x2 in case a (``--swap``) it fails
for the missing markers of case a.

The fix
-------

None was made. The markers come from the kit's cells, the flow places them
as the kit allows, and sign-off does not judge the rule. They could be
avoided by keeping OA332x1 and AO332x1 out of the bottom and top rows, or by
sizing them up to OA332x2 and AO332x2 there after placement (case h), at one
site each.

Commands
--------

::

    make layout THREADS=4
    make gate-s1-block
    make gate-s1-block-bad
    make gate-s1-sites SCRIPTS_THREADS=2
    make gate-s1-sites GATE_S1_GDS=build/rel13/flow/final.gds SCRIPTS_THREADS=2
    make gate-s1-sites GATE_S1_GDS=build/r12/tree/build/flow/final.gds SCRIPTS_THREADS=3
    make drc-draws DRC_CONFIG=build/rel13/tomintoul.toml DRC_DRAWS=build/rel13/drc-draws \
        DRC_SEEDS=13 SIGNOFF_JOBS=2

``build/rel13`` holds the copies of release 1.3's files and a configuration
that includes the project's limits and common settings and names them.
Release 1.1's layout is the one that ``make release-1.2`` rebuilds in
``build/r12/tree``.

Not checked
-----------

The DRC draws of release 1.4's layout were not run, so its count of windows
against release 1.3's 190 is still to be shown, and its two sites were found
by ``make gate-s1-sites`` and not by a draw. The other draws of release 1.3
that marked x = 76.609 um (seeds 2, 4, 6, 7 and 9) were not run again.
