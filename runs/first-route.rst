First route
===========

These runs take the placed block (LANES = 4) through the clock tree, timing
repair, global and detailed routing, fill and the ECO stage to the final DEF and
GDS. ``make layout`` runs every stage from the floorplan on 6 threads in about
two minutes and a quarter. Timing below is from an extraction of the routed
wires, with the SS and FF corners loaded together.

Stages
------

=============  ================  ==============================================
Database       Script            Work
=============  ================  ==============================================
6_1_tree       clock.tcl         trunk, tree, SRAM clocks, port arrivals
6_2_repair     repair.tcl func   repair_design, setup and hold repair
6_cts          repair.tcl shift  hold repair of the shift paths
7_1_groute     groute.tcl        global route, repair on its estimates
7_route        route.tcl         detailed route, fill
final          eco.tcl           last repairs if any miss, final files
=============  ================  ==============================================

Each stage writes its database and DEF. ``extract.tcl`` writes the SPEF of a
routed stage in a session of its own, because an extraction drops the router's
patches from what the same session would write. The ECO stage reads the
routed stage's SPEF, finds no setup, hold, slew or load miss in these runs and
writes ``final.odb``, ``final.def`` and ``final.v`` unchanged. ``gds.py`` streams
``final.gds`` with KLayout from the DEF and the kit's cell GDS. The kit has no
layout of the SRAM, so the SRAM stays an empty cell.

Scan enable
-----------

Timing-driven placement had put inverter pairs and long chains of buffers on
scan_en, and repair after the tree rebuilt the net into chains about ten
buffers deep. The placement stage now removes them and builds a tree of its
own by location (32 loads at most per buffer, BUFx4f at the leaves and BUFx12f
above), which later repairs leave alone. Every stage checks it::

    check_scan_enable: 5573 loads, 5 levels, fanout up to 32

The 5,573 loads are the 5,536 scan flops and the 37 clock gates. The two top
levels are buffers that repair put on the port's own net. The routed block still
has eight chains of 692 flops, and none of them ends on the reset
synchronizer's first stage (``make check-layout``). The same check finds no
signal wire above M7, and fails a copy of the DEF with one wire lifted to M8
(``make check-layout-bad``).

Clock tree
----------

Six BUFx12f buffers carry clk from its west pin east along the pin's height,
above the coefficient SRAMs, and down to the centre of the core at (149.5,
49.7) um, 180.8 um in all. Their places come from the die size and the pin. The
tree builder then starts from the trunk's end with a skew bound of 20 ps::

    clock trunk: 6 buffers over 180.8 um to clock_trunk_02915 at (149.5, 49.7)
    Latency 340.6 - 353.1 ps, skew 12.5 ps, largest slew at a register 37.2 ps

Given only the trunk's end and the gated nets as its nets, the builder left the
37 gated branches unbalanced against the rest, with 231 ps of skew. Built from
the clock, it keeps the trunk and balances every branch.

The SRAM clock pins leave the net before the tree is built. Afterwards each
SRAM gets a buffer of its own beside the nearest leaf of the ungated tree, of
the same cell and on the same input net. In the first run the SRAM pins hung on
the leaf nets directly, and their 25 fF slowed those leaves to 63 ps at a
register at TT, over the 60 ps that sign-off allows on ASAP7.

Port registers against the mean clock arrival of all registers, after the tree
(placement estimates) and after routing (extraction), in ps:

=====  ======  =========  ==============  ==============
Group  Corner  Registers  After the tree  After routing
=====  ======  =========  ==============  ==============
smp    SS      197        -1.3 to +0.7    -3.2 to -1.0
coef   SS      261        -1.6 to +3.7    -3.1 to +3.0
llr    SS      387        -0.9 to +1.4    -6.8 to -0.5
smp    FF      197        -2.7 to +1.1    -2.4 to +0.6
coef   FF      261        -1.8 to +8.1    -1.8 to +6.2
llr    FF      387        -0.1 to +4.5    -3.4 to +1.3
=====  ======  =========  ==============  ==============

The mean arrival is 310 ps at SS and 186 ps at FF after routing. Every port
register lies within 7 ps of it, against the specification's window of 50 ps
and sign-off's bar of 30 ps. The coef registers at the west end, 22 to 80 ps
early in the estimate of the design review (R7), arrive with the rest.

Repair
------

Hold repair at FF with a margin of 10 ps added 3,023 buffers in functional mode
after the tree, 83 more on the shift paths in scan mode and 985 on the global
routes. Most of them pad scan links, where one flop's QN drives the next flop's
SI directly. The buffers, 439 port buffers and 400 clock buffers take the
block from 27,020 placed cells to 31,806.

Routing
-------

Global routing with the kit's capacity adjustment of 0.25 left 3 gcell edges
one track over on M6, above the east end of coefficient SRAM 4, where the
coefficient fan-out crosses the SRAMs. The router reports such edges but does
not stop on them, so the stage now fails on any congestion marker, and an
adjustment of 0.20 routes with none::

    check_overflow: no gcell edge over capacity
    Tightest area (102.6, 5.7) (104.9, 8.0) um: 102% of what detailed routing can fill

M6 over the SRAMs, from the global routes:

===============  =========  ==========  =====  ====
SRAM             Used (um)  Track (um)  Share  Nets
===============  =========  ==========  =====  ====
coefficient 0    209        21,937      1.0%   38
coefficient 1    3,743      21,937      17.1%  233
coefficient 2    4,613      21,937      21.0%  272
coefficient 3    5,500      21,937      25.1%  338
coefficient 4    6,500      21,937      29.6%  390
soft-bit high    3,509      21,937      16.0%  218
soft-bit low     43         21,937      0.2%   52
total            24,117     153,557     15.7%
===============  =========  ==========  =====  ====

Detailed routing ends with no violation after eight iterations. The signal wire
is 214,478 um long, 12,370 um of it on M7 and none above. Fill takes the L and
SL filler cells.

Results
-------

=======================  ===========  ==================  ==============
Figure                   route-first  route-port-buffers  route-adjusted
=======================  ===========  ==================  ==============
Setup WNS (func, SS)     +30.8 ps     +30.8 ps            +32.3 ps
Setup TNS                0            0                   0
Hold WNS (FF)            +7.3 ps      +8.1 ps             +8.1 ps
Slew, load misses        0            0                   0
Global route overflow    0            3 edges             0
Router violations        0            0                   0
Cells                    32,037       31,802              31,806
Cell area                4,895.7 um2  4,879.2 um2         4,880.5 um2
Utilization              0.542        0.541               0.541
=======================  ===========  ==================  ==============

The final netlist passes the equivalence check against the RTL with scan_en
held at 0 (``make equivalence-final``), repairs and ECO included.

Sign-off
--------

The layout checks (slack, electrical, clocks, placement, routing, grid) were
run on each layout:

==========  ===========  ==================  ==============
Group       route-first  route-port-buffers  route-adjusted
==========  ===========  ==================  ==============
slack       pass         pass                pass
electrical  fail         pass                pass
clocks      fail         pass                pass
placement   pass         pass                pass
routing     pass         pass                pass
grid        pass         pass                pass
==========  ===========  ==================  ==============

The first run failed electrical because 65 input ports met logic with no
buffer between. The placement stage now puts a buffer on every port, and one by
hand on test_mode, which buffer_ports leaves out under case analysis. The clock
slew failure is described under Clock tree. Sign-off's figures on the last
layout agree with the flow's own to a few ps:

======================  ==========  ========
Figure                  Sign-off    Flow
======================  ==========  ========
Setup slack (func, SS)  +36.3 ps    +32.3 ps
Hold slack (FF)         +7.7 ps     +8.1 ps
Clock latency (SS)      310 ps      310 ps
Clock skew              15.7 ps
Port skew               6.9 ps      6.8 ps
Clock slew (TT)         24.5 ps
Router violations       0           0
======================  ==========  ========

Not checked
-----------

Only the layout groups of sign-off have run. DRC, LVS, power and IR drop are
not yet run on the GDS. The ECO stage found nothing to repair, so its repair
branch (incremental global route, repair, detailed route, fill) has run only
once, forced in a scratch copy with a hold margin of 20 ps. It added 4,749 hold
buffers, routed them with no violation left and wrote the final files.
