=================================
Tomintoul-MD integration notes
=================================

Tomintoul-MD is the four-layer MIMO detector of the modem, built as one flat
ASAP7 hard macro that runs at 1.1 GHz (909 ps) from release 1.4. The same
block and views serve a 1.0 GHz part. The modem carries two instances, one
per carrier group. Each instance takes samples and coefficient tables on its
north edge from the front end and the weight computation, sends soft bits to
the LDPC decoder on its south edge, and has its clock, reset and scan pins on
its west edge. The block holds seven 256x128 SRAMs, 16.72 by 84 um each, and
28,649 standard cells after routing in release 1.4 (run release-1.4), against
28,822 in release 1.3 and 32,174 in releases 1.0 to 1.2. That count leaves out the taps, the fill and
the 114 tie cells, and it includes the spare cells below except their tie
cells.

The block also carries 312 spare cells in 26 groups, about 1% of the routed
block, so that a fix after hand-off can be made in the metal layers alone.
Every input in a group, the spare flop's clock pin included, is tied low by
the group's own tie cell, and every output is left open. The instances are
named ``spare_NN_ROLE`` (for example ``spare_07_nand``) and the tie nets
``spare_NN_low``. The contents of a group and the placement of the groups
among the units' registers are given in the Tomintoul-MD specification,
section Floorplan (Spare cells).

Outline and placement
=====================

The outline has not changed since the RTL freeze. It is a rectangle with its
origin at the lower-left corner of the die, and the final DEF of run
corrected-limits gives:

=====================  ==========================  ============================
Item                   Size (um)                   Position of lower left (um)
=====================  ==========================  ============================
Die (outline)          298.08 x 99.36              0, 0
Core (rows and grid)   285.12 x 95.04              6.48, 2.16
=====================  ==========================  ============================

Every pin lies on a routing track of the block. West pins are on M4 at
y = 0.012 + 0.048 k um and north and south pins on M5 at x = 0.012 + 0.048 k
um. When the top lays its tracks from its own origin with the same offsets, an
origin on a multiple of 0.048 um in both directions puts every pin on a track
of the top. A multiple of 0.432 um in x and 2.16 um in y also keeps the block
on the top's site grid (0.054 um) and row-pair grid (0.54 um).

Both instances must be placed in orientation N (R0). The pin sides fix the
block's relation to its neighbours, and only N and FN keep the samples and
coefficients to the north and the LLRs to the south. FN moves the clock, reset
and scan pins to the east edge. The supply grid decides between the two. Each
M9 strap pair has VSS 2.6 um west of VDD, repeated every 32.4 um. FN and S
both reverse the order along x and put VDD west of VSS, so the pairs no longer
land on the top's M9 straps, which follow the block in N. FS keeps
the strap order but swaps north and south. The turned orientations (W, E, FW,
FE) run the M4 and M5 pins and the M9 straps across the layers' preferred
directions. The timing views hold for every orientation, because a mirror or
a turn changes no wire, so the pin sides and the grid alone leave N.

Pins
====

The block has 448 signal pins on three edges and none on the east edge (run
corrected-limits). West pins are M4 shapes 0.084 um long and 0.024 um wide,
north and south pins M5 shapes of the same size turned, each touching the die
edge.
Positions are pin centres in um from the origin, along the edge (x on the
north and south edges, y on the west edge). A bus row such as
``coef_data[4:20]`` gives the position of its first bit and of its last bit,
and the bits in between follow at the pitch. The pins of a group were spread
evenly and each was rounded to its nearest track, so some buses step by two
values. Those buses have one row per pin. The tables come from the final DEF
of run corrected-limits and are rebuilt by ``make pin-table``. They came out
the same as from run slot-numbers, so no pin has moved since then.

.. include:: integration_pins.rst

Routing over the block and keep-out
===================================

The block uses M1 to M7 over its whole area, SRAMs included. Its signals are
routed on M2 to M7, and M1 carries the cell pins and rails. Its supply grid has
M5 and M6 straps at 5.4 um pitch, M7 straps at 21.6 um, M8 straps at 16.2 um
and the M9 straps at 32.4 um. The twelve M8 straps, six of VDD and six of VSS,
are 1.6 um wide and run east-west. The abstract LEF therefore blocks M1 to M7
over the whole die, cut back around each pin on its own layer by the layer's
minimum spacing so that the top reaches every pin. On M8 only the twelve
straps are blocked, and M9 holds nothing but the supply pins.

The top must not route over the block on M1 to M7. It may cross on M8 and M9
in the gaps between the block's straps, keeping the kit's spacing to them. The
block was extracted with nothing above M7 but its own straps, so a top wire
over it adds coupling that the block's timing views do not hold. Such
crossings should be few and kept off the block's critical region, or the block
must be timed again with them.

The block's cells, rails and straps stand inside the core, 6.48 um from the
west and east die edges and 2.16 um from the north and south ones. Only the
ends of the M5 and M9 straps reach past it, by at most 0.023 um. That margin
holds only the pins and the wires that join them to the core, and it is the
block's halo. The top needs no placement halo of its own, and its cells
and rails may come up to the die edge. On the three edges with pins the top
must leave its wires a way onto every pin on the pin's layer. Where the two
instances stand side by side, a routing channel must therefore separate the
west edge of one from the east edge of the other. A channel of 2.16 um holds
the 20 west pins' wires on M5 alone, and two instances placed so, with every
signal pin wired to the top's die edge, routed with every pin reached and no
router marker (Tomintoul-MD hand-off views, section Abstract read from
outside). The port budgets
assume a 5 fF load on each output, which at 0.17 fF/um on M5 in the kit's
wire model is one BUFx2 input and about 25 um of wire. The top's receiving
cell on every output should sit that close to its pin, or the top must time
the output with its real load.

Supply
======

The block's supply pins are its M9 straps, listed in table Supply pins under
Pins. There are nine VDD and nine VSS straps, each 1.6 um wide, at a 32.4 um
pitch, and they run north-south from y = 2.151 to 97.209 um (final DEF of run
corrected-limits; release 1.3 keeps the same grid). VSS straps are centred at x = 14.48 + 32.4 k um and VDD
straps at x = 17.08 + 32.4 k um (k = 0 to 8). The top connects by laying its
own M9 straps over them with the same width and centres, so the top's M9
pattern also fixes the block's x origin modulo 32.4 um.

Static IR drop is budgeted at 3% of the supply on each rail, from the top's
supply to every cell. The block's own drop, from its M9 straps down, was 1.24%
(8.7 mV of 0.70 V) at 1.1 GHz in run release-1.4, against 1.18% at 1.0 GHz in
release 1.3. That leaves 1.76% (12.3 mV) for the top's grid up to the straps
of each instance. The block drew 60.4 mW at TT on the workload at 1.1 GHz in
the same run, about 86 mA per instance at 0.70 V: 42.7 mW in the seven SRAMs
(their Liberty power at 909 ps, 3.1 mW each, and the 3 mW each that the
specification states) and 17.7 mW in the standard cells (sequential 6.22,
clock 2.28, combinational 9.20), against 56.7 mW and 15.9 mW in release 1.3
at 1.0 GHz. The specification gives each SRAM 3.3 mW at 1.1 GHz, and the
drop was computed with 6.1 mW in each, so it covers that. All of these
figures rest on the SRAM's typical-only model and are estimates. A 1.0 GHz
part does the same work per cycle, so its standard cells should draw about
17.7 / 1.1 = 16.1 mW. That is a scaling, not a run.

Clock
=====

``clk`` is the only clock. It runs at 1.1 GHz in functional mode (1.0 GHz
for the slower part, which the same block meets with more margin) and at 200
MHz in scan shift, and it enters at the west pin and is carried to the centre
of the strip, where a balanced tree fans out to the registers. From release
1.4 the SRAM clock pins hang higher up the tree, so that each SRAM is clocked
at least 20 ps at FF before the registers that write it (Tomintoul-MD
specification, section Timing budgets). 58 clock gates sit in the tree and
3,033 of the 5,549 registers are behind them. The insertion delay from the
clk pin was measured on the final layout of run release-1.4 with sign-off's
extraction,
one timer session for each corner (``make clock-insertion``). Each value is
the rising arrival midway between its early and late figures, so the 5%
derates cancel. Clock gates are not counted as sinks, and neither are the 26
spare flops, whose clock pins are tied low.

=================  ======  =====  ========  =========  ========  ===============
Sinks              Corner  Count  Min (ps)  Mean (ps)  Max (ps)  Mean, rel. 1.3
=================  ======  =====  ========  =========  ========  ===============
Registers          SS      5,549  314.8     328.4      338.9     325.1
SRAM clock pins    SS      7      271.3     273.1      274.4     337.0
Registers          FF      5,549  186.3     197.4      209.2     195.2
SRAM clock pins    FF      7      163.0     166.1      168.6     204.1
=================  ======  =====  ========  =========  ========  ===============

The last column is release 1.3's (run release-1.3). Sign-off of run
release-1.4, timed on its own extraction, gives a mean clock arrival of 328.4
ps at SS and 197.4 ps at FF, the same as the register means above.

The top should treat the clk pin of each instance as a sink with the
registers' mean as its insertion delay, so that the block's registers see the
clock when the top's registers do. The registers on the port paths are within
45 ps (5% of the period) of the mean by requirement and were within 11.8 ps
at sign-off (run release-1.4). The block was signed off with a BUFx2 driving clk. The
timing views carry no driving cell, so the top times clk with its own last
clock buffer, and that buffer should be at least as strong as a BUFx2. The
views were timed on sign-off's own extraction, the parasitics of the sign-off
means above.

Port timing
===========

Every port budget counts from the mean clock arrival at the block's
registers. The constraints take as reference the register clock pin nearest
that mean at every corner, so an input delay of 450 ps means that the input
arrives at the pin 450 ps after the clock reaches the block's registers. The
constraints drive every input, clk included, with a BUFx2
(``BUFx2_ASAP7_75t_R``) and load every output with 5 fF, and both modes carry
30 ps of setup and 8 ps of hold uncertainty. The driver and the load are the
block's own environment for sign-off. The mode SDCs of the hand-off keep them,
but the Liberty views are written without the driving cell, so the top times
every pin with its real drivers and loads. There are Liberty views of func and
of shift at SS and FF, so the top can time its scan paths into and out of the
block from the shift views.

==================  =====  ================  =================
Ports               Mode   Input delay (ps)  Output delay (ps)
==================  =====  ================  =================
smp\_, coef\_        both   450 max, 0 min    450 max, 0 min
llr\_                both   400 max, 0 min    400 max, 0 min
scan_in, scan_out   func   450 max, 0 min    450 max, 0 min
scan_in, scan_out   shift  1,000 max, 0 min  1,000 max, 0 min
==================  =====  ================  =================

rst_n has no input budget. Its paths are bounded to 500 ps in func, where they
end at the synchronizer's first flop, and to 2,500 ps in shift, half the
period, where they reach the reset logic through the bypass. Both bounds
ignore clock latency, because rst_n is asynchronous at the pin, and neither
mode checks its hold. test_mode and scan_en are constant in each mode and are
not timed.

With the clock balanced as above, a north input leaves the top 450 ps, less
its own uncertainty, from its launching register to the pin, and a north
output leaves it 450 ps from the pin to its capturing register. The budgets
are the same at 1.1 and 1.0 GHz, so the top's side of every port is
unchanged by the speed grade, and the block's side shrank to 429 ps (north)
and 479 ps (south) at 909 ps. The
minimum delays are 0 ps, so an input may change as soon as the clock reaches
the block's registers and an output may change right after it. The top's paths
to and from the pins must carry their own hold margin.

Reset and test
==============

``rst_n`` is active low and asynchronous at the pin. It is sampled by a
two-flop synchronizer, and a third register drives the block's synchronous
reset, because the kit's scan flops have no asynchronous reset. The top can
drive rst_n from any clock or from none, but it must be free of glitches, since
a glitch that is sampled resets the block. The cycles at which the ports close
and open again are given in the Tomintoul-MD interface, section Reset. Tables
are matched to headers in order, so the front end, the weight computation and
the decoder of a carrier group must be reset with their instance. The two
instances can be reset apart.

``test_mode`` and ``scan_en`` must be held low in functional operation, where
the constraints set both to 0. In scan test both are high during shift, the
synchronizer is bypassed and rst_n acts on the reset logic directly. The
tester holds rst_n steady while it shifts.

A capture cycle (test_mode high, scan_en low) has no constraints of its own.
With scan_en low every flop takes its functional input and every clock gate
follows its enable, and test_mode switches only the reset bypass, so the
block's register, clock-gate and SRAM paths are those of func, which times
them at 0.909 ns. Any capture period of 0.909 ns or more is therefore covered,
hold does not depend on the period, and the ports keep their func budgets.
Two inputs are left to the tester, because neither mode times them in a
capture cycle. rst_n reaches the reset logic through the bypass, which shift
bounds to 2,500 ps without a hold check, so the tester must hold rst_n steady
from 2.5 ns before the capture edge until the next shift edge. scan_en is
constant in both modes, so its fall before the capture edge and its rise after
it are never timed. It should change well away from the clock edges, for
example at the middle of a 5.0 ns capture cycle. The argument and its cases
are in the Tomintoul-MD specification, section Clocks and test.

Every flop but the 26 spare flops is a scan flop. The 5,549 scan flops form
eight chains, balanced within one flop, each from scan_in[i] to scan_out[i] on
the west edge. The spare flops are on no chain. From release 1.3 the chains
are stitched again after the clock tree, so that each link joins two flops of
one clock leaf wherever it can; the flops of every chain and their order
differ from release 1.2's, and the lengths do not. Release 1.4 has new
chains of the same lengths. The lengths below were
counted by tracing the final netlist of run release-1.4 from each scan input
through the flops' scan inputs to its scan output (``make scan-shift``).

=====  ============  =============  =====
Chain  Input         Output         Flops
=====  ============  =============  =====
0      scan_in[0]    scan_out[0]    693
1      scan_in[1]    scan_out[1]    694
2      scan_in[2]    scan_out[2]    693
3      scan_in[3]    scan_out[3]    694
4      scan_in[4]    scan_out[4]    694
5      scan_in[5]    scan_out[5]    693
6      scan_in[6]    scan_out[6]    694
7      scan_in[7]    scan_out[7]    694
=====  ============  =============  =====

Shift runs at 200 MHz (5.0 ns), so loading or unloading the longest chain
takes 694 cycles, 3.47 us. Each link leaves its flop at the inverting output
QN, so test patterns must be generated from the final netlist. Shift setup
slack at SS was +1,628 ps at sign-off (run release-1.4), against +1,602 ps in
release 1.3.

Interface rules
===============

The full rules, with the header and table formats, are in the Tomintoul-MD
interface. In short:

- Every port is sampled or driven at the rising edge of clk.
- The sample, coefficient and soft-bit streams follow the valid/ready rules.
  A beat transfers at an edge where valid and ready are both high, and the
  sender holds valid and the data until then.
- smp_ready and coef_ready may fall without a transfer. llr_valid falls
  without a transfer only at a reset.
- Each input goes into a flop and each output comes from one, except
  llr_ready, which drives the load enables of the output stage in its own
  cycle. No combinational path runs from an input to an output.
- Tables are matched to headers in order, one table for every header, so the
  weight computation and the front end restart their streams with the block's
  reset.

Parasitics
==========

The kit has a single RC model, so the block was extracted once and sign-off
timed every corner on that one extraction (29.63 pF of wire capacitance at
SS, TT and FF alike in run release-1.4). The hand-off SPEF is that extraction, and the timing
views were timed on it. A top that wants RC corners cannot get them by
scaling the SPEF. It can cover wire variation with net derates, as the block
did (5% early and late), or, once the process gives corner rules, have the
block extracted again with each of them and its views written for each
corner from the layout.

Estimates and the SRAM
======================

The kit gives the SRAM a typical-only Liberty model. The constraints derate it
by 10% in both directions, SRAM paths keep 65 ps of setup slack beyond
sign-off for the slowdown that the derate does not cover, and SRAM inputs keep
23 ps of hold slack beyond sign-off at SS (Tomintoul-MD specification, section
Timing budgets). Timing of every path that touches an SRAM, the power
and the IR drop are therefore estimates, and they should be renewed with the
real macro's SS and FF models.

The kit has no layout of the SRAM either. The block's GDS holds
``fakeram_256x128`` as an empty cell under its seven instances, and the
block's DRC and LVS saw the SRAM only as the pins of its LEF. The integrator
replaces that empty cell with the real macro's layout of the same name,
outline and pins before the chip's DRC and LVS.

Hand-off views
==============

``make views`` builds the views of the block for the top: the GDS, the
abstract LEF, Liberty of func and shift at SS and FF, the simulation and LVS
netlists, sign-off's extraction as SPEF and the SDC of each mode. ``make
views-check`` compares them with each other and with the block's own timing,
and ``make abstract-route`` routes to two instances of the abstract. The
Tomintoul-MD hand-off views document describes each of them.

ECO 1
=====

Release 1.2 is ECO 1 on the routed release 1.1 block. It changes one rule of
the unpacker's header check (Tomintoul-MD ECO 1) with 19 of the spare cells,
in groups 07, 08, 12, 20 and 21, and routes 45 nets again. Nothing is added,
moved or resized, so the figures of release 1.1 held for release 1.2. The outline,
the pins and their tables, the supply pins, the port budgets, the clock
insertion delays and the scan chains are those of release 1.1, and the other
293 spare cells stay tied as before.

To take the ECO, the integrator replaces the GDS, the four Liberty views, both
netlists, the SPEF and the two mode SDCs with those that ``make eco1-views``
writes into ``build/eco1/flow/views/``. The abstract LEF is release 1.1's
byte for byte and stays. The SDCs hold the same constraints and budgets, and
only their reference register moved, by 0.13 ps of clock arrival. The Liberty
arcs moved by up to 2.85 ps. The Tomintoul-MD hand-off views document, section
ECO 1, gives each view's change.

The ECO's checks on its layout and on sign-off's extraction of it (run
eco1-physical) gave:

=====================================  ====================================================
Check                                  Release 1.2
=====================================  ====================================================
LEF against release 1.1                same outline, 450 of 450 pins as released
Routing check of two instances         896 of 896 nets routed, no marker
Views check                            100 arcs within 1 ps of the block's own timing
Setup through the spare cells          +222.8 ps at SS, +581.7 ps at FF
Hold through the spare cells           +115.4 ps at SS, +54.7 ps at FF
Longest changed net                    66.84 um (``_00637_``)
Scan chains                            8 chains of 693 to 694 flops, all seen
Four-state reset of the patched RTL    control outputs known from edge 3
SLVT share                             9.8% (3,148 of 32,174 cells)
SRAM paths, setup at SS                +398.1 ps into an SRAM, +581.6 ps out of one
SRAM paths, hold                       +63.7 ps (SS), +13.5 ps (FF)
Register file read slack               +673.5 ps (SS), +818.2 ps (FF)
DRC windows that the changed nets      15 of 16 drawn in nine draws, no marker outside the
cross                                  rules that stock blocks break
=====================================  ====================================================

The worst setup path through the spare cells runs from the use pointer of the
coefficient memory through the carry chain of the new comparison to the header
check's register, over nine changed nets with 172.2 um of wire. The worst hold
path ends at the same register. The utilization, outline and loop checks read
the first placement and RTL that the ECO leaves unchanged, so they were not
run again.

The changed nets cross 16 of the die's 300 DRC windows. The ECO's whole
sign-off run and eight further draws (``make eco1-drc-draws`` and ``make
eco1-drc-windows``) drew 15 of them. Window (14, 9), the column from x = 139.1
um in the north row, was never drawn, and only ``_00636_`` crosses it. The
draws took the same windows as release 1.1's draws of the same seeds, which
never drew that window either, so its ECO wire has not been through the deck.

Release 1.3
===========

Release 1.3 is a new layout of release 1.2's function, with ECO 1 in the RTL,
on release 1.2's outline and pins. It adds 21 clock gates (58 in all, 3,033
of the 5,549 registers behind them), stitches the scan chains again after the
clock tree by clock leaf, and repairs hold with the kit's delay cells. The
spare cells are new instances in the same 26 groups, placed by the same rule and all tied
low again, since the ECO's use of 19 of them is now in the RTL. Run
release-1.3 gave these figures against release 1.2's (run release-1.2):

=====================================  ======================  ======================
Item                                   Release 1.2             Release 1.3
=====================================  ======================  ======================
Abstract LEF                           as release 1.1          release 1.2's, byte for byte
Standard cells after routing           32,174                  28,822
Clock insertion, registers, mean       319.9 ps SS, 191.6 FF   325.1 ps SS, 195.2 FF
Port registers from the mean           6.9 ps                  10.8 ps
Scan chains                            8 of 693 to 694 flops   8 of 693 to 694 flops,
                                                               new order of flops
Shift setup at SS                      +1,671 ps               +1,602 ps
Power at TT, workload (estimate)       60.0 mW                 56.7 mW
Standard cells' power (estimate)       19.2 mW                 15.9 mW
IR drop (estimate)                     1.20%                   1.18%
=====================================  ======================  ======================

To take release 1.3 over release 1.2, the integrator replaces the GDS, the
four Liberty views, both netlists, the SPEF and the two mode SDCs with those
that ``make views`` writes into ``build/flow/views/``, and keeps the LEF.
The port budgets of the SDCs are unchanged; their reference register is the
register clock pin nearest the new mean arrival. The top's clock balancing
takes the new insertion delays above, and test patterns are generated again
from the new netlist, because every chain visits its flops in a new order.
The pin table, the supply pins and the keep-out rules above hold as written.


Release 1.4
===========

Release 1.4 is the 1.1 GHz speed grade of release 1.3's function, on release
1.3's outline and pins. The RTL, the port budgets, the chain ports and the
supply pins are unchanged. Synthesis now maps for 909 ps, and the SRAM clock
pins hang higher up the clock tree, so the block needs 557 hold cells in
place of 1,133. Run release-1.4 gave these figures against release 1.3's (run
release-1.3):

=====================================  ======================  ======================
Item                                   Release 1.3             Release 1.4
=====================================  ======================  ======================
func clock at SS                       1.0 GHz, +42.4 ps       1.1 GHz, +31.0 ps
Abstract LEF                           release 1.2's           release 1.3's, byte for byte
Standard cells after routing           28,822                  28,649
Clock insertion, registers, mean       325.1 ps SS, 195.2 FF   328.4 ps SS, 197.4 FF
Clock insertion, SRAMs, mean           337.0 ps SS, 204.1 FF   273.1 ps SS, 166.1 FF
Port registers from the mean           10.8 ps                 11.8 ps
Scan chains                            8 of 693 to 694 flops   8 of 693 to 694 flops,
                                                               new order of flops
Shift setup at SS                      +1,602 ps               +1,628 ps
Power at TT, workload (estimate)       56.7 mW at 1.0 GHz      60.4 mW at 1.1 GHz
Standard cells' power (estimate)       15.9 mW                 17.7 mW
IR drop (estimate)                     1.18%                   1.24%
=====================================  ======================  ======================

To take release 1.4 over release 1.3, the integrator replaces the GDS, the
four Liberty views, both netlists, the SPEF and the two mode SDCs with those
that ``make views`` writes into ``build/flow/views/``, and keeps the LEF. The
func SDC and the func Liberty views now carry the 909 ps clock. The port
budgets are the same numbers as before, counted from the mean clock arrival,
and the reference register of the SDCs is the register clock pin nearest the
new mean. The top's clock balancing takes the new insertion delay of the
registers above. The SRAMs' earlier clock is inside the block and needs
nothing from the top. Test patterns are generated again from the new netlist,
because every chain visits its flops in a new order.

A 1.0 GHz part uses the same block and the same views. Its top clocks the
block at 1,000 ps, so every register path gains 91 ps over the figures
above, and the port arcs of the Liberty views do not depend on the period.
The block was signed off at 909 ps only. Setup only gains from a longer
period and hold does not depend on it, so that sign-off covers 1,000 ps.

Release 1.5: the 2:1 outline
============================

Release 1.5 adds a second layout of release 1.4's block, for a slot of the
same area with a 2:1 shape. It is the same RTL, function, clock, modes, port
budgets, chain ports and supply nets, laid out in its own outline, and its
views carry the same cell and pin names (``tomintoul``). A chip takes the
3:1 block or the derivative, not both, since the two abstracts share a name.
``make signoff-2x1`` builds the derivative into ``build/2x1/flow/`` and its
views into ``build/2x1/flow/views/``, and signs it off as level
``tomintoul_2x1``.

The figures below are from the derivative's final layout in run
release-1.5-record (the working tree's whole sign-off that wrote its rows of
``runs/signoff.csv``), against release 1.4's run:

=====================================  ===========================  ===========================
Item                                   3:1 block (release 1.4)      2:1 derivative (release 1.5)
=====================================  ===========================  ===========================
Die (outline), lower left at 0, 0      298.08 x 99.36 um            243.216 x 120.96 um
Core, lower left                       285.12 x 95.04 um at         234.576 x 116.64 um at
                                       6.48, 2.16                   4.32, 2.16
West pins (M4), y                      88.524 to 96.972 um          89.100 to 118.044 um
North pins (M5), x                     coef\_ 6.924 to 125.868,     coef\_ 4.764 to 123.708,
                                       smp\_ 126.924 to 242.316 um  smp\_ 124.476 to 189.852 um
South pins (M5), x                     llr\_ 215.772 to 291.420 um  llr\_ 163.068 to 238.716 um
M9 supply straps                       9 VDD and 9 VSS, VSS at      7 VDD and 7 VSS, VSS at
                                       14.48 + 32.4 k um            12.32 + 32.4 k um
Clock insertion, registers, mean       328.4 ps SS, 197.4 FF        295.9 ps SS, 178.2 FF
Clock insertion, SRAMs, mean           273.1 ps SS, 166.1 FF        245.9 ps SS, 149.7 FF
Port registers from the mean           11.8 ps                      8.1 ps
func setup at SS, 909 ps               +31.0 ps                     +30.2 ps
Power at TT, workload (estimate)       60.4 mW                      60.4 mW
Standard cells' power (estimate)       17.7 mW                      17.7 mW
IR drop (estimate)                     1.24% (8.7 mV)               1.32% (9.2 mV)
=====================================  ===========================  ===========================

The derivative's pins keep the edges, layers, widths and track grid of the
3:1 block (west pins on M4 at y = 0.012 + 0.048 k um, north and south pins
on M5 at x = 0.012 + 0.048 k um), so the same rules for the top's origin
hold, and ``make lef-pins`` holds every pin's name, direction, layer and edge
to release 1.4's abstract. The positions along each edge are new, and the
table Pins of the 2:1 outline below gives them. The supply straps keep
their width, pitch and 8.0 um offset from the core's lower left, which now
lies at x = 4.32 um. The orientation rules above hold unchanged, so both
instances are placed in N.

The port budgets are the same numbers, counted from the mean clock arrival,
which is about 32 ps earlier at SS than in the 3:1 block, because the
tree of the more compact outline is shorter. The top balances its clock to
the insertion delays above. The eight scan chains have the same ports and
693 to 694 flops each, in an order of their own, so test patterns are
generated from the derivative's netlist. Power and IR drop rest on the
typical-only SRAM model, as for the 3:1 block, and the drop was computed with
each SRAM at 6.1 mW.

Pins of the 2:1 outline
-----------------------

The tables come from the derivative's final DEF and are rebuilt by ``make
LEVEL=tomintoul_2x1 pin-table``.

.. include:: integration_pins_2x1.rst

Release 1.6: the wide SRAMs
===========================

Release 1.6 adds a third layout of release 1.4's block, in which the
coefficient memory and the soft-bit buffer use the kit's 256x256 SRAM (four
SRAMs in place of seven). It is a drop-in part for the 3:1 slot. The
function, every output beat's cycle, the clock, modes, port budgets, chain
ports and supply nets are release 1.4's, and so is the abstract: the
derivative's LEF equals release 1.4's byte for byte, and ``make
lef-release-pins`` holds its outline, every pin and the M9 supply pins to
release 1.4's. ``make signoff-w256`` builds it into ``build/w256/flow/`` and
its views into ``build/w256/flow/views/``, and signs it off as level
``tomintoul_w256``.

To take the derivative in place of release 1.4, an integrator replaces the
GDS, the four Liberty views, both netlists, the SPEF and the two SDCs, and
keeps the LEF and the top's floorplan, pins, supply straps and port budgets.
The GDS holds two SRAM masters as empty cells, fakeram7_256x256 (three) and
fakeram_256x128 (one), which the integrator replaces with the real macros'
layouts. The scan chains have the same ports and 709 to 710 flops each (the
derivative has 128 more flops, the pairs' hold register), so test patterns
are generated from the derivative's netlist.

The figures below are from the derivative's final layout in run
release-1.6-record (the working tree's whole sign-off that wrote its rows of
``runs/signoff.csv``), against release 1.4's run. Power, current and IR drop
rest on the typical-only SRAM models and are estimates.

=====================================  ===========================  ===========================
Item                                   Release 1.4                  Wide-SRAM derivative
=====================================  ===========================  ===========================
Die, core, pins, supply straps         298.08 x 99.36 um            the same, LEF byte for byte
SRAMs                                  seven fakeram_256x128        three fakeram7_256x256, one
                                                                    fakeram_256x128
Clock insertion, registers, mean       328.4 ps SS, 197.4 FF        311.5 ps SS, 187.3 FF
Clock insertion, SRAMs, mean           273.1 ps SS, 166.1 FF        256.1 ps SS, 155.7 FF
Port registers from the mean           11.8 ps                      12.1 ps
func setup at SS, 909 ps               +31.0 ps                     +24.4 ps
Power at TT, workload, 1.1 GHz         60.4 mW (86 mA at 0.70 V)    51.2 mW (73 mA at 0.70 V)
SRAMs                                  42.7 mW                      33.4 mW
Standard cells                         17.7 mW                      17.8 mW
Sequential, clock, combinational       6.22, 2.28, 9.20 mW          6.45, 2.38, 8.93 mW
IR drop                                1.24% (8.7 mV)               0.85% (5.9 mV)
=====================================  ===========================  ===========================

The SRAMs' power is their Liberty power at 909 ps (12.4 mW, against 21.7 mW
for seven 256x128) and the specification's addition of 3 mW for each 256x128
and 6 mW for each 256x256 (21 mW in both blocks). A bundle read now enables
three SRAMs in place of five, and a soft-bit access one in place of two,
which gives the saving. The kit's Liberty gives the 256x256 the 256x128's
energy an access, so the wide SRAM's own figure is likely low, and the
addition of 6 mW stands for its twice-as-wide word. IR drop was computed with
each SRAM at its Liberty power plus that addition.

The port budgets are the same numbers, counted from the mean clock arrival,
which is about 17 ps earlier at SS than in release 1.4. The top balances its
clock to the insertion delays above, and its rules for the clk driver, the
instance orientation and the supply straps are release 1.4's.


Release 1.7: ECO 2 on the 3:1 block
===================================

Release 1.7 is release 1.4's 3:1 block with ECO 2, made on its routed
database. In release 1.4 two OA332x1 in the bottom row had their short first
gate at the row's open edge, which the kit's deck marks as GATE.S.1. ECO 2
makes both OA332x2, moves two AND3 cells two sites west to make room for the
second, and routes the 25 nets on those four cells again. The router moved 14
nets nearby aside, keeping their connections. No connection, port, pin,
supply shape or clock-tree cell changed, and the abstract is release 1.4's
byte for byte. Run release-1.7 gave these figures against release 1.4's (run
release-1.4):

=====================================  ======================  ======================
Item                                   Release 1.4             Release 1.7
=====================================  ======================  ======================
func setup at SS, 909 ps               +31.0 ps                +31.0 ps
Hold at SS, FF                         +13.9 ps, +3.6 ps       +13.3 ps, +3.6 ps
Clock insertion, registers, mean       328.4 ps SS, 197.4 FF   328.5 ps SS, 197.5 FF
Clock insertion, SRAMs, mean           273.1 ps SS, 166.1 FF   273.5 ps SS, 166.4 FF
Port registers from the mean           11.8 ps                 12.2 ps
Power at TT, workload (estimate)       60.4 mW                 60.4 mW
IR drop (estimate)                     1.24%                   1.24%
=====================================  ======================  ======================

To take release 1.7 over release 1.4, the integrator replaces the GDS, the
four Liberty views, both netlists, the SPEF and the two mode SDCs with those
that ``make eco2-views`` writes into ``build/eco2/flow/views/``, and keeps
the LEF and the top's floorplan, pins, supply straps and port budgets. The
netlists differ from release 1.4's in the two cells' masters only, and the
scan chains keep their flops and order, so release 1.4's test patterns
apply. The mode SDCs may name another register's clock pin as the reference
of the port budgets, since the timer picks the one nearest the mean clock
arrival. The 2:1 and wide-SRAM derivatives did not move, and their views of
releases 1.5 and 1.6 stand.

