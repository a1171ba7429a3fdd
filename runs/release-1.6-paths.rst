Release 1.6 paths at the first placement of the wide-SRAM derivative
=====================================================================

The derivative (level ``tomintoul_w256``) was synthesized from its design
file, release 1.4's units with the wide-SRAM coefficient memory and soft-bit
buffer, and placed on the first plan of the specification (section
Derivative with wide SRAMs): release 1.4's outline, pins and supply straps,
pair 0, pair 1 and SRAM 4 at the west end on the south edge with 7 um
channels, and the soft-bit SRAM at the east end on the north edge. Nothing
was changed before this record (run release-1.6-paths). Its timing figures
are at the first global placement, at 909 ps and SS, with scan flops, the
eight chains stitched by location, clock gates, 5% OCV and 30 ps of setup
uncertainty, on placement estimates with an ideal clock. Release 1.4's first
global placement, rebuilt at the head with its 16 files equal to its digest
list, is timed the same way beside it.

Failing paths
-------------

=====================================  ===============  ===========
At the first global placement          Derivative       Release 1.4
=====================================  ===============  ===========
Utilization                            53.5%            53.4%
Failing endpoints                      0                1
WNS                                    +5.1 ps          -0.3 ps
TNS                                    0 ps             -0.3 ps
Endpoints under 100 ps                 447              488
Setup after placement repair (WNS)     +13.5 ps         not reported
=====================================  ===============  ===========

No endpoint fails. The worst paths are the classes that bound release 1.4:
the demapper's scaling (+5.1 ps, 23 cells deep) and the lanes' multipliers
(+24.0 ps), with 0.2 to 0.9% of their delay in wires.

=================================  ====  ======  ======  ======  =======
Class (every endpoint)             <0    <25     <50     <100    worst
=================================  ====  ======  ======  ======  =======
demapper to demapper               0     6       38      228     +5.1
lane to lane                       0     1       39      191     +24.0
lane to combiner                   0     0       1       11      +45.5
soft-bit buffer to itself          0     0       0       2       +77.9
port to coefficient memory         0     0       0       14      +83.5
sequencer to lane                  0     0       0       1       +99.6
=================================  ====  ======  ======  ======  =======

Long structures
---------------

A pair's read register now feeds two lanes. The lengths are the mean wire of
each structure's 20 worst paths.

=============================  ===========  ===========  ===========  ===========
Structure                      w256 worst   w256 length  1.4 worst    1.4 length
=============================  ===========  ===========  ===========  ===========
Coefficient fan-out            496.4 ps     122.1 um     442.3 ps     139.8 um
Sequencer selects to lanes     99.6 ps      287.7 um     56.0 ps      326.2 um
Register file to demapper      299.4 ps     66.5 um      300.4 ps     59.6 um
Register file to lane 0        280.1 ps     78.1 um      332.7 ps     49.9 um
Register file to lane 1        287.4 ps     64.4 um      317.8 ps     59.0 um
Register file to lane 2        301.0 ps     56.2 um      326.4 ps     65.6 um
Register file to lane 3        293.8 ps     67.4 um      302.4 ps     72.3 um
=============================  ===========  ===========  ===========  ===========

The coefficient fan-out is shorter because the west end is 14 um narrower.
The register-file reads lose up to 53 ps to release 1.4 and keep at least
280 ps.

Congestion
----------

``make congestion`` routed the placed layout globally with the flow's layers
(M2 to M7) and adjustment, and drew the map from the router's guides.
Release 1.4's figures are those of run record Release 1.5 paths at the first
placement.

=========================================  ===============  ===========
Global route of the placed layout          Derivative       Release 1.4
=========================================  ===============  ===========
Overflow                                   0                0
Wire length                                270,802 um       272,103 um
Usage of all tracks on M2 to M7            10.0%            10.1%
Gcells over 80% on any layer (of about     16               10
90,000)
Worst gcell                                93.8% on M3      88.9% on M6
=========================================  ===============  ===========

.. image:: ../doc/congestion_placed_w256.png

The worst gcell is in pair 1's channel (x 85 um, y 19 um). Pair 0's read
data crosses pair 1 and SRAM 4 on M6 to reach the lanes, so those two SRAMs
carry most of the horizontal runs over the west end. The placed layout is
``doc/layout_placed_w256.png``.

Pair channels
-------------

The pair channels were laid out at 7 um and at 14 um (SRAM 4 and the soft-bit
SRAM kept 7 um) and each placed layout was routed with ``make trial-route``:
a global route, then the detailed router stopped after its first iterations,
with its markers counted along each SRAM's pin edge (a 7 um strip) and in the
west column. Both runs were at 7 threads.

=========================================  ===========  ===========
Trial route of the placed layout           7 um         14 um
=========================================  ===========  ===========
West end (SRAM edges)                      105.1 um     118.9 um
Global-route overflow                      0            0
Global-route wire length                   270,802 um   254,394 um
Markers after iteration 1, all             467          530
Along pair 0 and pair 1 pin edges          4 and 6      15 and 14
Along SRAM 4 and soft-bit pin edges        10 and 6     11 and 9
In the west column                         25           77
Markers after iteration 3, all             133          1
Along the pair edges                       2 and 1      0 and 0
Setup at first global placement (WNS)      +5.1 ps      +16.3 ps
Endpoints under 100 ps                     447          419
=========================================  ===========  ===========

Neither width overflows. At 7 um the router's first iteration leaves a third
of the markers along the pair edges that it leaves at 14 um, so the narrow
channel does not crowd the pair pins. The wide channels give 6% less wire,
11 ps more slack at first placement and a faster end to the trial route.
The pair edges were the risk of the plan, and 7 um answers it with the larger
centre, so the 7 um channels were kept. The full flow at 7 um routed with no
router violation.

Decision
--------

No endpoint fails at the first placement, placement repair leaves +13.5 ps
and global routing has no overflow, so routing started from this floorplan
with 7 um channels and no change to macro places, regions, pin order or
placement settings.

Commands
--------

::

    make LEVEL=tomintoul_w256 THREADS=8 place
    make LEVEL=tomintoul_w256 setup-paths PATHS_STAGE=5_1_global
    make setup-paths PATHS_STAGE=5_1_global
    make LEVEL=tomintoul_w256 THREADS=4 congestion
    make LEVEL=tomintoul_w256 THREADS=7 place trial-route   (7 um, and 14 um in a copy)
    make LEVEL=tomintoul_w256 doc/layout_placed_w256.png

The 14 um run set the pairs' channel to 14.0 in a copy of
``flow/outline/tomintoul_w256.tcl``. Release 1.4's build is the head's 3:1
build, whose 16 files equal ``runs/release-1.4-files.sha256``.
