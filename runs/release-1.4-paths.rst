Release 1.4 paths: release 1.3's netlist at 909 ps
==================================================

Release 1.4 is the 1.1 GHz speed grade: the functional clock's period is
909 ps (constraints/tomintoul_func.sdc). Before anything is changed for it,
this run record gives the setup paths at SS of release 1.3's netlist placed
and routed with the 909 ps clock. The fixes for release 1.4 are to be chosen
from it. Nothing in the design, the flow or the constraints was changed for
it.

The layout
----------

The layout was built from commit 173e10b's flow at eight threads, with
release 1.3's synthesized netlist (``1_synth.v``, synthesized at 1.0 GHz) and
the 909 ps SDC, through ``final.*``. Its stages were kept in
``/var/cache/tomintoul/base909`` on the build machine. To build it again, take
release 1.3's netlist from ``make release-1.3`` (``build/r13/tree/build/flow/1_synth.v``),
copy it to ``build/flow/1_synth.v`` of a checkout of 173e10b and run
``make -o build/flow/1_synth.v route-reports THREADS=8`` there, so that the
netlist is not synthesized again. The flow's own final report (``reports/final_func.figures``) gave
setup WNS +28.0 ps at SS, TNS 0, SLVT share 18.0% and 29,386 cells. Its
placement log showed a worst slack of -56.5 ps before the placement stage's
repair, and 23 failing endpoints at the repair's first row.

What was run
------------

::

    make setup-paths PATHS_FLOW=/var/cache/tomintoul/base909 PATHS_STAGE=5_place PATHS_THREADS=4
    make setup-paths PATHS_FLOW=/var/cache/tomintoul/base909 PATHS_STAGE=final PATHS_THREADS=4
    make setup-paths PATHS_FLOW=/var/cache/tomintoul/base909 PATHS_STAGE=5_1_global PATHS_THREADS=4
    make setup-paths-bad PATHS_FLOW=/var/cache/tomintoul/base909 PATHS_STAGE=5_place PATHS_THREADS=4

These were run at commit 387ef55 (scripts/paths.mk, scripts/setup_paths.tcl and
scripts/setup_paths.py). The three sessions took 49 s, 97 s and 45 s, and
their reports are in ``build/paths/base909/<stage>/``. Each stage is one
session of plain ``openroad``, the project's ``TIMER``. It reads the stage's
DEF with the SS libraries of ``flow/config.mk`` and the wire values of
``flow/setup.tcl``, then the func SDC. The SDC sets the clock as ideal on
placed stages and as propagated once the tree is built; the script tells which
from the clock port's fan-out. Parasitics are the stage's SPEF where it has one
(``final.spef``, the layout tool's own extraction), and placement estimates
otherwise. The open timer cannot read the layout tool's stage databases,
whose schema is newer than its own, so the DEFs are read.

- 5_place is the placed layout after the placement stage's repair, with an
  ideal clock and placement estimates.
- final is the layout after routing and the ECO stage, with a propagated clock
  and ``final.spef``.
- 5_1_global is the first global placement before any repair. It was added as
  the before row of "failing paths by class at placement".

On final the timer agrees with the flow's report to within 0.3 ps: +28.1 ps
against +28.0 ps, at the same worst endpoint. OpenROAD's placement estimates
differ from the layout tool's more. At 5_1_global this run gives -56.4 ps, 21 endpoints
and -375.3 ps, where the placement log has -56.5 ps, 23 and -388.1 ps. At 5_place
it gives +7.1 ps, where the placement log ends its repair at +15.6 ps.

``setup-paths-bad`` passed. It fails a layout with its cells' places taken
away (``27922 instances ... are not placed``), parasitics of the clock net
alone (``34191 drivers of loaded nets have no parasitics``), and a table
without rows (``no paths in ...``).

Results
-------

==========================  ====================  ======  =======  =======  =====  =====  ======
Stage                       Parasitics, clock     WNS ps  TNS ps   Failing  <25    <50    <100
==========================  ====================  ======  =======  =======  =====  =====  ======
5_1_global, before repair   placement, ideal      -56.4   -375.3   21       135    278    575
5_place                     placement, ideal      +7.1    0.0      0        81     239    495
final                       final.spef, propag.   +28.1   0.0      0        0      101    433
==========================  ====================  ======  =======  =======  =====  =====  ======

The last three columns count endpoints under 25, 50 and 100 ps, over the whole
design.

Failing paths by class at placement, the row for the release record:

- 5_1_global (before repair): lane -> lane 17, demapper -> demapper 4.
- 5_place: none.

::

    setup at SS on /var/cache/tomintoul/base909/final.def: /var/cache/tomintoul/base909/final.spef parasitics, propagated clock, period 909 ps
    failing endpoints 0, TNS 0.0 ps, WNS 28.1 ps (whole design)
    failing endpoints by class: none
    endpoints under 100 ps: 433
    Cells on the worst 200 paths: 3853, LVT 1190 (30.9%), SLVT 2663 (69.1%), buffers and inverters 707, hold cells 63 on 60 paths (77.9 ps a path)
    drives: xp67 63 (2%), x1 2544 (66%), x2 864 (22%), x3 142 (4%), x4 76 (2%), x5 24 (1%), x6 134 (3%), x8 6 (0%)
    delay: cell 127706 ps, wire 1659 ps (1.3% wire)

These are the worst 200 paths by class, one path to each endpoint, with the
four lanes taken as one. The columns are:

- Depth: cell stages after the launch.
- Data: the delay from the launch clock pin, or the input port, to the
  endpoint.
- Clock: the clock's cost to the check. This is the launch clock less the
  capture clock and the common-path credit, plus the 30 ps uncertainty.
- Wire: the wire arcs' share of the data delay.
- Wcap: the wires' share of the load on the path's nets.
- SLVT and x1: shares of the path's cells (x1 counts x1 and weaker).
- Length: um of pin-to-pin wire.
- HB: paths with a hold cell.
- SRAM: paths with a wire over an SRAM.
- Read: paths through a read port of the register file.

**final**

====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====
Class                 Paths  Worst  Median  Depth  Data   Clock  Wire   Wcap   SLVT  x1    HB   SRAM  Read
====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====
lane -> lane          80     28.1   45.5    23.5   792.9  47.7   0.5%   12.5%  74%   73%   0    0     0
demapper -> demapper  58     34.2   49.1    22.6   796.1  40.6   0.8%   14.7%  64%   74%   0    0     0
port -> coef_mem      60     45.4   55.9    8.0    303.8  \-     5.4%   28.1%  63%   26%   60   0     0
lane -> combine       2      55.1   57.8    21.5   765.8  61.3   0.4%   10.9%  69%   73%   0    0     0
====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====

Lengths are about 24 to 26 um on the lane and demapper paths, and 89 um from the
port.

**5_place**

====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====
Class                 Paths  Worst  Median  Depth  Data   Clock  Wire   Wcap   SLVT  x1    HB   SRAM  Read
====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====
lane -> combine       16     7.1    35.0    22.3   817.0  30.0   0.5%   18.2%  31%   73%   0    0     0
lane -> lane          112    10.1   27.1    23.2   822.5  30.0   0.4%   13.8%  63%   79%   0    0     0
demapper -> demapper  72     10.8   27.0    22.6   820.9  30.0   0.7%   21.1%  57%   78%   0    0     0
====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====

**5_1_global** (21 failing)

====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====
Class                 Paths  Worst  Median  Depth  Data   Clock  Wire   Wcap   SLVT  x1    HB   SRAM  Read
====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====
lane -> lane          122    -56.4  20.6    25.0   833.3  30.0   0.3%   11.9%  71%   76%   0    0     0
demapper -> demapper  70     -5.2   17.1    23.2   830.5  30.0   0.6%   20.0%  49%   80%   0    0     0
sequencer -> lane     2      3.2    20.0    10.0   810.7  30.0   23.2%  73.0%  41%   50%   0    2     0
lane -> combine       6      17.1   33.2    25.7   817.6  30.0   0.6%   17.0%  76%   85%   0    0     0
====================  =====  =====  ======  =====  =====  =====  =====  =====  ====  ====  ===  ====  ====

At final, the worst 200 paths by start and end register (the first 12 groups):

======================================  =====  =====  =====  =====  ====
Start -> end register                   Paths  Worst  Depth  Clock  SLVT
======================================  =====  =====  =====  =====  ====
lane.re_re_q -> lane.product_real       3      28.1   27.3   55.6   95%
lane.coefficient_q -> lane.re_re_q      20     31.4   23.1   44.9   70%
demapper.gain3_q -> demapper.high4_q    13     34.2   24.7   39.6   81%
demapper.slope2_q -> demapper.raw3_q    8      34.6   21.5   39.1   32%
lane.coefficient_q -> lane.re_im_q      22     35.0   24.0   46.8   81%
lane.coefficient_q -> lane.im_re_q      16     35.2   24.2   47.7   75%
demapper.gain3_q -> demapper.low4_q     15     35.4   22.1   41.1   71%
demapper.raw3_q -> demapper.high4_q     15     35.7   21.5   41.3   64%
lane.product_imag -> lane.term0_imag_q  2      38.9   19.0   50.6   20%
lane.coefficient_q -> lane.im_im_q      14     39.0   22.6   49.3   72%
demapper.raw3_q -> demapper.low4_q      4      45.3   22.5   42.3   56%
coef_valid -> coef_mem.head_data        60     45.4   8.0    \-     63%
======================================  =====  =====  =====  =====  ====

At 5_1_global, 16 of the 17 failing lane endpoints are in the multiplier's
second stage. Each runs from bit 0 or 1 of a partial-product register
(re_re_q, im_re_q, re_im_q, im_im_q) to bits 22 to 26 of product_real or
product_imag, so each is a carry chain across the whole word, 27 to 35 cells
deep. These groups are 95 to 100% SLVT. The seventeenth is in the first stage,
coefficient_q[14] to im_re_q[24] in lane 2, at -3.8 ps. The demapper's four
failing endpoints are raw3_q to low4_q (2) and to high4_q (1), and gain3_q to
high4_q (1).

The worst paths of the floorplan's long structures. These are the 20 worst
endpoints of each structure, whatever their place among the 200:

=========================================  ==========  =======  ======  =====  ======  ====
Structure                                  5_1_global  5_place  final   Depth  Length  Wire
=========================================  ==========  =======  ======  =====  ======  ====
Coefficient fan-out, read register         458.8       472.5    449.5   3.0    137 um  4.8%
to lanes (all over SRAMs)
Lanes' selects, sequencer to lanes         3.2         109.6    141.8   10.5   313 um  7.4%
(all over SRAMs)
Register file, lane read ports             271.3       322.8    291.9   9.7    51 um   3.9%
Register file, demapper read port          322.0       362.1    294.8   9.9    64 um   3.7%
=========================================  ==========  =======  ======  =====  ======  ====

The worst slack is in ps at each stage. Depth, length and wire share are at
final. The read ports have 473 cells at final, found from u_regfile's read
multiplexers, with 5 read selects.

Reading
-------

Release 1.3's netlist, laid out with the 909 ps SDC, meets 1.1 GHz at SS with
no failing endpoint, after the placement repair and at final (+28.1 ps, TNS
0). The margin is thin, though. 101 endpoints are within 50 ps and 433 within
100 ps. Before the placement repair 21 endpoints failed, by up to 56.4 ps. The
repair closed them by rebuilding logic and swapping cells (6,863 cells resized,
4,695 of them to another threshold). For release 1.4 the question is margin
and what the repair costs, not closure.

The worst paths are logic inside units, not wires across the floorplan. The
worst 200 at final fall into a few groups:

- 80 in the lanes. 72 of these are the first multiplier stage, coefficient_q to
  the partial products. Three are the second stage, the partial products to
  product_real. The worst path is one of these three: re_re_q[0] to
  product_real[25] in lane 3, 27 cells, 13 of them full adders and 6 majority
  gates in a carry chain.
- 58 in the demapper's gain scaling and slope (gain3_q and raw3_q to high4_q
  and low4_q, and slope2_q to raw3_q).
- 60 from the coefficient port.
- 2 from the lanes into the combiner's adder tree.

The lane and demapper paths run 19 to 28 cells deep over only 24 to 26 um of
pin-to-pin wire. The wire arcs carry 0.5 to 0.8% of their delay, and the wires
12 to 15% of the load that their cells drive. Over all 200, 98.7% of the data
delay is in cells.

Thresholds are largely spent on these paths:

- 69% of the cells on the worst 200 are SLVT (74% on the lane paths), against
  18.0% over the block.
- The worst path is 27 of 28 SLVT.
- The groups that failed before repair were already 95 to 100% SLVT in the
  netlist as synthesized, before any repair had swapped a cell.
- Drives are 66% x1 and 22% x2, so sizing up is what the layout tool has left.
  It costs area and power that the speed grade's goals bound (4,800 um2 and
  18.4 mW).

The propagated clock costs the lane paths 47.7 ps on average, 17.7 ps more
than the uncertainty. On the worst path, the launch clock arrives at 348.1 ps
and the capture clock at 299.4 ps, with 23.1 ps of common-path credit: 25.6 ps
against the path.

The 60 paths from the coefficient port (coef_valid to the skid buffer's
head_data) use their 450 ps input budget and then 303.8 ps inside the block.
Each carries a hold cell, 77.9 ps a path at SS (an HB4xp67 on the worst),
that repair put in for the port's 0 ps minimum delay. These paths are not among the worst 200 at 5_place,
before hold repair. The budget does not move with the period, so at a shorter
period they come next.

No path among the worst 200 crosses an SRAM or a read port of the register
file at any of the three stages, but for two of the lanes' selects before
repair.

- The coefficient fan-out from the read register to the lanes keeps over
  449 ps at every stage. It runs 3 cells over 137 um, 94 um of it in one hop
  over the SRAMs, with 89% of the load in wire.
- The read ports keep 271 ps or more: lane port 1 is the worst at +291.9 ps
  at final, and the demapper's port is at +294.8 ps.
- The one floorplan structure that came close is the lanes' selects. The
  multiplexers ahead of each lane's coefficient_q sit in the SRAM channels
  beside the coefficient read register. The sequencer's slot therefore
  crosses the SRAMs westwards through five rebuffers, and the multiplexer's
  output crosses back east to the lane: 313 um at final and 500 um on the
  worst path before repair. It was +3.2 ps before the placement repair and is
  +141.8 ps at final.

What this suggests fixing
-------------------------

1. **Logic depth first, in the lanes' multiplier and the demapper's gain
   scaling.** Release 1.3's netlist was synthesized at 1.0 GHz, so the first
   step is synthesis against the 909 ps SDC, with an eye on the multiplier's
   final carry chain (13 full adders on the worst path) and on the balance of
   its two stages. 72 of the 80 lane paths are in the first stage at final,
   but 16 of the 17 lane paths that failed before repair are in the second,
   each a carry chain from bit 0 or 1 of a partial product to the product's
   top bits. The demapper's
   gain3_q -> high4_q/low4_q and slope2_q -> raw3_q paths take the same
   treatment. ``make setup-paths PATHS_STAGE=5_1_global`` on the new netlist
   shows at once whether the failures before repair are gone.
2. **Not the SRAM crossings or the read ports for this speed grade.** The
   coefficient fan-out and the read ports have 290 ps or more. If the lanes'
   selects come close again, the cheap fix is a placement one: keep the
   coefficient multiplexers at the lanes, or decode and register the selects
   beside the read register. That would cut the 313 to 500 um double
   crossing.
3. **The coefficient port's hold cell.** 78 ps of each path is hold padding.
   It is harmless at +45.4 ps, but it is the first thing to lose if the period
   or the port budgets tighten.
4. **The clock's 18 to 26 ps on the lane paths.** Skew toward the lanes'
   product and partial-product registers could buy about 20 ps there. This
   should be weighed against the hold cells it would bring.
5. Cell swaps alone are not the fix. The worst paths are already mostly SLVT.
