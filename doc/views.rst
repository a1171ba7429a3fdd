=============================
Tomintoul-MD hand-off views
=============================

Tomintoul-MD is one flat ASAP7 hard macro, and the modem places two instances
of it. The chip's integration does not read the block's layout database. It
takes the views below, which ``make views`` writes into ``build/flow/views/``
from the final layout (``final.odb``, ``final.def``, ``final.gds`` and
``final.spef``) and the func and shift constraints. Each step runs in a layout session of its own and
never changes the layout. ``make views-check`` then compares the views with
each other and with the final DEF.

Views
=====

=============================  ==========================================  =============================================
File                           Contents                                    Made by
=============================  ==========================================  =============================================
``tomintoul.gds``              the final GDS of the block                  a copy of ``final.gds``
``tomintoul.lef``              abstract: outline, 448 signal pins, the     ``write_abstract_lef -bloat_occupied_layers``,
                               M9 straps as VDD and VSS pins,              with the obstructions rewritten (below)
                               obstructions by layer
``tomintoul_ss.lib``           timing model at SS (0.63 V, 100 C), func    ``write_timing_model`` with only the SS
                                                                           libraries and the slow SPEF loaded
``tomintoul_ff.lib``           timing model at FF, func                    the same with the FF libraries and the fast
                                                                           SPEF, in a session of its own
``tomintoul.v``                netlist for simulation, without taps and    ``write_verilog -remove_cells``
                               fill
``tomintoul_lvs.v``            netlist for LVS at the top, with taps,      ``write_verilog -include_pwr_gnd``
                               fill and every VDD and VSS connection
``tomintoul_slow.spef``        parasitics at maximum RC                    extraction with model 1 of the corner rules
``tomintoul_fast.spef``        parasitics at minimum RC                    extraction with model 2 of the corner rules
``tomintoul_func.sdc``,        the constraints of each mode as read on     ``write_sdc`` after the mode's SDC was read
``tomintoul_shift.sdc``        the routed block                            with the clock tree built
=============================  ==========================================  =============================================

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
pin on its own layer by the layer's minimum spacing, so that the top's router
reaches every pin without touching an obstruction. Above M7 the block has only
its grid. M8 is blocked by its twelve straps alone, and M9 holds only the
supply pins, so the top can cross the block on M8 and M9 between the straps,
as the Tomintoul-MD integration notes (section Routing over the block and
keep-out) allow.

Timing views
============

Both Liberty views are written from the func constraints on the extracted
block, with propagated clocks. Each is written in a session that loads only
its corner's cell libraries, the SRAM model and its corner's SPEF. With both
corners loaded in one session, the FF view took the SS minimum period (972 ps
in place of 570 ps).

The func SDC drives every input, clk included, with a BUFx2 from the SS
library. A timing model built with that driver would count its delay into
every arc, so the views are made from a copy of the func SDC without its
``set_driving_cell`` line. The copy is made in the build folder at build time,
and the rule fails if a driving cell is left in it. The timing views therefore
carry no driving cell on their ports, and the top times the pins with its own
drivers.

Each clock-to-output arc is written twice. The one with an ``sdf_cond`` holds
the early (minimum) times and the other the late ones. scan_en and test_mode
are held at 0 in func, so they and the scan ports have no arcs. Shift timing
is not in the Liberty views. The top takes it from the shift SDC.

Parasitic corners
=================

The kit's extraction rules hold a single RC model, which the flow's extraction
and the sign-off use at every corner. For the views we build a copy of the
rules in the build folder with three models, in the form that OpenRCX reads
for several process corners: model 0 is the kit's own, and models 1 and 2
scale every wire resistance and capacitance of the rules by 1.10 and 0.90
(``RC_SPREAD`` in ``flow/views.mk``). ``define_process_corner
-ext_model_index`` then chooses the model for each extraction. The 10% is our
own assumption, because the kit gives no RC corners. Via resistance comes from
the technology LEF and is not scaled, so the total resistance of the slow SPEF
is only about 5% over the flow's extraction, while its capacitance is 10% over.
Model 0 gives back the flow's ``final.spef`` byte for byte (checked on the
layout of run slot-numbers).

The SS view is timed on the slow SPEF and the FF view on the fast one. The
block's own sign-off timed both corners on the kit's nominal model, so the SS
view is slightly slower and the FF view slightly faster than the sign-off
figures.

Netlists and constraints
========================

The simulation netlist holds the logic cells, spare cells included, and the
seven SRAMs. The taps (TAPCELL) and the fill (FILLER and FILLERxp5, LVT and
SLVT) are physical-only and are left out. The layout has no decap cells. The
LVS netlist holds every instance of the final layout with its supply pins
connected to VDD and VSS, and has VDD and VSS as ports.

The mode SDCs are what the block was signed off with, written as plain SDC.
They need no Tcl variables and no helper scripts. Each port delay is given
against a register clock pin of the block that is nearest the mean clock
arrival (``-reference_pin``), so the budgets of the Tomintoul-MD integration
notes (section Port timing) hold as written. The SDCs also keep the block's own
environment, a BUFx2 driving every input and 5 fF on every output, which the
top replaces by its real drivers and loads.

Estimates and the SRAM
======================

The kit gives the SRAM a typical-only Liberty model, and both timing views
take it at SS and FF alike, with the 10% derate of the constraints. Every arc
of the views whose path touches an SRAM is therefore an estimate, and so is
the minimum period of clk, which covers the SRAM paths.

The kit has no layout of the SRAM. The GDS holds ``fakeram_256x128`` as an
empty cell under its seven instances, and the integrator replaces it with the
real macro's layout of the same name, outline and pins before the chip's DRC
and LVS.

Check
=====

``scripts/check_views.py`` reads the views and the final DEF and fails on
anything it cannot read or parse. It prints a FIGURE line for each result and
a FAIL line for each miss.

==========================  =====================================================================
Compared                    Rule
==========================  =====================================================================
Ports                       the same ports, directions and bus ranges in both netlists, the LEF
                            and both Liberty views, with VDD and VSS only in the LEF (as POWER
                            and GROUND pins), the LVS netlist and the Liberty pg_pins
LEF against DEF             the LEF size equal to the die, every pin with the DEF's direction,
                            use, layer and shapes
Obstructions                at least 99% of the die blocked on every layer that carries signal
                            wires, some obstruction or pin on every supply layer, no pin under
                            an obstruction of its layer
FF against SS               on every delay arc (clock to output, clock tree paths, minimum period
                            and pulse width) a smaller value at FF at every point that both
                            tables cover, with the tables interpolated to the same points
SPEF                        the same nets in both, and no net heavier in the fast SPEF
==========================  =====================================================================

Setup and hold tables are counted but not compared. At the block's pins they
take off the clock tree's insertion delay, which shrinks at FF as much as the
data paths do. In the views of run slot-numbers the setup value rose at FF on
474 of 476 tables.

``make views-check-bad`` runs the check on three broken copies, and each must
fail with the FAIL line of its fault: the FF view with one clock-to-output
table of llr_valid slowed four times, the LEF with the pin llr_slot[0] moved
1 um along the south edge, and the simulation netlist with llr_slot cut to
three bits.

Results
=======

The views were built and checked with four threads on copies of the final
layouts of run slot-numbers (31,226 cells, as rebuilt in the build folder) and
run spare-cells (32,174 cells). Every check passed on both, and every bad copy
failed with its own FAIL line. ``make views`` took 18 s on the first.
Clock-to-output values are read from the late tables (SS) and the early
tables (FF) at 20 ps of clock slew and a 5 fF load.

====================================  ====================  ====================
Figure                                slot-numbers          spare-cells
====================================  ====================  ====================
Ports (signal bits)                   18 (448)              18 (448)
LEF pins on the DEF's place           450 of 450            450 of 450
Die blocked on M1 to M7               99.99% or more        99.99% or more
Delay arc tables compared             1,664                 1,664
Worst FF/SS ratio, compared arcs      0.622                 0.621
Worst FF/SS ratio, clock to output    0.562                 0.570
Clock to output at SS                 441 to 534 ps         444 to 541 ps
Clock to output at FF                 235 to 275 ps         240 to 279 ps
Minimum period at SS, FF (estimate)   972 ps, 570 ps        973 ps, 563 ps
Total capacitance, slow and fast      35.91 pF, 29.38 pF    36.28 pF, 29.68 pF
====================================  ====================  ====================

Of the compared arcs, the minimum pulse width of clk (fall) came closest to
SS, with 75.9 ps at FF against 122.1 ps at SS in run slot-numbers. The GDS and the mode SDCs
are not compared by the check.
