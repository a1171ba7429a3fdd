GATE.ACTIVE.S.4 in the AO211x2, and both gate rules over every level
=====================================================================

The DRC draws of the 2:1 derivative marked GATE.ACTIVE.S.4 once, at x =
125.911 um, y = 27.567 um, 91 nm inside the LVT AO211x2 ``remap3046``, whose
west neighbour is an SLVT FILLERxp5 (run record Release 1.5, section DRC
draws). No draw of the 3:1 block had marked that rule. This record (run
release-1.7-gate-rules) finds the cause of the marker in the kit's AO211x2,
shows it again on blocks of kit cells, and runs GATE.S.1 and GATE.ACTIVE.S.4
alone over the whole GDS of each of the three levels (design review notes,
R44). The layout was not changed.

The rule
--------

The kit's KLayout deck checks GATE.ACTIVE.S.4, "Min. horizontal spacing
between ACTIVE and GATE (not cut by GCUT and not interacting with ACTIVE) :
9nm", as::

    gatenogcut = gate - gcut
    gatenogcut.separation(active, 9.nm, projection).polygons.without_area(0).not_interacting(gate & active)

It takes every gate edge that faces an active edge across less than 9 nm,
turns each such pair into the polygon between them, and drops the polygons
that touch a transistor channel (gate over active). Note that the filter is
applied to the marker and not to the gate. A gate that crosses active in one
half of the cell and passes close to another active in the other half is
therefore marked, although the rule's text exempts gates that cross active.

The marker in the layout
------------------------

The rule alone over release 1.5's whole GDS (below) gives one polygon, x =
125.911 to 125.916 um and y = 27.567 to 27.648 um. In the frame of
``remap3046`` (placed N at x = 125.820 um in row 94, y = 27.540 um) that is x
= 91 to 96 nm and y = 27 to 108 nm, well inside the cell and 91 nm from the
SLVT filler. The AO211x2 came from the timing repair after the clock tree
(``SOURCE TIMING`` in the DEF, first seen in the repaired tree stage). It is
the only AO211x2 in the three levels. The 3:1 block and the wide-SRAM level
have none, which is why their draws never marked the rule.

The AO211x2 in the kit's GDS
----------------------------

The kit's AO211x2 has 16 gates on the 54 nm pitch, 20 nm wide, the second at
x = 71 to 91 nm. GCUT cuts every gate at the row's top and bottom only, so
the second gate runs uncut from y = 22 to 248 nm through both halves of the
cell. In the upper half it crosses the active from x = 46 to 386 nm and is a
transistor gate. In the lower half the first active runs from x = 96 to 224
nm at y = 27 to 108 nm, so its west edge lies 5 nm east of the second gate,
which does not cross it:

==========================  ======================  =======================
Shape (AO211x2)             x (nm)                  y (nm)
==========================  ======================  =======================
Second gate, after GCUT     71 to 91                22 to 248
Upper active                46 to 386               162 to 243
Lower active, first piece   96 to 224               27 to 108
Marker                      91 to 96                27 to 108
==========================  ======================  =======================

Every other active edge of the cell lies exactly 9 nm from the nearest gate
that does not cross it, and every other active ends 25 nm past its last
gate. This one ends 29 nm west of the third gate (x = 125 nm), so it is drawn
4 nm wider than the rest. The LVT, SLVT and RVT AO211x2 draw gate, GCUT and
active the same, and no neighbour reaches the spot: the marker comes from the
cell alone, whatever its flavour, orientation, row or neighbours. The cause
lies in the kit.

The block of kit cells
----------------------

``make gate-active-block`` writes a block of kit cells only, with a tap at
both ends of each row, fillers in every free site and a row of fillers below
and above each case. It streams the DEF with ``flow/gds.py`` as the flow
streams the layout, runs the kit's deck on it, made flat as sign-off runs it,
and checks the count of GATE.ACTIVE.S.4 markers of each case. Case a is
release 1.5's layout around ``remap3046``: rows 93 to 95 with the same
masters, flavours, orientations and abutment, lined up on the AO211x2's west
edge.

====  ==========================================================  ===============
Case  Cells                                                       GATE.ACTIVE.S.4
====  ==========================================================  ===============
a     LVT AO211x2 (N) beside an SLVT FILLERxp5, as in release     1
      1.5, with the cells of rows 93 and 95 below and above
b     case a with LVT fillers west of the AO211x2                 1
c     case a with an SLVT AO211x2                                 1
d     case a with the AO211x2 flipped (FN)                        1
e     LVT AO211x2 between two LVT INVx1                           1
f     LVT AO211x2 in an FS row beside an SLVT FILLERxp5           1
g     case a with LVT fillers in place of the AO211x2             0
h     SLVT FILLERxp5 beside LVT FILLER and INVx1, both flavours   0
====  ==========================================================  ===============

Each marker lies at x = 91 to 96 nm, y = 27 to 108 nm in the frame of its
AO211x2, as in the layout::

    case a, LVT AO211x2 beside an SLVT FILLERxp5, as in release 1.5: 1 marker
      marker x 1.441 to 1.446: in a_2_8 AO211x2_L N at (1.350, 2.970), at x 0.091 to 0.096, y 0.027 to 0.108 of the cell
    ...
    gate-rules: 6 GATE.ACTIVE.S.4 markers over 8 cases, 6 expected to be marked

The whole deck marks nothing else on the block. The filler's flavour plays no
part (case b), and the neighbours without the AO211x2 are clean (cases g and
h). ``make gate-active-block-bad`` writes case a without its AO211x2 and
fails for its missing marker.

``make gate-active-masters`` lays out every LVT and SLVT master of the kit,
212 of each, alone in a row between LVT fillers, and runs the same deck.
Only the two AO211x2 are marked, each once at the same place.

Both rules over the whole die
-----------------------------

``make gate-rules`` takes each of the two rules, with the layers it reads,
out of the kit's flat deck, runs each alone over the whole GDS in 20 um
tiles, and lists every marker with the cell that holds it and that cell's
row neighbours, named from the final DEF. Markers that touch are joined into
places. Any marker fails the target unless ``GATE_RULES_LIMITS`` allows it
(such as ``GATE_RULES_LIMITS="GATE.S.1=22"``). ``make gate-rules-bad`` runs
both rules over the block of kit cells, whose six GATE.ACTIVE.S.4 markers
fail it, and fails it again with the two reports given the other way round.

The builds of the three levels were run, each rebuilt at a head of main
whose build of the level equals its release's digest list: their final DEFs
have the digests of the levels' release lists.

=================  ===================  ======================  =================  ====================
Level              GATE.S.1 markers     Where                   GATE.ACTIVE.S.4    Where
                   (places)                                     markers (places)
=================  ===================  ======================  =================  ====================
3:1, release 1.4   22 (2)               x = 26.875 and 52.309   0
                                        um, bottom row
2:1, release 1.5   0                                            1 (1)              ``remap3046``,
                                                                                   AO211x2
Wide-SRAM, 1.6     0                                            0
=================  ===================  ======================  =================  ====================

The two GATE.S.1 places of the 3:1 block are the two that the GATE.S.1 record
found (run record GATE.S.1 at the OA332x1 in the bottom row), each 11 markers
across the short first gate of an OA332x1 in the bottom row::

    place GATE.S.1 x 26.875 to 26.963, y 2.145 to 2.450: 11 markers in _46134_ OA332x1_L N at (26.892, 2.160), ...
    place GATE.S.1 x 52.309 to 52.397, y 2.145 to 2.450: 11 markers in _46305_ OA332x1_L N at (52.326, 2.160), ...

The 2:1 derivative's one GATE.ACTIVE.S.4 marker is the one of the draws::

    marker GATE.ACTIVE.S.4 x 125.911 to 125.916, y 27.567 to 27.648: in remap3046 AO211x2_L N at (125.820, 27.540),
      at x 0.091 to 0.096, y 0.027 to 0.108 of the cell; beside FILLER_94_2249 FILLERxp5_SL N at (125.766, 27.540),
      FILLER_94_2266 FILLER_L N at (126.684, 27.540)

Each run was made at four threads, the 3:1 block's with
``GATE_RULES_LIMITS="GATE.S.1=22"`` and the 2:1 derivative's with
``GATE_RULES_LIMITS="GATE.ACTIVE.S.4=1"``, and all three passed. A first
round at three threads with no limit gave the same counts, and failed the
3:1 block on GATE.S.1 and the 2:1 derivative on GATE.ACTIVE.S.4.

=================  ==============  =====================
Level              GATE.S.1 (s)    GATE.ACTIVE.S.4 (s)
=================  ==============  =====================
3:1, release 1.4   215             42
2:1, release 1.5   218             46
Wide-SRAM, 1.6     210             40
=================  ==============  =====================

The fix
-------

None was made. The marker comes from the kit's AO211x2, the flow placed the
cell as the kit allows, and sign-off does not judge the rule. New layouts
would avoid it if the layout's timing repair could not pick AO211x2, the
only master that shows it. That change to the flow's list of cells not to
use would have to be kept away from the released levels, whose repair would
otherwise choose other cells.

Commands
--------

::

    make gate-active-block
    make gate-active-block-bad
    make gate-active-masters
    make gate-rules-bad GATE_RULES_THREADS=4
    make gate-rules LEVEL=tomintoul GATE_RULES_GDS=build/flow/final.gds GATE_RULES_THREADS=4 \
        GATE_RULES_LIMITS="GATE.S.1=22"
    make gate-rules LEVEL=tomintoul_2x1 GATE_RULES_THREADS=4 \
        GATE_RULES_LIMITS="GATE.ACTIVE.S.4=1"
    make gate-rules LEVEL=tomintoul_w256 GATE_RULES_THREADS=4

Not checked
-----------

The design rule manual's own wording of GATE.ACTIVE.S.4 was not read, so
whether the foundry would count the AO211x2's 5 nm as a fault, or only the
deck does, is open. The blocks hold one sample of each placement, not every
legal abutment of the AO211x2. The masters were placed in N only, between
LVT fillers. No DRC draw was run again, and no ECO was made.
