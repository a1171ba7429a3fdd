First placement
===============

These runs take the full RTL (LANES = 4) from synthesis through scan swap,
global placement, chain stitching, repair and detailed placement. Timing is at
SS with both corners loaded, the scan flops, clock gates, OCV derates and
uncertainty in, and an ideal clock, because no tree is built yet. The numbers
below are from the RTL with the edge units and the top in place.

Size
----

Synthesis gives 25,470 cells (5,536 registers) in the flat netlist, and the
placed netlist has 26,946 cells after the scan swap, buffering and repair. The
count per unit comes from a second synthesis that keeps each ``tmd_`` module
apart (``make unit-counts``), so its total is a little above the flat one.

==================  =========  ======  =====  ======
Unit                Instances  Cells   Flops  SRAMs
==================  =========  ======  =====  ======
tmd_coef_mem        1          2,396   941    5
tmd_combine         1          698     68     0
tmd_demapper        1          8,682   1,099  0
tmd_lane            4          9,500   1,816  0
tmd_regfile         1          1,997   896    0
tmd_reset_sync      1          8       3      0
tmd_sequencer       1          86      20     0
tmd_softbit_buf     1          1,539   422    2
tmd_unpacker        1          1,061   271    0
top-level logic     9          9       0      0
total                          25,976  5,536  7
==================  =========  ======  =====  ======

LANES = 4 is the larger of the two accepted values and already the nearest to
50,000 cells, so it stays. The design is still off: 25,470 cells at synthesis
and 26,946 placed are 49% and 46% below 50,000. The plan's own unit estimates
added up to about 32,000 cells before scan and buffering, and about 44,000
with scan, the clock tree and hold buffers. Against those estimates the lanes
came out at 2,375 cells each instead of 4,000 (a 12 by 14 bit complex multiply
in two stages is smaller than planned), the register file at 2,000 instead of
3,000, and the control units at about half their estimates, while the
demapper is 8,682 against 6,000 because of its eight 17 by 16 bit gain
multipliers. Scan does not add cells here, because the scan swap replaces each
flop by its scan twin. The clock tree and hold repair are still to come and
will add a few thousand cells at most. The planned size should therefore be
corrected to about 30,000 cells, rather than the design padded to 50,000.

Floorplan
---------

The core is 285.98 by 95.04 um (3.009:1) inside a die of 298.94 by 99.36 um,
sized from 4,301 um2 of cells (with scan twins counted) and 9,831 um2 of SRAM at
0.52. Utilization at first placement is 0.530 and after repair 0.526.

The pin placer, run before any cell has a location, packed each group into a
short stretch of its region (the 131 ``coef_`` pins into 29 um, the 99 ``smp_``
pins into 27 um). The pins are now spread evenly in bus order over regions
taken from the SRAM positions, each on the nearest track:

==========  =====  ======  ==========================  ========
Group       Pins   Edge    Region (um)                 Pitch
==========  =====  ======  ==========================  ========
coef\_      131    north   6.48 to 126.32 (west end)   0.915 um
smp\_       99     north   126.32 to 243.78 (centre)   1.186 um
llr\_       194    south   217.97 to 292.46            0.384 um
west pins   20     west    88.32 to 97.20              0.444 um
==========  =====  ======  ==========================  ========

The ``llr_`` region covers the soft-bit end and reaches 26 um into the centre,
which is what a pitch of eight M5 tracks needs. The floorplan check now also
fails a group whose widest gap is more than twice its mean pitch. It failed the
packed pins on all three buses (for ``llr_`` a widest gap of 4.61 um against a
mean pitch of 0.21 um) and passes the spread ones.

Both runs below place the same netlist:

======================  ==============  ==============
Figure                  Pins packed     Pins spread
======================  ==============  ==============
Setup WNS (func, SS)    +57.5 ps        +49.1 ps
Setup TNS               0               0
Worst input path        +224.5 ps       +234.5 ps
Worst output path       +323.5 ps       +237.1 ps
Into the SRAMs          +345.1 ps       +398.7 ps
Out of the SRAMs        +598.7 ps       +596.3 ps
Placed wire length      180,784 um      188,200 um
SLVT share              0.125           0.073
======================  ==============  ==============

The worst endpoints of both runs lie inside the demapper and the lanes and
touch no pin, so the 8 ps between them is a different placement of the same
adders, not a pin effect. A repair with 20 ps of setup margin gave +54.7 ps and
was not kept. Every port path keeps more than 200 ps.

Timing
------

==========  ============  ============  ===========================
Mode        Setup WNS     Setup TNS     Hold WNS (FF, before tree)
==========  ============  ============  ===========================
func        +49.1 ps      0             -13.2 ps
shift       +1,921 ps     0             -13.2 ps
==========  ============  ============  ===========================

The placed netlist is within the target of 50 ps from the period. The ten worst
endpoints in func are the final sums of the demapper's layer scaling and of
lane 3's second multiplier stage, which synthesis builds as ripple chains of
full adders (eleven on the worst path, which starts at a flop that drives 14
loads)::

    Endpoint                             Startpoint                          Slack (ps)
    u_demapper.raw3_q[0][3][16]          u_demapper.slope2_q[0][3][1]        49.1
    u_demapper.low4_q[1][0][22]          u_demapper.gain3_q[1]               51.5
    u_demapper.low4_q[0][2][23]          u_demapper.raw3_q[0][2][11]         52.9
    g_lane[3].u_lane.im_re_q[23]         g_lane[3].u_lane.coefficient_q[15]  53.3
    u_demapper.raw3_q[0][3][15]          u_demapper.slope2_q[0][3][1]        54.0
    u_demapper.low4_q[0][2][24]          u_demapper.raw3_q[0][2][11]         54.5
    u_demapper.low4_q[0][1][23]          u_demapper.raw3_q[0][1][4]          54.9
    u_demapper.low4_q[0][1][24]          u_demapper.raw3_q[0][1][4]          56.3
    u_demapper.high4_q[0][3][24]         u_demapper.raw3_q[0][3][5]          56.7
    g_lane[3].u_lane.im_im_q[24]         g_lane[3].u_lane.coefficient_q[14]  56.8

Paths into the SRAMs keep at least 399 ps and paths out of them at least
596 ps, above the 65 ps asked for on SRAM paths. The full paths are in
``build/flow/reports/5_place_func.paths.rpt`` and the 200 worst endpoints in
``5_place_func.endpoints.rpt``.

Power grid
----------

Each SRAM has 109 VDD and 110 VSS rails on M4 across its width. The SRAM grid's
M5 straps started 0.3 um from the SRAM edge at a 5.4 um pitch, so the last
strap of each SRAM hung 0.08 um over the end of the rails and got no via (763
warnings, one per rail of one net per SRAM). The other three straps of that net
reached every rail, so nothing was open. The straps are now centred on the
span of the supply pins, the warnings are gone, and the pdn and placement
stages check that every M4 supply rail of every SRAM carries a via to M5::

    check_supply: 1533 SRAM supply rails reached by the grid
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Negative tests
--------------

``make flow-faults`` plants one fault at a time in a copy under
``build/flow-bad/`` and expects the flow to stop on it, for the right reason.
It takes about 25 seconds and is part of ``make ci-flow``::

    fault unmatched: stopped at: ... constraint query get_ports smp_ready_n matches nothing
    fault unconstrained: stopped at: Warning: There are 193 unconstrained endpoints.
    fault macro: stopped at: ... macros u_coef_mem.g_sram\[1\].u_sram.u_macro and u_coef_mem.g_sram\[0\].u_sram.u_macro overlap
    fault supply: stopped at: ... supply rail VSS of u_coef_mem.g_sram\[2\].u_sram.u_macro at y 2.208 um has no via to M5

The constraint faults are a renamed port and a removed ``llr_`` output delay in
a copy of the func SDC. The layout faults are SRAM 1 moved half its width onto
SRAM 0, and the M4 to M5 vias of SRAM 2 removed, both in a copy of the scan
stage, which the placement stage then reads.

Sign-off early checks
---------------------

``make early`` runs the early checks on the placed DEF into its own folder
(``build/signoff-early``)::

    PASS  sdc          20 of 20 items passed, 144 s
    figures: timed_endpoints=24373 exceptions=8 excepted_endpoints=214 max_delays_ns=3
    SIGNOFF PARTIAL tomintoul (not signed off): 5 passed; not run: design, bench, ...

The lock, placement, exceptions, constrained and sdc items pass. The run notes
that rst_n is timed by its set_max_delay alone, with no port budget.

Not checked yet
---------------

No clock tree is built, so the slack above has no skew or latency, and hold is
not repaired. The equivalence check of the placed netlist passed with scan_en
held at 0. Nothing is routed, so the ``llr_`` pins at eight tracks and the
coefficient fan-out over the SRAMs are not yet seen by the router.
