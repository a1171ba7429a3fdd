Causes of release 1.2's hold cells and standard-cell power
==========================================================

Release 1.2 carries 3,981 hold-repair cells (338.4 um2 of its 4,933.9 um2 of
standard cells) and 19.2 mW of standard-cell power. Release 1.3 must bring
these to at most 2,000 cells, 4,690 um2 and 17.3 mW on the same outline and
pins. This record (run release-1.3-causes) finds where the hold cells sit,
what set the hold slack that they repair, how far the layout tool's hold
slack is from sign-off's, and where the standard-cell power goes. Nothing in
the design was changed for it.

What was run
------------

::

    make causes THREADS=3 CAUSES_LAYOUT=/var/cache/tomintoul/r12-build/eco1/flow \
        CAUSES_SIGNOFF=/var/cache/tomintoul/r12-build/signoff/tomintoul-eco1

The two folders were the build of release 1.2 from its own commit and its
release sign-off, made before ``make release-1.2`` existed, whose 32 files
equal the release's. ``make release-1.2-signoff SIGNOFF_FLAGS=--release``
now rebuilds both in ``build/r12/tree``, where ``make causes`` finds them with
its defaults (``CAUSES_LAYOUT`` and ``CAUSES_SIGNOFF``).

``scripts/causes.mk`` runs the scripts below and writes their reports to
``build/causes``. The inputs are release 1.2's ``final.v``, ``final.def`` and
``final.spef`` (the layout tool's own extraction), release 1.1's stage layouts
beside it (``5_place.def``, ``6_1_tree.def``, ``6_cts.def``,
``7_1_groute.def``; release 1.2 is release 1.1 with ECO 1 in metal), and the
sign-off run of release 1.2 (``timing/{func,shift}/FF/sta.tsv``,
``power/instances.tsv``, ``report.json``). Every timer session is the layout
tool reading a DEF with the libraries of ``flow/config.mk`` and the SDC of
the mode, set up as ``flow/setup.tcl`` sets up a stage. The whole run takes
about 15 s.

==============================  ================================================
Script                          Gives
==============================  ================================================
``scripts/hold_cells.py``       hold-repair cells by class and by the stage
                                that inserted them; with ``--max`` a check
``scripts/hold_paths.tcl``      the fast-corner hold path through each chain of
                                hold cells, and through every scan link, timed
                                at ``6_1_tree`` before any hold repair
``scripts/hold_paths.py``       the means and samples of those paths
``scripts/hold_endpoints.tcl``  hold slack of every endpoint at the fast corner
``scripts/hold_compare.py``     that slack against sign-off's, endpoint by
                                endpoint
``scripts/hold_buffers.py``     delay and area of the kit's buffers
``scripts/power_classes.py``    standard-cell power by class
==============================  ================================================

``make hold-cells`` checks a netlist (``HOLD_CELLS_NETLIST``, by default
``$(BUILD)/final.v``) against ``HOLD_CELLS_MAX`` (2,000). ``make
hold-cells-bad`` runs it on release 1.2's netlist, which fails with
``FAIL 3981 hold-repair cells, more than the 2000 allowed``, as it should.
The script counts instances named ``hold`` and a number, which is how hold
repair names the buffers it inserts. Rebuffers, port buffers and clock
buffers have names of their own and are not counted.

Hold-repair cells
-----------------

Each cell is classed by the pins that its fan-out reaches through any further
hold cells. A cell whose loads are of more than one kind is mixed.

=====================================  =====  =====  =====  ========
Class                                  Cells  BUFx2  BUFx4  Area um2
=====================================  =====  =====  =====  ========
Scan links (one flop's QN to next SI)  1,531  1,174    357    122.02
Flop D pins, behind logic              802    352      450     71.59
Ahead of logic                         1,481  656      825    132.02
SRAM address, data and control pins    153    140       13     11.53
Mixed (logic and SI)                   14     8          6      1.20
Total                                  3,981  2,330  1,651    338.36
=====================================  =====  =====  =====  ========

No hold cell drives an output port. Every D-pin cell sits behind a logic
gate, so no flop-to-flop D pad exists. The cells were inserted by three
repairs: 14 at placement, 2,755 at the repair stage on placement estimates,
and 1,212 at global routing on its wire estimates. By release 1.1's global
routing log, the last hold repair there found 281 endpoints below the 10 ps
margin, all with positive slack (worst +0.2 ps), and inserted 1,170 cells
and resized 721 to bring them to 10 ps.

Classed by the worst path through each chain before repair, the cells fall
into four causes:

=========  ============  ======  =====  ===========  ======  =========
Launch     Endpoint      Chains  Cells  Slack ps     Derate  Hold time
=========  ============  ======  =====  ===========  ======  =========
register   SI            1,316   1,498  +6.2         11.2    6.0
port       D             522     1,225  -17.5        28.5    6.2
register   SRAM pin      436     945    +6.6         5.9     50.0
register   D             227     279    +12.3        13.9    5.4
port       SI            12      34     -10.2        30.5    3.0
=========  ============  ======  =====  ===========  ======  =========

Slack is the mean fast-corner slack at ``6_1_tree``. Derate is the late
capture clock's extra delay over the early one, less the common-path credit,
which is what the 5% on-chip variation of the SDC costs on the clock
branches that launch and capture do not share. The SRAM hold time comes from
the typical-only SRAM model, so the SRAM rows are estimates.

What sets the hold slack
------------------------

The paths were read before repair, at ``6_1_tree`` on placement estimates,
as the repair stage saw them, and not by removing buffers from a copy of the
final layout. A hold check at the fast corner passes when::

    data delay >= skew + derate + hold time + uncertainty (8 ps) + margin (10 ps)

=====  =====  ========  ====  ====  ======  ====  ======  ======
Class  Paths  Slack ps  Data  Skew  Derate  Hold  Gated   Port
=====  =====  ========  ====  ====  ======  ====  ======  ======
scan   1,324  +6.1      31.5  0.1   11.3    6.0   88%     1%
data   525    -4.0      34.2  1.9   22.4    5.9   35%     59%
logic  526    -8.1      52.4  5.8   15.0    31.7  1%      41%
sram   130    +21.6     95.3  8.6   7.1     50.0  0%      0%
mixed  8      +4.9      37.1  4.0   15.6    4.6   100%    0%
=====  =====  ========  ====  ====  ======  ====  ======  ======

Means in ps. Skew is the capture clock's early arrival less the launch
clock's. Gated is the share of paths with a clock gate on either branch,
and port the share launched from an input port. The sram class holds the
chains whose first load is an SRAM pin, with their path taken through the
SRAM's own chain only. Many logic chains end at SRAM data pins too, as the
table above shows. Five paths of each class, as ``hold_paths.py`` prints
them (endpoint, launch net and gate, capture net and gate, deepest shared
clock stage)::

    scan   -5.4  skew -0.3 derate 30.5 hold 2.6  u_coef_mem.g_word[0].slice[81]/SI | port | clknet_leaf_8__06474_, g_word[0].u_gate | -
    scan    1.0  skew -0.5 derate 15.9 hold 5.8  u_regfile.contexts[3].low_q[23]/SI | clknet_leaf_0__06468_, contexts[2].low_gate | clknet_leaf_3__06469_, contexts[3].low_gate | clock_trunk_53370
    scan    4.9  skew -0.3 derate 14.3 hold 6.1  u_combine.decision1[2]/SI | clknet_leaf_40 | clknet_leaf_152 | clock_trunk_53370
    scan    7.7  skew  1.6 derate  7.6 hold 6.3  g_lane[0].u_lane.operand_q[3]/SI | clknet_leaf_134 | clknet_leaf_144 | clkbuf_4_6_0
    scan    9.3  skew -0.5 derate  9.1 hold 6.1  u_coef_mem.g_word[3].slice[112]/SI | clknet_leaf_7__06445_, g_word[4].u_gate | clknet_leaf_3__06462_, g_word[3].u_gate | clkbuf_leaf_0
    data   -2.5  skew -2.0 derate 27.9 hold 6.3  u_unpacker.spare_data[77]/D | port | clknet_leaf_105 | -
    data   -2.7  skew  0.0 derate 28.0 hold 6.2  u_unpacker.head_data[12]/D | port | clknet_leaf_155 | -
    data  -15.3  skew  0.5 derate 28.1 hold 6.2  u_unpacker.head_data[30]/D | port | clknet_leaf_160 | -
    data  -28.1  skew  5.9 derate 29.1 hold 6.2  u_coef_mem.spare_data[53]/D | port | clknet_leaf_116 | -
    data  -26.6  skew  4.8 derate 28.8 hold 6.2  u_coef_mem.spare_data[57]/D | port | clknet_leaf_117 | -
    logic   5.9  skew 10.0 derate  3.6 hold 50.0 u_softbit_buf.u_low.u_macro/wd_in[21] | clknet_leaf_58 | sram_clock_6 | clkbuf_5_9__f
    logic   1.0  skew  8.1 derate  3.6 hold 50.0 u_softbit_buf.u_low.u_macro/wd_in[35] | clknet_leaf_56 | sram_clock_6 | clkbuf_5_9__f
    logic -19.5  skew  8.8 derate  6.1 hold 50.0 u_softbit_buf.u_low.u_macro/wd_in[49] | clknet_leaf_65 | sram_clock_6 | clkbuf_4_3_0
    logic -28.6  skew  6.2 derate 29.1 hold 6.5  u_coef_mem.spare_data[96]/D | port | clknet_leaf_120 | -
    logic -27.7  skew  6.7 derate 29.3 hold 6.2  u_coef_mem.spare_data[12]/D | port | clknet_leaf_113 | -
    sram   -1.8  skew  8.0 derate  6.1 hold 50.0 u_softbit_buf.u_low.u_macro/wd_in[125] | clknet_leaf_64 | sram_clock_6 | clkbuf_4_3_0
    sram   17.6  skew 12.7 derate 15.0 hold 50.0 u_coef_mem.g_sram[4].u_sram.u_macro/addr_in[0] | clknet_leaf_154 | sram_clock_4 | clock_trunk_53370
    sram   34.8  skew  8.2 derate  5.5 hold 50.0 u_coef_mem.g_sram[0].u_sram.u_macro/wd_in[79] | clknet_leaf_119 | sram_clock_0 | clkbuf_5_17_0
    sram   20.5  skew  8.9 derate  7.1 hold 50.0 u_coef_mem.g_sram[3].u_sram.u_macro/wd_in[85] | clknet_leaf_119 | sram_clock_3 | clkbuf_4_5_0
    sram   28.7  skew  7.2 derate  6.9 hold 50.0 u_coef_mem.g_sram[4].u_sram.u_macro/wd_in[82] | clknet_leaf_119 | sram_clock_4 | clkbuf_4_5_0
    mixed   3.3  skew  4.2 derate 15.5 hold 4.8  g_lane[0].u_lane.w2_q[38]/D | clknet_leaf_8__06445_, g_word[4].u_gate | clknet_leaf_5__06477_, w2_gate | clock_trunk_53370
    mixed   6.5  skew  5.4 derate 16.6 hold 4.0  g_lane[2].u_lane.w2_q[38]/D | clknet_leaf_2__06445_, g_word[4].u_gate | clknet_leaf_4__06473_, w2_gate | clock_trunk_53370
    mixed   3.5  skew  4.2 derate 15.5 hold 4.8  g_lane[0].u_lane.w2_q[39]/D | clknet_leaf_8__06445_, g_word[4].u_gate | clknet_leaf_6__06477_, w2_gate | clock_trunk_53370
    mixed   3.8  skew  4.0 derate 15.5 hold 4.7  g_lane[0].u_lane.w2_q[37]/D | clknet_leaf_8__06445_, g_word[4].u_gate | clknet_leaf_5__06477_, w2_gate | clock_trunk_53370
    mixed   4.7  skew  4.3 derate 15.5 hold 4.7  g_lane[0].u_lane.w2_q[35]/D | clknet_leaf_8__06445_, g_word[4].u_gate | clknet_leaf_6__06477_, w2_gate | clock_trunk_53370

Register names are shortened (``$_DFF_P_`` and the like left out), and the
tree's nets and buffers lose their ``_clock_trunk_03171`` suffix.

Scan links are the largest class. Their data path is a bare clock-to-QN
(31.5 ps), and the tree's nominal skew across them is near zero. What fails
them is the derate on the capture branch below the deepest clock stage that
launch and capture share: the timer credits the common path only down to
that stage, and below it the late and early delays differ by 10%. A link
that stays inside one clock gate's group shares the gate's own tree and
pays under 1 ps. A link from one gate's group to another's, or between
gated and ungated flops, shares at best the tree leaf that feeds the gates,
and the gate and its small tree below it cost 8 ps. Links that diverge in
the trunk pay 15 ps. All 5,549 scan links, timed the same way:

==========  ============  =====  ========  =========
Scan links  Shared stage  Count  Slack ps  Derate ps
==========  ============  =====  ========  =========
padded      none (port)   8      -12.5     30.4
padded      trunk         408    +3.1      15.5
padded      upper tree    303    +6.1      11.8
padded      tree leaf     605    +8.4      8.0
unpadded    trunk         31     +18.7     15.7
unpadded    upper tree    825    +18.6     4.5
unpadded    tree leaf     2,543  +20.6     0.8
unpadded    gate's tree   826    +18.7     0.8
==========  ============  =====  ========  =========

No padded link has both flops behind one gate. Of the 1,324 padded links,
1,161 have a gate on one branch or different gates on the two, against 220
of the 4,225 unpadded ones. The chains are stitched by location after global
placement (``stitch_scan_chains`` in ``flow/scan.tcl``), before the tree is
built and without regard to the gates, so a chain walks in and out of gated
groups.

Port-launched paths are next. Their inputs have a minimum delay of 0 ps at
the mean clock arrival, and the check gives them no common-path credit
against that reference, so they pay the derate of the whole capture tree
(28.5 ps). Paths into SRAM pins meet the model's 50 ps hold time.

The layout tool against sign-off
--------------------------------

Fast-corner hold slack of every endpoint, the layout tool's on release 1.2's
final layout with its own extraction less sign-off's on its own extraction,
in ps. Positive means that the layout tool sees more slack.

============================  ======  =====  =====  ======  ======  ======
Endpoints (func mode)         Count   Mean   Sigma  Min     99%     Max
============================  ======  =====  =====  ======  ======  ======
all                           12,219  -0.18  2.27   -33.85  +2.28   +11.42
sign-off slack below 30 ps    6,892   +0.44  0.48   -5.80   +1.74   +3.82
  SRAM pins                   512     +1.11  0.53   -1.34   +2.52   +2.95
  flop D pins                 1,197   +0.35  0.71   -5.80   +1.57   +2.85
  scan inputs                 5,183   +0.40  0.33   -3.71   +1.42   +3.82
============================  ======  =====  =====  ======  ======  ======

Shift mode gives the same figures for the endpoints below 30 ps. The worst
hold slack is 8.61 ps at sign-off and 9.02 ps in the layout tool, both at
``u_regfile.contexts[0].filter_words[1].word_q[4]/SI``. Near the limit, the
two timers agree to within 3.8 ps on the final layout.

The repair does not run on the final layout. The same comparison with
release 1.1's globally routed layout on placement estimates, as the repair
stage estimates wires, gives a mean of +1.81 ps and a sigma of 5.13 ps below
30 ps, with a 99th percentile of +28.1 ps and a worst of +44.4 ps. Most of
that is at SRAM pins (mean +15.2 ps). Scan inputs stay close (+0.58 ps mean,
worst +20.4 ps).

Standard-cell power
-------------------

From sign-off's ``power/instances.tsv`` (TT, the workload's activity), in mW.
The classes sum to 19.206 mW, as ``power_mw`` less ``macro_power_mw`` does in
``report.json``.

==========================  ======  ========  =========  =======  ======  =====
Class                       Cells   Internal  Switching  Leakage  Total   Share
==========================  ======  ========  =========  =======  ======  =====
Flops, lanes                1,816   2.219     0.465      0.006    2.690   14.0%
Flops, regfile              896     0.328     0.010      0.003    0.341   1.8%
Flops, demapper             1,097   1.829     0.350      0.003    2.182   11.4%
Flops, combiner             68      0.114     0.019      0.000    0.133   0.7%
Flops, unpacker             283     0.358     0.017      0.001    0.375   2.0%
Flops, coefficient memory   941     0.463     0.028      0.003    0.494   2.6%
Flops, softbit buffer       430     0.590     0.042      0.001    0.633   3.3%
Flops, sequencer            15      0.021     0.001      0.000    0.022   0.1%
Flops, reset synchronizer   3       0.004     0.000      0.000    0.004   0.0%
Clock tree buffers          383     0.953     1.523      0.001    2.477   12.9%
Clock gates                 37      0.017     0.001      0.000    0.018   0.1%
Hold cells                  3,981   0.425     0.152      0.004    0.581   3.0%
Rebuffer cells              1,318   0.253     1.494      0.005    1.751   9.1%
Port buffers                443     0.071     0.084      0.000    0.155   0.8%
Spares                      312     0.000     0.001      0.000    0.001   0.0%
Other logic                 20,265  3.052     4.264      0.031    7.347   38.3%
Standard cells              32,288  10.697    8.451      0.058    19.206
==========================  ======  ========  =========  =======  ======  =====

Clock tree buffers include the trunk and the SRAM clock buffers. Other logic
includes the scan-enable tree (264 cells, 0.001 mW). Flops take 6.87 mW, of
which the lanes and the demapper take 4.87 mW, and the clock tree and gates
2.50 mW. The hold cells cost 0.58 mW. Removing half of them saves about 0.3
mW of the 1.9 mW that release 1.3 must find, so their gain is mostly in
area.

Clock-pin power by register group
---------------------------------

Each register group's flops, their internal power (mostly the clock pin's)
in release 1.2's power table and how often the group loads and changes in the
workload are tabled in the run record on clock gates on holding registers
(section Register groups), with the groups that release 1.3 puts behind gates
of their own. Of the 5.9 mW of flop internal power, 3.9 mW is in registers
that load in every cycle with data that change in nearly every cycle (the
lanes' multiplier and regeneration registers, the demapper's pipeline and the
soft-bit output stage), where a gate cannot pay.

Trial repairs
-------------

To test the reading below, the flow was run from synthesis on this branch's
sources (main at 0cd5fe2, with ECO 1 folded in) with ``THREADS=3``, each run
in a build folder of its own, with the change made in the flow scripts for
that run only and taken back after it. Hold cells are counted as in the
table above, on global routing's layout (or from the repair logs where that
stage stopped).

========================  ===========  =========  ==================================
Trial run                 Hold cells   Hold um2   Note
========================  ===========  =========  ==================================
``exp-base``, as main     3,908        n/a        global routing stopped: scan_en
                                                  tree deeper than 6 levels
``exp-m5``, margin 5 ps   3,785        310.1      1,012 cells at global routing for
                                                  4 endpoints
``exp-hmo``, no padding   3,396        n/a        3,074 at the repair stage, 125
of ends that meet it                              at global routing's last repair
``exp-hb``, HB2 to HB4    3,158        235.3      425 port buffers became HB2xp67
allowed everywhere
``exp-combo``, both, HB   2,386        185.3      final layout: FF hold +1.1 ps,
cells for hold repair                             SS setup +29.0 ps, 4,776.1 um2
only                                              of cells, by the layout tool
========================  ===========  =========  ==================================

Lowering the margin from 10 to 5 ps saved only 123 cells, because the last
hold repair at global routing pads ends that already meet the margin: in
``exp-m5`` it found 4 endpoints under 5 ps (worst +2.4 ps) and inserted
1,012 cells and resized 476 to reach +8.0 ps. Telling the repair to leave
the ends that meet the margin alone cut that repair to 125 cells. The kit's
hold buffers, allowed only around the hold repair, took the repair stage
from 2,884 cells to 2,050. Both together gave 2,386 hold cells and 185 um2
of them, about half of release 1.2's area, and 4,776 um2 of cells in all.
The layout tool's FF hold on that final layout is +1.1 ps, against 10.0 ps
after global routing, because no end is kept above the margin any more and
routing took up to 9 ps from the worst ends. Even with the hold buffers
allowed only around the hold repair, 31 input port buffers were resized to
HB2xp67 by it.

Sign-off's timing alone was run on ``exp-combo``'s final DEF, with a
configuration that includes the project's limits and common files and names
``build/exp-combo`` for the layout::

    signoff run <configuration> --only slack --out build/signoff-exp-combo -j 3

It passed 36 of 36 items in 274 s, with setup +35.0 ps at SS func and hold
+1.5 ps at FF and +19.0 ps at SS (release 1.2: +38.5, +8.6 and +20.4 ps).

Reading
-------

About 10 ps of the hold budget is margin and 8 ps uncertainty, against a
disagreement between the layout tool and sign-off that stays within 3.8 ps
on the final layout. The margin itself is not what costs the cells. The
padding of ends that already meet it is, at global routing above all, where
release 1.1 put 1,170 cells on 281 endpoints that all had positive slack.
The repair should pad only the ends that miss the margin, and the margin
should then stay near 10 ps, because it now carries the change from the
repair's wire estimates to the extracted layout as well (9 ps at the worst
end in ``exp-combo``, and up to 44 ps at SRAM pins between placement
estimates and sign-off). A margin of 5 ps would cover the two timers'
disagreement alone.

The repair uses BUFx2 and BUFx4, at about 12 and 16 ps for 0.073 and
0.102 um2 (``hold_buffers.py``, FF, 10 ps slew, 1.44 fF). The kit's hold
buffers give about twice the delay for the area (HB2xp67 22 ps at
0.073 um2, HB3xp67 30 ps at 0.088 um2, HB4xp67 38 ps at 0.102 um2). They are
barred by the ``*xp*_ASAP7*`` pattern of ``DONT_USE``, which is meant for the
kit's weak cells, and they should be allowed for hold repair alone, with the
port buffers kept out of its reach. The scan links stay the largest class in
every trial (1,286 cells in ``exp-combo``). Stitching each chain so that the
flops of one clock gate stay together would remove most of them, because
links inside one gate's group were never padded.

Not checked
-----------

The trial runs went through the layout tool's own checks only, and
``exp-combo`` through sign-off's timing as well. No other sign-off check, no
equivalence check and no power figure was run on any trial, and no trial
restitched the scan chains. The global-route repair's own wire estimates
cannot be read from a DEF, so the comparison of repair-time estimates with
sign-off uses placement estimates on ``7_1_groute.def``. The paths were
timed in func mode only. Shift mode checks the same SI pins with the same
clocks, and its endpoint slacks below 30 ps equal func's. Hold at SS was not
compared. The SRAM figures rest on the typical-only SRAM model. Whether
main's flow also stops at global routing with 8 threads, as the release
was built, was not checked.
