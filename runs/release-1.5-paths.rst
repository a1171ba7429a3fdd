Release 1.5 paths at the first placement of the 2:1 outline
============================================================

The derivative (level ``tomintoul_2x1``) was synthesized from release 1.4's
sources and placed on the first plan of its outline: a core of 234.576 by
116.64 um in a die of 243.216 by 120.96 um, the five coefficient SRAMs as
columns at the west end on the south edge, the two soft-bit SRAMs at the east
end on the north edge, and the pins as the plan gives them (specification,
section Derivative in a 2:1 outline). Nothing was changed before this record
(run release-1.5-paths). Its figures are at the first global placement, at
909 ps and SS, with scan flops, the eight chains stitched by location, clock
gates, 5% OCV and 30 ps of setup uncertainty, on placement estimates with an
ideal clock. Release 1.4's own first global placement, from its release run's
build, is timed the same way beside it.

Failing paths
-------------

=====================================  ===============  ===========
At the first global placement          2:1 derivative   Release 1.4
=====================================  ===============  ===========
Utilization                            53.0%            53.4%
Failing endpoints                      10               1
WNS                                    -34.2 ps         -0.3 ps
TNS                                    -107.3 ps        -0.3 ps
Endpoints under 100 ps                 513              488
Setup after placement repair (WNS)     +18.7 ps         not reported
=====================================  ===============  ===========

The ten failing endpoints are six in the lanes' multipliers (lane 1's
``re_re_q`` to ``product_real`` is the worst at -34.2 ps), two from lane 2's
products into the combiner's sums, and two in the demapper's slope-to-raw
step. These are the classes that bound release 1.4 at 909 ps (run record
Release 1.4 paths). They are 20 to 29 cells deep with 0.2 to 0.7% of their
delay in wires and 25 to 57 um of wire, so the new outline did not lengthen
them. The difference to release 1.4 is the placer's first sizing of those
deep cones, and repair in the placement stage closes them (+18.7 ps after
detailed placement).

=================================  ====  ======  ======  ======  =======
Class (every endpoint)             <0    <25     <50     <100    worst
=================================  ====  ======  ======  ======  =======
lane to lane                       6     41      120     242     -34.2
lane to combiner                   2     3       5       12      -10.6
demapper to demapper               2     39      85      243     -5.7
sequencer to lane                  0     0       0       12      51.2
=================================  ====  ======  ======  ======  =======

Long structures
---------------

The coefficient fan-out and the register file's read ports keep a wide
margin in both outlines. The lengths are the mean wire of each structure's
20 worst paths, and the hop is its longest single wire.

=============================  ===========  ===========  ===========  ===========
Structure                      2:1 worst    2:1 length   1.4 worst    1.4 length
=============================  ===========  ===========  ===========  ===========
Coefficient fan-out            482.9 ps     149.3 um     442.3 ps     139.8 um
Sequencer selects to lanes     51.2 ps      326.7 um     56.0 ps      326.2 um
Register file to demapper      311.6 ps     45.9 um      300.4 ps     59.6 um
Register file to lane 0        353.4 ps     48.6 um      332.7 ps     49.9 um
Register file to lane 1        323.3 ps     58.2 um      317.8 ps     59.0 um
Register file to lane 2        331.7 ps     64.7 um      326.4 ps     65.6 um
Register file to lane 3        337.3 ps     65.9 um      302.4 ps     72.3 um
=============================  ===========  ===========  ===========  ===========

The summary gives 105.7 ps as the register file's worst path to the demapper,
but that path ends at ``scan_out[5]``. A register-file flop is the tail of a
chain stitched by location, and its 157.5 um wire to the west pin crosses
coefficient SRAM 4. The chains are stitched again by clock leaf after the
tree. The table gives the worst true read path to the demapper, and the
mean length of the 20 paths, that one included.

The coefficient fan-out's longest wire is 121.5 um against 126.6 um, and its
worst slack is 40 ps better, as the plan expected of the shorter west end.

Congestion
----------

``make congestion`` routed each placed layout globally with the flow's layers
(M2 to M7) and adjustment, and drew the map from the router's guides.

=========================================  ===============  ===========
Global route of the placed layout          2:1 derivative   Release 1.4
=========================================  ===============  ===========
Overflow                                   0                0
Wire length                                281,661 um       272,103 um
Usage of all tracks on M2 to M7            10.7%            10.1%
Gcells over 80% on any layer (of about     13               10
90,000)
Worst gcell                                88.9% on M6      88.9% on M6
=========================================  ===============  ===========

.. image:: ../doc/congestion_placed_2x1.png

The crowded places are the channels between the coefficient SRAMs and the
wires along their south ends, as in the 3:1 block. The logic sits between the
two SRAM groups at 30 to 60% of the tracks. The placed layout is
``doc/layout_placed_2x1.png``.

Decision
--------

Placement repair meets setup, and global routing has no overflow, so routing
started from this floorplan with no change to macro places, regions, pin
order or placement settings.

Commands
--------

::

    make LEVEL=tomintoul_2x1 THREADS=8 place
    make LEVEL=tomintoul_2x1 setup-paths PATHS_STAGE=5_1_global
    make setup-paths PATHS_STAGE=5_1_global PATHS_FLOW=<release 1.4 build>/flow
    make LEVEL=tomintoul_2x1 THREADS=4 congestion
    make LEVEL=tomintoul_2x1 doc/layout_placed_2x1.png

Release 1.4's build is the folder of its release run, whose 16 built files
equal ``runs/release-1.4-files.sha256``. Its congestion was drawn by running
``flow/congestion.tcl`` and ``scripts/congestion_map.py`` on that folder's
``5_place`` by hand, because ``make congestion`` would first rebuild that
stage with the head's scripts.
