=============================
Tomintoul-MD hand-off views
=============================

Tomintoul-MD is one flat ASAP7 hard macro, and the modem places two instances
of it. The chip's integration does not read the block's layout database. It
takes the views below, which ``make views`` writes into ``build/flow/views/``
from the final layout (``final.odb``, ``final.def`` and ``final.gds``), the
sign-off extraction of that layout and the func and shift constraints. Each
step runs in a session of its own and never changes the layout. ``make
views-check`` then compares the views with each other, with the final DEF and
with the block's own timing, and ``make abstract-route`` routes to the abstract
from a top of two instances.

Views
=====

===========================  ===========================================  ==============================================
File                         Contents                                     Made by
===========================  ===========================================  ==============================================
``tomintoul.gds``            the final GDS of the block                   a copy of ``final.gds``
``tomintoul.lef``            abstract: outline, 448 signal pins, the      ``write_abstract_lef -bloat_occupied_layers``,
                             M9 straps as VDD and VSS pins,               with the obstructions rewritten (below)
                             obstructions by layer
``tomintoul_func_ss.lib``    timing model of func at SS (0.63 V, 100 C)   ``write_timing_model`` with only the SS
                                                                          libraries loaded
``tomintoul_func_ff.lib``    timing model of func at FF                   the same with only the FF libraries
``tomintoul_shift_ss.lib``   timing model of scan shift at SS             from the shift constraints, SS libraries
``tomintoul_shift_ff.lib``   timing model of scan shift at FF             from the shift constraints, FF libraries
``tomintoul.v``              netlist for simulation, without taps and     ``write_verilog -remove_cells``
                             fill
``tomintoul_lvs.v``          netlist for LVS at the top, with taps,       ``write_verilog -include_pwr_gnd``
                             fill and every VDD and VSS connection
``tomintoul.spef``           the parasitics that sign-off timed           sign-off's own extraction (below)
``tomintoul_func.sdc``,      the constraints of each mode as read on      ``write_sdc`` after the mode's SDC was read
``tomintoul_shift.sdc``      the routed block                             with the clock tree built
===========================  ===========================================  ==============================================

The layout commands are in ``flow/views.tcl`` and the make rules in
``flow/views.mk``. The views are build products and are never committed.

Abstract
========

The LEF has the die as its size and every pin on the layer and at the place
of the final DEF. West pins are on M4, north and south pins on M5, and the
nine VDD and nine VSS straps on M9 are the supply pins (USE POWER and USE
GROUND).

The block routes signals on M1 to M7 over its whole area, so each of these
layers is blocked over the whole die. The obstruction is cut back around each
pin on its own layer by the spacing that the layer's table asks of a wide
shape, 0.072 um on M4 and M5. A router takes an obstruction as metal as wide
as itself, so a cut-back of only the minimum spacing (0.024 um, as in release
1.0) left the top's wire on every pin 0.048 um short of the rule. The routing
check below found this on all 896 pins of two instances. Above M7 the block
has only its grid. M8 is blocked by its twelve straps alone, and M9 holds only
the supply pins, so the top can cross the block on M8 and M9 between the
straps, as the Tomintoul-MD integration notes (section Routing over the block
and keep-out) allow.

Timing views
============

There is one Liberty view for each mode and corner. Each is written from the
mode's constraints on the routed block with propagated clocks, in a session
that loads only its corner's cell libraries, the SRAM model and the hand-off
SPEF. With both corners loaded in one session, the FF view took the SS
minimum period (972 ps in place of 570 ps in an earlier run).

The constraints drive every input, clk included, with a BUFx2. A timing model
built with that driver would count its delay into every arc, so the views are
made from a copy of each mode's SDC without its ``set_driving_cell`` line. The
copy is made in the build folder at build time, and the rule fails if a
driving cell is left in it. The views therefore carry no driving cell, and the
top times the pins with its own drivers.

The views check compared the arcs with the block's own timing (section Check)
and found what each kind of arc holds:

=========================  ==========================================================
Arc                        Holds
=========================  ==========================================================
Setup and hold of inputs   the block's path and clock tree with its 5% derates, but
                           not its clock uncertainty (30 ps setup, 8 ps hold), which
                           the top applies itself
Clock to output            the path without derates, which the top applies to the
                           block's arcs as to any cell's. Each arc is written twice,
                           and the one with an ``sdf_cond`` holds the early times
Minimum period of clk      the block's own, with its uncertainty and derates
=========================  ==========================================================

The load index of a clock-to-output table is the whole capacitance of the
output's net, and its first value is the net's own wire inside the block (for
example 0.462 fF on scan_out[0]).

In func every signal port has an arc but scan_en and test_mode, which both
modes hold constant by case analysis (0 in func, 1 in shift), so no view has
an arc of theirs. The top must hold them static in each mode, as the
Tomintoul-MD integration notes (section Reset and test) say. rst_n has a
setup arc only, from its bounded delay to the synchronizer in func and to the
reset logic in shift, and no hold arc, because it is asynchronous at the pin.
The shift views are timed at 200 MHz. They hold the scan_in setup and the
scan_out clock-to-output that a top needs for its scan paths, and the
functional ports keep their arcs there too.

Parasitics
==========

The kit's extraction rules hold a single RC model, so there are no RC
corners to hand over. Sign-off extracts the final layout afresh for each
corner with those rules, and its SS, TT and FF extractions are equal line for
line but for the date (30.27 pF of wire capacitance each). ``make views``
runs sign-off's parasitics check alone in a folder of its own, fails unless
the three files agree, and hands over the SS file as ``tomintoul.spef``. All
four Liberty views are timed on it, so the views and the sign-off figures rest
on the same parasitics. The views check also compares it line by line with the
extraction of the last whole sign-off run.

A top that wants RC corners cannot get them by scaling this file. It can cover
wire variation with net derates, as the block does (5% early and late, which
are inside the setup and hold arcs of the views). If the chip's process gives
corner rules, the block must be extracted again with each of them from its
layout, and ``make views`` run once for each, so that every view is timed on
the extraction of its own corner.

Netlists and constraints
========================

The simulation netlist holds the logic cells, spare cells included, and the
seven SRAMs. The taps (TAPCELL) and the fill (FILLER and FILLERxp5, LVT and
SLVT) are physical-only and are left out. The layout has no decap cells. The
LVS netlist holds every instance of the final layout with its supply pins
connected to VDD and VSS, and has VDD and VSS as ports.

The mode SDCs are what the block was signed off with, written as plain SDC
after the mode's constraints were read with both corners' libraries and the
hand-off SPEF. They need no Tcl variables and no helper scripts. Each port
delay is given against a register clock pin of the block that is nearest the
mean clock arrival (``-reference_pin``), so the budgets of the Tomintoul-MD
integration notes (section Port timing) hold as written. The SDCs also keep
the block's own environment, a BUFx2 driving every input and 5 fF on every
output, which the top replaces by its real drivers and loads. The writer names
the driver's library, and it took the SS one, which a top that loads only FF
libraries cannot resolve. The name of the library is therefore taken out, so
``BUFx2_ASAP7_75t_R`` resolves in the RVT buffer library of whichever corner
the top has loaded.

Estimates and the SRAM
======================

The kit gives the SRAM a typical-only Liberty model, and every timing view
takes it at SS and FF alike, with the 10% derate of the constraints. Every
arc whose path touches an SRAM is therefore an estimate, and so is the minimum
period of clk, which covers the SRAM paths.

The kit has no layout of the SRAM. The GDS holds ``fakeram_256x128`` as an
empty cell under its seven instances, and the integrator replaces it with the
real macro's layout of the same name, outline and pins before the chip's DRC
and LVS.

Abstract read from outside
==========================

``make abstract-route`` places two instances of the abstract in a top and
routes to them. The session reads only the technology LEF, the kit's cell
LEFs, the abstract and the simulation netlist, whose ports give the top
netlist (``build/abstract-route/``). Both instances stand in orientation N,
side by side, with origins on the 0.432 um and 2.16 um grid of the
Tomintoul-MD integration notes (section Outline and placement).

=====================  ================  ===============================
Item                   Size (um)         Position of lower left (um)
=====================  ================  ===============================
Die                    619.92 x 131.76   0, 0
Instance u_west        298.08 x 99.36    10.8, 10.8
Instance u_east        298.08 x 99.36    311.04, 10.8
Channel                2.16 x 99.36      308.88, 10.8
=====================  ================  ===============================

Each of the 448 signal pins of each instance is wired to a top pin of its own,
the block pin's shape moved onto the same side of the die. The west pins of
u_east come out on the die's west edge 13 um above those of u_west, so their
wires run up the channel and along the north margin. The nine VDD and nine
VSS M9 pins of each instance lie under top M9 straps of the same width and
centre, which reach M8 straps in the south and north margins through vias at
a cut pitch of 0.114 um. The global and detailed routers then route the 896
nets on M2 to M7. The check fails on every pin that no wire reaches, every net
left open, every marker of the detailed router (listed with the instance whose
obstruction it touches and the nearest pin) and every supply pin not joined.

The channel carries only the 20 west pins of u_east (clk, rst_n, test_mode,
scan_en, scan_in and scan_out), which lie 2.4 to 10.8 um below the north edge.
Twenty wires on M5 take 0.96 um, and with 0.072 um to each block's
obstruction that comes to 1.296 um on the 0.432 um grid. 2.16 um holds them on
M5 alone with room left for the top's own nets. With the abstract as built
now, the two instances routed with every pin reached and no marker (table
Results). The abstract of release 1.0 left 1,881 markers, 1,826 of them
against an obstruction at a pin, and a copy with the wider cut-back routed
clean at channels of 0.432 to 4.32 um, so the router does not bind the width.
``make abstract-route-bad`` moves clk 1 um into the block, under the M4
obstruction, and must fail with a short against the obstruction at clk.

The check shows that a router outside the block reaches every pin without
breaking the rules and that the supply pins can be joined. It does not time
the top or compute its IR drop, places no standard cells at the top, tries
only orientation N and routes nothing over the block on M8 or M9. The router
checks its own wires, so the top grid's straps and vias are not checked for
spacing, and there is no antenna check. The router also takes an obstruction
that touches a pin as part of the pin, so a pin moved a little into its
obstruction passed it. That case is left to the views check, which holds
every pin clear of its layer's obstructions.

Check
=====

``scripts/check_views.py`` reads the views, the final DEF, the technology LEF,
the block's own timing of a few arcs (``scripts/view_arcs.tcl``) and the logs
of the SDC reads (``scripts/read_views_sdc.tcl``), and fails on anything it
cannot read or parse. It prints a FIGURE line for each result and a FAIL line
for each miss.

==========================  =====================================================================
Compared                    Rule
==========================  =====================================================================
Ports                       the same ports, directions and bus ranges in both netlists, the LEF
                            and all four Liberty views, with VDD and VSS only in the LEF (as
                            POWER and GROUND pins), the LVS netlist and the Liberty pg_pins
LEF against DEF             the LEF size equal to the die, every pin with the DEF's direction,
                            use, layer and shapes
Obstructions                at least 99% of the die blocked on every layer that carries signal
                            wires, some obstruction or pin on every supply layer, every pin at
                            least the layer's wide-shape spacing from the obstructions of its
                            layer
GDS                         one top cell, named tomintoul, whose extent is the LEF's outline
FF against SS               in each mode, on every delay arc (clock to output, clock tree paths,
                            minimum period and pulse width) a smaller value at FF at every point
                            that both tables cover
Arcs                        every signal port with an arc in some view, but scan_en and
                            test_mode
Arcs against the block      in each view, the setup and hold of smp_valid (north), llr_ready
                            (south) and scan_in[0] (west), the clock to output of smp_ready,
                            llr_valid and scan_out[0], early and late, and the minimum period,
                            each within 1 ps of the block's own timing
SDC reads                   each mode SDC read at each corner with the simulation netlist, the
                            SPEF and only that corner's libraries, with no message
SPEF                        equal, but for the date, to sign-off's SS extraction of the same
                            layout and to the FF file of the parasitics-only run
==========================  =====================================================================

Setup and hold tables are not compared between FF and SS. At the block's pins
they take off the clock tree's insertion delay, which shrinks at FF as much as
the data paths do, so they may move either way.

The block's own timing is taken in a session of the same mode and corner,
with the same libraries, SPEF and driver-free constraints as the view. Each
arc is compared at a point on the view's table indices, so no interpolation
enters: 20 ps of slew on clk and on the input, and 46.08 fF on the output, the
one load index that every clock-to-output table of the views holds. The
block's input delay is set to zero and its clock uncertainty to none for the
setup and hold, and its derates to one for the clock to output, following the
table above. Its output load is the index less the port net's own wire, so
that both sides have the same total. The tolerance of 1 ps is derived from
what is left between the two. The Liberty values are rounded to 0.01 ps, and
the early arcs, the hold and the minimum period agreed within that (0.005
ps). The late clock-to-output arcs came out up to 0.51 ps above the block and
the setup up to 0.14 ps below it, from the way the writer carries slews on the
late path. The tolerance is twice the larger of these. A view timed on parasitics 10%
heavier than sign-off's moved every compared arc by 2.9 ps or more (the
smallest was the setup of smp_valid), so the tolerance stands well inside
what an extraction off by that much would show.

``make views-check-bad`` runs the check on seven broken copies, and each must
fail with the FAIL line of its fault:

=======================  ======================================================================
Case                     Broken copy
=======================  ======================================================================
slow-arc                 the func FF view with one clock-to-output table of llr_valid slowed
                         four times
moved-pin                the LEF with the pin llr_slot[0] moved 1 um along the south edge
cut-bus                  the simulation netlist with llr_slot cut to three bits
heavier-parasitics       the func SS view written from the hand-off SPEF with every
                         resistance and capacitance 10% higher
driver-library           the func constraints as the writer first gave them, naming the SS
                         library for the driver, read at FF
renamed-gds              the GDS with its top cell renamed
wider-gds                the GDS with a 1 um square past the east edge of the die
=======================  ======================================================================

Results
=======

The second column comes from run release-1.1. The first comes from the views
of release 1.0 (commit e499286), rebuilt on the same layout, and checked
against the block's own timing of release 1.1, which rests on sign-off's
extraction. Those views were timed on the slow and fast SPEF of a ±10% RC
spread.

========================================  ========================  ========================
Figure                                    release-1.0 views         release-1.1 views
========================================  ========================  ========================
Liberty views                             func at SS and FF         func and shift at SS
                                                                    and FF
Ports with no arc in any view             scan_en, test_mode        scan_en, test_mode
Parasitics of the timing views            slow 36.28 pF, fast       sign-off's, 30.27 pF of
                                          29.68 pF (total)          wire capacitance
Minimum period at SS, FF (estimate)       973 ps, 563 ps            962 ps, 563 ps
Clock to output at SS, func               444 to 541 ps             433 to 528 ps
Clock to output at FF, func               240 to 279 ps             246 to 288 ps
Func arcs beyond 1 ps of the block's      25 of 25 (SS), 20 of 25   0 of 50, worst +0.51 ps
own timing                                (FF), worst +21.04 ps
SDC reads without a message               2 of 4 (func and shift    4 of 4
                                          fail at FF)
Pin clearance to obstructions (M4, M5)    0.024 um                  0.072 um
Routing check of two instances            1,881 markers             896 of 896 nets, no marker
========================================  ========================  ========================

Clock-to-output values are read from the late tables at SS and the early
tables at FF, at 20 ps of clock slew and a 5 fF load. The documents of release
1.0 said that the scan ports had no arcs in the func views. They had, as the
rebuilt views show, because the func constraints give scan_in and scan_out
budgets of their own.

ECO 1
=====

This section describes release 1.2's views as its own commit (684c037) made
them; from release 1.3 the ``eco1-*`` targets below live only there, and
``make release-1.2`` rebuilds them from it. ECO 1, which makes release 1.2,
rewires 19 spare cells of the routed release 1.1 block and routes its 45
changed nets again. No cell is added, moved or
resized, so only the signal wires and vias change (Tomintoul-MD ECO 1).
``make eco1-views`` builds the same views from the ECO's layout in
``build/eco1/flow/`` into ``build/eco1/flow/views/``. It runs the rules of
``flow/views.mk`` in a make of their own on the ECO's layout folder, and the
SPEF is sign-off's extraction under the ECO's configuration
(``signoff/tomintoul-eco1.toml``). ``make eco1-views-check`` runs the check
above on these views and holds their SPEF to the ECO's whole sign-off run
(``build/signoff/tomintoul-eco1/``). ``make eco1-abstract-route`` routes two
instances of the ECO's abstract in ``build/eco1/abstract-route/``.

The ECO must not change the abstract. ``make eco1-lef-compare``
(``scripts/compare_lef.py``) fails unless the ECO's LEF has release 1.1's
SIZE, ORIGIN and FOREIGN, and every pin of release 1.1 with the same
direction, use, layers and shapes and no other pin. Its bad case moves
smp_valid one track (0.048 um) along the north edge and must fail. ``make
eco1-physical`` runs these checks with the ECO's timing report and project
scripts, and ``make eco1-physical-bad`` runs their bad cases.

An integrator who takes the ECO replaces every view but the LEF. The table
compares the ECO's views with release 1.1's (run eco1-physical):

====================  =================================================  ==========
View                  Release 1.2 against release 1.1                    Integrator
====================  =================================================  ==========
GDS                   19 spare cells rewired, 45 nets routed again       replaces
LEF                   the same file, byte for byte                       keeps
Liberty, four views   the same 2,614 tables in each. Setup, hold and     replaces
                      clock to output moved by up to 2.85 ps (the hold
                      of smp_data[9] at SS), the minimum period by less
                      than 0.01 ps
Netlists              the new connections of the spare cells             replaces
SPEF                  36,059 nets and 30.394 pF of wire capacitance, in  replaces
                      place of 36,041 nets and 30.267 pF
Mode SDCs             the same constraints and budgets. Only the         replaces
                      register of the ``-reference_pin`` changes, since
                      the one nearest the mean clock arrival is now
                      ``g_lane[1].u_lane.re_im_q[2]``, 0.13 ps from
                      release 1.1's ``product_imag[6]``
====================  =================================================  ==========

The outline, the pins, the supply pins and the port budgets stay as release
1.1 gave them, and so do the Tomintoul-MD integration notes. The checks of
run eco1-physical gave:

=======================================  ==========================  ==========================
Figure                                   Release 1.1 views           ECO 1 views
=======================================  ==========================  ==========================
Arcs against the block's own timing      100, worst +0.51 ps         100, worst +0.51 ps
                                         (577.71 against 577.20)     (577.73 against 577.22)
SDC reads without a message              4 of 4                      4 of 4
SPEF against sign-off's extraction       equal but for the date      equal but for the date
LEF against release 1.1                                              450 pins and the outline
                                                                     as released
Routing check of two instances           896 of 896 nets, no marker  896 of 896 nets, no marker
=======================================  ==========================  ==========================

Every bad case of the views check and of the routing check failed on the
ECO's views as it does on release 1.1's, and so did the LEF comparison's.

Release 1.3
===========

Release 1.3 is a new layout, so ``make views`` builds every view again from
``build/flow/`` as above, and ``make signoff`` checks them. ``make
lef-compare`` holds its abstract to release 1.2's, which ``make release-1.2``
rebuilds from release 1.2's commit (``build/r12/tree``), with the same rules
as the ECO's LEF comparison above. Against release 1.2's views (run
release-1.3):

====================  =================================================  ==========
View                  Release 1.3 against release 1.2                    Integrator
====================  =================================================  ==========
GDS                   a new layout on the same outline and pins          replaces
LEF                   the same file, byte for byte                       keeps
Liberty, four views   the same number of tables, new values              replaces
Netlists              the new netlist (28,822 cells, new scan order)     replaces
SPEF                  32,663 nets and 29.850 pF of wire capacitance, in  replaces
                      place of 36,059 nets and 30.394 pF
Mode SDCs             the same constraints and budgets; the register of  replaces
                      the ``-reference_pin`` is now
                      ``g_lane[0].u_lane.h_q[40]``, nearest the new mean
                      clock arrival
====================  =================================================  ==========

The checks gave:

=======================================  ==========================
Figure                                   Release 1.3 views
=======================================  ==========================
Arcs against the block's own timing      100, worst +0.58 ps
                                         (365.68 against 365.10)
SDC reads without a message              4 of 4
LEF against release 1.2                  450 pins and the outline
                                         as released
Routing check of two instances           896 of 896 nets, no marker
=======================================  ==========================

From release 1.4 on, ``make lef-compare`` holds the abstract to release 1.3's,
which ``make release-1.3`` rebuilds from release 1.3's commit
(``build/r13/tree``). That LEF is release 1.2's byte for byte, so the bar is
the same.

Release 1.4
===========

Release 1.4 is a new layout of the same RTL with func clocked at 909 ps, so
``make views`` builds every view again and ``make signoff`` checks them. The
func SDC and both func Liberty views carry the 909 ps clock; the shift views
keep 5.0 ns. ``make lef-compare`` holds the abstract to release 1.3's. Against
release 1.3's views (run release-1.4):

====================  =================================================  ==========
View                  Release 1.4 against release 1.3                    Integrator
====================  =================================================  ==========
GDS                   a new layout on the same outline and pins          replaces
LEF                   the same file, byte for byte                       keeps
Liberty, four views   the same 1,664 tables a mode, new values; func     replaces
                      at 909 ps
Netlists              the new netlist (28,649 cells, new scan order)     replaces
SPEF                  32,371 nets and 29.631 pF of wire capacitance, in  replaces
                      place of 32,663 nets and 29.850 pF
Mode SDCs             the same budgets; func at 909 ps; the register of  replaces
                      the ``-reference_pin`` is now
                      ``u_coef_mem.bundle[2]``, nearest the new mean
                      clock arrival
====================  =================================================  ==========

The checks gave:

=======================================  ==========================
Figure                                   Release 1.4 views
=======================================  ==========================
Arcs against the block's own timing      100, worst +0.49 ps
                                         (558.39 against 557.90)
SDC reads without a message              4 of 4
LEF against release 1.3                  450 pins and the outline
                                         as released
Routing check of two instances           896 of 896 nets, no marker
=======================================  ==========================

The same views serve a 1.0 GHz part. Its top times the block with its own
1,000 ps clock, and the port arcs and the clock-to-output arcs of the views
do not depend on the period.

Release 1.5
===========

Release 1.5 adds the views of the 2:1 derivative, level ``tomintoul_2x1``.
``make signoff-2x1`` builds them into ``build/2x1/flow/views/`` with the same
steps and file names as the 3:1 block's, on the derivative's own sign-off
extraction, and checks them with the same views check and routing check of
the abstract. ``make lef-pins`` takes the place of ``make lef-compare``: the
outline is new, and every pin keeps its name, direction, use, layer and edge
from release 1.4's abstract. Against release 1.4's views (run
release-1.5-record):

====================  =================================================
View                  2:1 derivative against release 1.4
====================  =================================================
GDS                   its own layout, 243.216 x 120.96 um
LEF                   the same 450 pins by name, direction, layer and
                      edge, at new places; 7 VDD and 7 VSS straps
Liberty, four views   the same 1,664 tables a mode, its own values;
                      func at 909 ps
Netlists              its own netlist (28,450 cells, its own scan order)
SPEF                  32,186 nets and 30.406 pF of wire capacitance
Mode SDCs             the same budgets; the ``-reference_pin`` register
                      is the one nearest its own mean clock arrival
====================  =================================================

The checks gave:

=======================================  ==========================
Figure                                   2:1 derivative's views
=======================================  ==========================
Arcs against the block's own timing      100, worst +0.47 ps
                                         (635.99 against 635.52)
SDC reads without a message              4 of 4
LEF against release 1.4                  450 of 450 pins by name,
                                         direction, use, layer and
                                         edge
Routing check of two instances           896 of 896 nets, no marker
=======================================  ==========================

The routing check's top die was made taller for this outline, because the
derivative's west pins stand 89 to 118 um up its 121 um edge and the east
instance's west pins are raised above the west instance.

Release 1.6
===========

Release 1.6 adds the views of the wide-SRAM derivative, level
``tomintoul_w256``. ``make signoff-w256`` builds them into
``build/w256/flow/views/`` with the same steps and file names as the 3:1
block's, on the derivative's own sign-off extraction, and checks them with
the same views check and routing check of the abstract. Its timing views and
mode SDCs are written from the level's own constraints, which read the
released ones and add the typical-only derate on fakeram7_256x256, and its
Liberty views are characterized with both SRAM masters' views.
``make lef-release-pins`` takes the place of ``make lef-compare``: it holds
the outline, every pin's direction, use, layers and shapes and the M9 supply
pins to release 1.4's abstract and leaves the obstructions out. Against
release 1.4's views (run release-1.6-record):

====================  =================================================
View                  Wide-SRAM derivative against release 1.4
====================  =================================================
GDS                   its own layout in the same outline, with
                      fakeram7_256x256 and fakeram_256x128 as empty
                      cells
LEF                   equal to release 1.4's byte for byte
Liberty, four views   the same 1,664 tables a mode, its own values;
                      func at 909 ps
Netlists              its own netlist (28,997 cells, its own scan order)
SPEF                  32,727 nets and 30.244 pF of wire capacitance
Mode SDCs             the same budgets; the ``-reference_pin`` register
                      is the one nearest its own mean clock arrival
====================  =================================================

The checks gave:

=======================================  ==========================
Figure                                   Derivative's views
=======================================  ==========================
Arcs against the block's own timing      100, worst +0.57 ps
                                         (646.48 against 645.91)
SDC reads without a message              4 of 4
LEF against release 1.4                  450 of 450 pins, VDD and
                                         VSS 9 M9 rectangles each,
                                         as released
Routing check of two instances           896 of 896 nets, no marker
=======================================  ==========================


Release 1.7
===========

Release 1.7 renews the 3:1 block's views from ECO 2's layout. ``make
eco2-views`` writes them into ``build/eco2/flow/views/`` with the same steps
and file names as ``make views``, on sign-off's extraction of ECO 2's DEF,
and ``make signoff`` checks them with the same views check and routing check
of the abstract. ``make eco2-lef`` holds the abstract to release 1.4's byte
for byte, and ``make lef-compare`` still holds it to release 1.3's. Against
release 1.4's views (run release-1.7):

====================  =================================================
View                  Release 1.7 against release 1.4
====================  =================================================
GDS                   ECO 2's layout: two OA332x2 in place of OA332x1,
                      two AND3 cells moved, 39 nets with new wires
LEF                   equal to release 1.4's byte for byte
Liberty, four views   the same tables, values moved by the new
                      parasitics; func at 909 ps
Netlists              release 1.4's with the two masters changed
SPEF                  32,371 nets and 29.605 pF of wire capacitance
Mode SDCs             the same budgets; the ``-reference_pin`` register
                      may differ
====================  =================================================

The checks gave 100 arcs against the block's own timing, worst +0.48 ps
(559.03 against 558.55 ps), the SDCs read at every corner without a message,
and two instances of the abstract routed from a top die with every pin
reached and no marker.

