ECO 2, the GATE.S.1 cure on release 1.4
=======================================

Release 1.4's 3:1 layout has two OA332x1 in the bottom row whose short first
gate lies at the row's open edge, and GATE.S.1 marks both (run record GATE.S.1
at the OA332x1 in the bottom row). The design review notes (R43) found that
only an x2 cell cures it, since a filler, an inverter, an AND3x1 or a tap
beside the short gate are all marked. ECO 2 makes both cells OA332x2 on
release 1.4's routed database and routes only the nets that this touches, so
that the rest of the layout stays as released. This record is run
release-1.7-eco2, made on the branch's worktree from the head's build of the
3:1 block, which equals release 1.4's digest list.

The ECO stage
-------------

``make eco2`` runs ``flow/eco2.tcl`` on ``build/flow/final.odb`` and writes
the ECO's layout to ``build/eco2/flow`` (final database, DEF, netlist, SPEF
and GDS, with the flow's timing reports). Release 1.4's own build is not
touched, so ``make release-1.4-head`` still compares it with the digest list.

The stage finds every OA332x1 and AO332x1 whose first gate has no row of
cells above or below it, with the same test as the derivatives' flow, and
makes it its x2 twin in its own row piece and orientation. The twin is one
site wider. Where the site beside it is free (a filler), it grows into it.
Otherwise the run of abutting cells on one side moves one or two sites into
the free sites beyond it. Of the plans that leave no one-site gap between two
logic cells, the one that moves the fewest other cells, then the fewest
sites, is taken. The fillers in the way are removed and the sites left free
are filled again with fillers of the flow's masters, named ``ECO2_FILLER_``.
The nets on every moved or resized cell lose their wires and are routed again
with the router's incremental mode. The stage stops if a cell finds no room,
if any instance outside the plan changed, if the router leaves a violation or
an open net, or if a short gate is still at an open edge. The whole stage
takes about 20 s at four threads.

``make eco2`` then compares the components, pins, special nets and nets of
the ECO's DEF with release 1.4's (``scripts/def_changes.py``). Every
difference must be an instance or net that the ECO lists, or a net that the
router moved aside to make way, with its connections kept and its wire near a
changed cell or near another net so moved. ``make eco2-changes-bad`` moves one
wire of a net far east of both places in a copy of the DEF, and the
comparison fails on it.

What changed
------------

The two places are in two row pieces of the bottom row (y = 2.16 um), each 55
sites between the coefficient SRAMs with a tap at both ends.

========================  ======================  ======================  ================  ================
Instance                  Before                  After                   x before (um)     x after (um)
========================  ======================  ======================  ================  ================
``_46134_``               OA332x1 (LVT)           OA332x2 (LVT)           26.892            26.892
``FILLER_0_389``          FILLER (LVT)            removed                 27.486
``ECO2_FILLER_0_390``     added                   FILLERxp5 (LVT)                           27.540
``_46305_``               OA332x1 (LVT)           OA332x2 (LVT)           52.326            52.218
``_46272_``               AND3x1 (SLVT)           moved                   52.002            51.894
``_46322_``               AND3x2 (LVT)            moved                   51.624            51.516
``FILLER_0_834``          FILLER (LVT)            removed                 51.516
``ECO2_FILLER_0_859``     added                   FILLERxp5 (LVT)                           52.866
========================  ======================  ======================  ================  ================

The first OA332x1 (x = 26.892 um) had fillers on both sides, and the twin
grows one site east into a two-site filler, whose other site takes a one-site
filler. At the second (x = 52.326 um) the piece held a tap, an SDFHx1, a
two-site filler, an AND3x2, an AND3x1, the OA332x1 and the end tap, so its
cells took 53 of its 55 sites. The twin leaves one site free, and wherever
that site lies it is a one-site gap. Moving
the two AND3 cells one site west would have left it between the SDFHx1 and
the AND3x2, which the plan refuses. So both AND3 cells move two sites west
against the SDFHx1, the twin follows them, and the free site lies between the
twin and the end tap, where a tap's gates face the filler.

Both places keep their orientation (N), and the row above each is unchanged.
No other instance moved or changed: sign-off's frozen check, run against
release 1.4's final DEF with the three moved cells excepted, counts 2 cells
resized, 3 moved, none added or removed (fillers are not counted) and 39 nets
routed again.

The nets routed again are the 25 on the four moved or resized cells::

    _04510_ _04534_ _04799_ _17066_ _25919_ _26054_ _26055_ _26056_ _26057_
    _26090_ _26104_ _26105_ _26106_ _26107_ net2578 net2695 net423 net424
    net834 net880 net881 net967 net988 net989 net990

The router moved 14 other nets aside where their wires met the new pins of
the moved cells, keeping their connections. Thirteen of them pass within 10
um of a changed cell, and ``_04784_`` lies beside the far end of one of them
(``_04783_``), 22 um east of the second place::

    _04499_ _04552_ _04770_ _04779_ _04783_ _04784_ _04794_ _04804_ _26114_
    _26120_ net1004 net1497 net1636 net2583

Holding every other net dont_touch during the detailed route did not stop
this, so these wires differ from the release too. The pins, the special nets
(the supply grid) and the header of the DEF are unchanged.

``doc/eco2_places.png`` (``make eco2-image``) shows both places, release 1.4
on the left and ECO 2 on the right, x = 26.2 to 28.8 um above and 50.0 to
53.1 um below, with the 25 nets routed again.

One-site gaps at an open edge
-----------------------------

The cause found in release 1.6 is a one-site filler between two logic cells
at a row's open edge (run record Release 1.6, section GATE.S.1 at a one-site
filler). The logic cells' gates reach 0.5 nm past the filler's at the top of
the cell as drawn, which lies above an N row and below an FS row. Only where
that edge is open do the two gates face each other across 88 nm. At the
other edge all gates end at -5 nm and nothing is marked.

``make edge-gaps`` (``scripts/edge_gaps.py``) lists every one-site gap
between two logic cells, taps left out, whose site has no row above or below
it, and fails on one at the cells' drawn top. ECO 2's make runs it on release
1.4's DEF before the stage and on the ECO's after it. Release 1.4's layout
has 28 such gaps: 25 at the bottom of the bottom row (N) and 3 at the top of
the top row (FS). In both rows the open edge is the cells' drawn bottom, so
none is a GATE.S.1 cause, and the ECO closes none of them. The whole-die
GATE.S.1 run of release 1.4 found sites only at the two OA332x1, which agrees.
The ECO's layout has the same 28 gaps, and none new. ``make edge-gaps-bad``
turns the bottom row FS in a copy of the DEF and fails on 25 causes.

Figures
-------

Release 1.4's figures are those of its release run (run release-1.4). ECO 2's
come from these runs on ``build/eco2/flow``, each ``--only`` run in its own
folder at ``-j 4``:

- ``signoff run signoff/tomintoul.toml --only slack,electrical,clocks,parasitics,corners,constrained,sdc,exceptions --out build/signoff-eco2-timing``
  (setup, hold, slew and load, clocks and port registers), all passed;
- ``--only power,ir,placement,macros,grid,routing,frozen --out build/signoff-eco2-layout``
  (power, IR drop, cell area, opens and shorts, the frozen check), all passed;
- ``--only equiv,rtl,structure,crossings --out build/signoff-eco2-logic``
  (the final netlist against the synthesized one and the RTL), all passed;
- ``--only lvs,antenna --out build/signoff-eco2-lvs``: LVS passed (the kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins), and antennas are not applicable (the kit has no antenna rules);
- ``make scripts-signoff``, ``make hold-cells``, ``make eco2-equivalence``,
  ``make views-check``, ``make abstract-route``, ``make eco2-lef`` and
  ``make gate-s1-sites`` on the ECO's files. The views check read the timing
  run's extraction. ``make scripts-signoff`` stopped at the SRAM margins,
  which refuse an extraction older than the DEF: ``make eco2`` had run again
  after the timing run (for a change in the stage's checks) and written the
  same DEF byte for byte, but newer. The SRAM margins, clock insertion, loop
  and spare cells were then run on the extraction that ``make eco2-views``
  had sign-off write of that DEF.

Power, IR drop and every SRAM figure rest on the typical-only SRAM model and
are estimates.

=========================================  ======================  ======================
Figure                                     Release 1.4             ECO 2
=========================================  ======================  ======================
Setup, func, SS (909 ps)                   +31.0 ps                +31.0 ps
Setup, func, FF                            +225.5 ps               +226.3 ps
Setup, shift, SS (5 ns)                    +1,628 ps               +1,627.7 ps
Setup, shift, FF                           +2,009 ps               +2,009.5 ps
Hold, SS (both modes)                      +13.9 ps                +13.3 ps
Hold, FF (both modes)                      +3.6 ps                 +3.6 ps (scan link)
SRAM inputs, setup at SS                   +290.2 ps               +290.7 ps
SRAM inputs, hold at SS and FF             +54.6 ps, +3.7 ps       +54.6 ps, +3.7 ps
Register file read paths                   met, no exception       met, no exception
Cell area (bar 4,800 um2)                  4,632.02 um2            4,632.05 um2
Power at TT, all                           60.4 mW                 60.4 mW
Power, standard cells (bar 18.4 mW)        17.71 mW                17.71 mW
IR drop (bar 3%)                           1.24% (8.7 mV)          1.24% (8.7 mV)
Wire length                                211,754 um              211,780 um
Hold cells (bar 2,000)                     557                     557
SLVT share (bar 35%)                       14.7%                   14.7%
Port registers from the mean (bar 45 ps)   11.8 ps                 12.2 ps
Clock insertion, registers, mean           328.4 ps SS, 197.4 FF   328.5 ps SS, 197.5 FF
Scan chains                                8 of 693 to 694         8 of 693 to 694
Loop                                       14 cycles               14 cycles
Spare cells                                26 groups of 12         26 groups of 12
Equivalence with the RTL                   exit 0                  exit 0
Abstract                                   release 1.3's           release 1.4's, byte for byte
OA332x1 and AO332x1 at an open edge        2                       0
GATE.S.1 sites over the whole die          2 (22 markers)          0
=========================================  ======================  ======================

The equivalence checker proved the ECO's netlist equal to the RTL with
scan_en held at 0 (``make eco2-equivalence``, exit 0, 18 s), and sign-off's
frozen check found nothing outside the ECO changed. The views of the ECO's
layout were written anew (``make eco2-views``): the netlists differ from
release 1.4's only in the two masters, the Liberty views by the small changes
of the parasitics, and the constraints in the reference pin of the port
budgets, which the timer picks by clock arrival. ``make views-check`` passed
on them against the ECO's DEF and extraction (100 arcs, worst 0.48 ps apart).
The abstract is release 1.4's LEF byte for byte (``make eco2-lef``), and
``make abstract-route`` routed two of it from a top with no marker.
``make gate-s1-sites``, with no site and no exposed cell allowed, ran GATE.S.1
alone over the ECO's whole GDS in 178 s at four threads::

    gate-s1: 0 of 1379 OA332x1 and AO332x1 have a first gate open at a row's edge
    FIGURE gate_s1_sites 0
    FIGURE gate_s1_markers 0
    gate-s1: pass

``make gate-rules GATE_RULES_GDS=build/eco2/flow/final.gds`` (merged from
main after the runs above) ran GATE.S.1 and GATE.ACTIVE.S.4 each alone over
the same GDS at four threads, and found no marker of either::

    FIGURE gate_s1_markers 0
    FIGURE gate_active_s4_markers 0
    gate-rules: pass

Sign-off of the level
---------------------

``signoff/tomintoul.toml`` now names ECO 2's DEF and GDS through the
variable ``layout`` (``build/eco2/flow``), and the views of release 1.4's own
layout set it to ``build/flow`` (``-D layout=build/flow``), so their
extraction stays release 1.4's. Its frozen check holds the ECO to release
1.4's final DEF. For the 3:1 block, ``make signoff`` builds the layout and
views as before, then ECO 2 and the ECO's views, and runs the sign-off
command, the project's scripts, the hold-cell count, the equivalence of the
ECO's netlist, the views check, the abstract's routing check,
``make lef-compare``, ``make eco2-lef`` and ``make gate-s1-sites`` (no site,
no exposed cell) on the ECO's files. The derivatives' sign-off runs the same
commands as before. With the configuration changed, ``make views`` of
release 1.4's layout extracts and writes its views again; in this worktree
they came out equal to release 1.4's digest list (16 files).

Windows of the places
---------------------

The DRC draws cut the die into 30 by 10 windows of 9.936 um, counted from
the south-west corner. The first place (x = 26.892 to 27.594 um, y = 2.16
um) lies in window (2, 0), the second (x = 51.516 to 52.920 um) in window
(5, 0). The wires of the 39 changed nets reach further, and ``make
eco2-changes`` lists those nets one a line in
``build/eco2/flow/reports/changed_nets.txt`` for the draws' pick
(``PROBE_NETS``, with ``PROBE_DEF`` the ECO's DEF). No DRC draw was run for
this record, so no window has been drawn on the ECO's GDS yet.

Not checked
-----------

- No DRC draw was run (the windows of both places are named above), so the
  bar of 193 windows and the draws of windows (2, 0) and (5, 0) with no
  marker are still to be shown on the ECO's GDS. The GATE.S.1 run alone over
  the whole GDS is the only deck run here.
- No whole sign-off was run. The bench, coverage, mutants, gate-level
  simulation, goals, faults and record checks were not run on the ECO. The
  RTL and testbench are release 1.4's, so the throughput of 6.0 cycles a
  subcarrier rests on release 1.4's run, and the netlist was proved equal to
  the RTL instead of simulated.
- ``make lef-compare`` needs release 1.3 rebuilt, which was not done here.
  The ECO's abstract equals the head's, and the one in release 1.4's rebuild
  (``build/r14/tree``), byte for byte, and ``scripts/compare_lef.py`` passed
  it against that rebuild's; release 1.4's abstract is release 1.3's byte for
  byte (run record Release 1.4).
- The bad cases ``make eco2-changes-bad``, ``make edge-gaps-bad`` and
  ``make eco2-lef-bad`` were run and failed as they should. ``make
  scripts-signoff-bad``, ``make views-check-bad`` and ``make
  gate-s1-sites-bad`` were not run again on the ECO's files.
- The stage's room plan was seen on these two places only. It plans each row
  piece on its released state and stops if two cells to swap share a piece.

Commands
--------

::

    make THREADS=4 layout views
    python3 scripts/release_files.py --root build --manifest runs/release-1.4-files.sha256
    make THREADS=4 eco2
    make THREADS=4 SIGNOFF_JOBS=4 eco2-views eco2-lef eco2-lef-bad
    make eco2-changes-bad edge-gaps-bad eco2-image
    make THREADS=4 eco2-equivalence
    make SCRIPTS_THREADS=4 gate-s1-sites
    make THREADS=4 SCRIPTS_THREADS=3 scripts-signoff SIGNOFF_DEF=build/eco2/flow/final.def \
        SIGNOFF_NETLIST=build/eco2/flow/final.v SIGNOFF_SPEF=build/eco2/flow/final.spef \
        SRAM_PARASITICS=build/signoff-eco2-timing/parasitics
    make THREADS=4 SCRIPTS_THREADS=3 sram-margin clock-insertion loop spare-cells \
        SIGNOFF_DEF=build/eco2/flow/final.def SIGNOFF_NETLIST=build/eco2/flow/final.v \
        SIGNOFF_SPEF=build/eco2/flow/final.spef SRAM_PARASITICS=build/eco2/flow/views-work/parasitics/parasitics
    make hold-cells HOLD_CELLS_NETLIST=build/eco2/flow/final.v
    make THREADS=4 views-check VIEWS_LAYOUT=build/eco2/flow SIGNOFF_RUN=build/signoff-eco2-timing
    make THREADS=4 abstract-route VIEWS_LAYOUT=build/eco2/flow
    signoff run signoff/tomintoul.toml -j 4 --only ... --out build/signoff-eco2-NAME
