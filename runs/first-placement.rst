First placement
===============

This is the first run of the flow on the full RTL (LANES = 4), from synthesis
through scan swap, global placement, chain stitching, repair and detailed
placement. Timing is at SS with both corners loaded, the scan flops, clock gates,
OCV derates and uncertainty in, and an ideal clock, because no tree is built yet.

Size
----

Synthesis gives 25,094 cells (5,526 registers) in the flat netlist, and the
placed netlist has 26,558 cells after the scan swap, buffering and repair. The
count per unit comes from a second synthesis that keeps each ``tmd_`` module
apart (``make unit-counts``), so its total is a little above the flat one.

==================  =========  ======  =====  ======
Unit                Instances  Cells   Flops  SRAMs
==================  =========  ======  =====  ======
tmd_coef_mem        1          2,394   933    5
tmd_combine         1          698     68     0
tmd_demapper        1          8,710   1,099  0
tmd_lane            4          9,500   1,816  0
tmd_regfile         1          1,997   896    0
tmd_reset_sync      1          8       3      0
tmd_sequencer       1          86      20     0
tmd_softbit_buf     1          1,537   421    2
tmd_unpacker        1          1,055   270    0
top-level logic     9          9       0      0
total                          25,994  5,526  7
==================  =========  ======  =====  ======

LANES = 4 is the larger of the two accepted values and already the nearest to
50,000 cells, so it stays. The design is about half the planned size, so the
planned size rather than the design needs correcting.

Floorplan
---------

The core is 285.12 by 95.04 um (3.000:1) inside a die of 298.08 by 99.36 um,
sized from 4,153 um2 of cells (with scan twins counted) and 9,831 um2 of SRAM at
0.52. Utilization at first placement is 0.531 and after repair 0.525. The
floorplan check passed every item, and its bad case (SRAMs turned to MX) failed
as it should.

Timing
------

==========  ============  ============  ===========================
Mode        Setup WNS     Setup TNS     Hold WNS (FF, before tree)
==========  ============  ============  ===========================
func        +17.0 ps      0             -13.2 ps
shift       +1,909 ps     0             -13.2 ps
==========  ============  ============  ===========================

The placed netlist is within the target of 50 ps from the period. The worst
endpoints are the final sums of the lanes' second multiplier stage and the
demapper's layer scaling, which synthesis builds as ripple chains of about 25
full adders::

    g_lane[0].u_lane.product_imag[25]   941.0  924.0   17.0
    g_lane[2].u_lane.im_re_q[24]        933.6  914.4   19.1
    u_demapper.low4_q[1][0][24]         945.9  926.5   19.4
    g_lane[2].u_lane.im_im_q[24]        933.3  912.4   20.9
    u_demapper.high4_q[1][2][23]        933.0  911.6   21.4

Paths into the SRAMs keep at least 242 ps and paths out of them at least
599 ps, above the 60 ps asked for on SRAM paths. The llr_ready path into the
soft-bit buffer's room counter (``u_softbit_buf.places``) has 91 ps, through an
AND gate and a nine-bit ripple increment.

Not checked yet
---------------

No clock tree is built, so the slack above has no skew or latency, and hold is
not repaired. The equivalence check of the placed netlist passed with scan_en
held at 0. The sign-off early run needs ``[[timing.port]]`` entries for the
scan ports and for the shift mode before its sdc check passes.
