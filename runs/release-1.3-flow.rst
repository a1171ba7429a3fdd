Release 1.3 flow: scan chains by clock leaf and cheaper hold repair
==================================================================

Release 1.2 carries 3,981 hold-repair cells (2,330 BUFx2 and 1,651 BUFx4,
338 um2, 6.9% of the cell area). This run record gives the causes found in the
flow and the changes made for them. Every layout below was built from main's
sources at 0cd5fe2 (ECO 1 folded into the RTL) on the release 1.2 outline and
pins.

Causes and changes
------------------

**Scan links across clock leaves.** The chains were stitched by location
after the first global placement, before the clock tree. A scan link then
joined flops of different leaf nets in 2,513 of 5,541 flop-to-flop links of
release 1.1's routed block, and each such link takes the skew between two
leaves, and behind a clock gate the gate's delay too. The placement-time
chains are now kept only as a first guess for the placer and the shift
constraints. After the tree (``restitch_scan_chains`` in flow/scan.tcl,
called from flow/clock.tcl) the SI pins and the scan_out connections are
taken off, the links with the buffers that repairs put on them are pruned,
and the chains are stitched again by clock leaf. The flops of one leaf net
are linked in a row by nearest neighbour. The leaves are cut into eight
bands by the height of their centres, splitting one leaf at each cut so that
the chains keep 693 and 694 flops, and each chain visits the leaves of the
lower half of its band eastwards and those of the upper half westwards, so
both of its ends lie near the west pins. The rule that the reset
synchronizer's first stage never drives a scan output is kept.

=========================  ================  ===================
Links (routed block)       release 1.1/1.2   run r7a
=========================  ================  ===================
Within one leaf net        3,028 (1.9 um)    5,262 (1.7 um)
Between leaf nets          2,513 (3.5 um)    279 (11.9 um, max 129 um)
SI behind a buffer         1,484             43
=========================  ================  ===================

Lengths are mean Manhattan distances between the two flops.

**BUFx4 as padding.** Hold repair pads with the buffers that the dont-use
list leaves, and the kit's BUFx4 (not BUFx4f) is the slowest of them, with an
input stage like BUFx2's: 19.6 ps at FF against 14.6 ps, at about the same
delay per area. After the tree the repair put in 2,025 BUFx2 and 903 BUFx4
(run base). The kit's delay cells were barred with the weak cells
(``*xp*``). Per area they give 1.5 to 2 times the delay at both corners
(Liberty, 20 ps input slew, 1.5 fF load, LVT) and leak less:

===========  =========  ==========  ==========  ==========  =========
Cell         Area um2   FF delay    FF ps/um2   SS delay    SS ps/um2
===========  =========  ==========  ==========  ==========  =========
BUFx2        0.0729     14.6 ps     200         24.6 ps     338
BUFx4        0.1021     19.6 ps     192         32.5 ps     319
HB1xp67      0.0583     17.3 ps     297         31.2 ps     535
HB2xp67      0.0729     25.0 ps     343         44.5 ps     611
HB3xp67      0.0875     32.4 ps     371         59.1 ps     676
HB4xp67      0.1021     40.5 ps     396         75.1 ps     736
===========  =========  ==========  ==========  ==========  =========

HB1xp67 to HB4xp67 (LVT only) are now ``HOLD_CELLS`` in flow/config.mk. They
are marked for hold repair alone (a layout hook, see the tools' README) and
are freed from the dont-use list only around hold repair (``repair_hold`` in
flow/setup.tcl). Freed for the whole stage, setup repair sized 401 port
buffers and 323 rebuffers down to HB1xp67.

**Padding of ends that meet.** The router's hold repair also pads ends that
already meet the margin unless told to pad missed ends alone (an option of
its own, given in a layout hook; see the tools' README). On global routes it
put 899 buffers on 115 missed ends, and the ECO put 387 on one end (run r2).
All hold repair now pads missed ends alone.

**Margin.** The flow's routed FF hold slack of every endpoint was compared
with sign-off's (``signoff run signoff/tomintoul.toml --only timing``) on two
layouts. The flow reads at most 2.8 ps more than sign-off at the ends within
10 ps of the repair margin (median 0.4 ps over all 12,219 endpoints), and it
is pessimistic by up to 33 ps elsewhere:

==================  ===============  ==================  ==================
Run                 Flow FF slack    Ends in the range   Flow over sign-off
==================  ===============  ==================  ==================
r4 (margin 10 ps)   5 to 15 ps       824                 2.8 ps at most
r7a (margin 4 ps)   0 to 10 ps       218                 2.4 ps at most
==================  ===============  ==================  ==================

Detailed routing took up to 7.8 ps off the slack that repair left on global
routes (margin 10 ps, final flow hold 2.2 ps in run r6a), and the ECO stage
repaired hold only below 0. The margin is now 4 ps, and the ECO repairs hold
whenever the routed slack is below the margin (23 cells in run r7a).

**scan_en tree.** Main's flow stopped at global route on every layout here::

    Error: groute.tcl, 35 scan_en tree is deeper than 6 levels

The tree's top level hung on the port's own net, so the weak port driver
drove seven buffers across the die, and repair_design chained six repeaters
behind it. The tree is now built up to one buffer at the centre of the top
level, and the check reports 4 levels (5 after repair on global routes).

**Rebuffers and port buffers.** The 1,528 rebuffer cells (105 um2) come from
the timing-driven global placement, which buffered 167.5 um2 at overflow 0.32
and took back 20.5 um2 at 0.18. With ``-keep_resize_below_overflow 0`` the
placer keeps none, but repair_design then adds 357 buffers for slew, and the
cell area fell by 1 and 22 um2 on two seeds while setup lost 5 and 8 ps. No
over-repair showed, and the setting was left. The 444 port buffers are
inserted as BUFx4f and sized to BUFx2 by the repairs (32 um2), except 23
inputs that hold repair sized to delay cells. Sign-off's electrical check
asks for a buffer on every port, so they stay.

Runs
----

Figures are the flow's routed reports (final_func.figures at SS and FF,
shift setup from final_shift.figures), hold cells are the ``hold*``
instances of final.v. Release 1.2's figures are sign-off's.

=======  ==========================================  =======  ==========  ======  =======  =======
Run      Change                                      Hold     Area um2    Setup   Hold FF  Shift
=======  ==========================================  =======  ==========  ======  =======  =======
r1.2     release 1.2 (sign-off)                      3,981    4,933.9     +38.5   +8.6     +1,671
base     main at 0cd5fe2                             stopped at global route (scan_en depth)
r1       chains by clock leaf                        stopped at global route (scan_en depth)
r2       r1, scan_en root buffer at the pin          3,112    4,845.4     +35.4   +12.3    +1,650
r3       r2, delay cells, missed ends only           1,215    4,665.9     +33.2   +10.1    +1,659
r4       r3, scan_en tree to one buffer              1,049    4,680.1     +28.2   +5.4     +1,695
r5a      r4, placer keeps its second repair only     1,203    4,686.8     +32.3   +4.2     +1,650
r5b      r4, placer keeps no repair                  1,187    4,658.1     +20.0   +5.2     +1,750
r6a      r4, placement seed 2                        1,016    4,650.2     +32.8   +2.2     +1,561
r6b      r5b, placement seed 2                       1,222    4,649.2     +27.9   +3.6     +1,704
r7c      r4, ECO repairs hold below the margin       1,091    4,682.5     +28.2   +10.2    +1,695
r7a      r7c, margin 4 ps                            856      4,668.9     +29.1   +4.2     +1,693
r8       r7a, placement seed 2                       755      4,637.4     +39.0   +4.3     +1,588
=======  ==========================================  =======  ==========  ======  =======  =======

Times are in ps. Runs r2 and r3 kept one slew miss on the scan_en root net
(323 ps against 320 ps), which the tree of r4 removed. Run r7a is the
candidate, committed as 8e93701, and a clean rebuild in build/flow gave the
same figures and the same final.def.

Sign-off's timing groups (``--only timing``) on r4 and r7a, in ps:

==================  =========  =========
Figure              r4         r7a
==================  =========  =========
Setup, func SS      +33.0      +34.0
Hold, func FF       +4.4       +3.0
Hold, func SS       +26.7      +15.7
Setup, shift SS     +1,695     +1,694
==================  =========  =========

Both passed parasitics, electrical, slack, corners, exceptions, constrained,
clocks and sdc. Of r7a's 856 hold cells, 474 drive flop D pins (most behind
AO32 gates and inverters), 259 drive SRAM inputs, 86 drive other logic and 37
drive scan inputs.

Checks on the candidate
-----------------------

On build/flow (run r7a rebuilt), ``make scripts-signoff`` passed but for
sram-margin, which reads sign-off's extraction from build/signoff/tomintoul
and found none there. Run again with ``SRAM_PARASITICS`` on the extraction of
the ``--only timing`` run of r7a, whose final.def is the same file, it
passed::

    scan chains 8, flops 5549, all seen (lengths 693 to 694, 758 shift cycles)
    reset-4state: control outputs known from edge 3 with rst_n low at edges 1 to 6, ready after edge 9, 21 edges checked
    SLVT share 9.3% (2729 of 29386 cells), limit 35%
    utilization 53.5% at first placement (32899 instances), wanted 52% within 2%
    regfile-report: read paths met at ss and ff, no exception applies
    FIGURE sram_hold_in_ff_min_ps 3.0 (at u_coef_mem.g_sram[1].u_sram.u_macro/wd_in[80])
    sram-margin: SRAM paths met at FF, see build/scripts/sram-margin/sram_margin_FF.rpt
    loop_cycles 14

``make check-layout`` and ``make equivalence-final`` (scan_en held at 0)
passed. Sign-off's placement and routing checks passed on build/flow.

Hold at the SRAM inputs at FF fell from 13.5 ps (release 1.1) to 3.0 ps, an
estimate on the typical-only SRAM model with its wider derate.

Not checked
-----------

No whole sign-off was run, so power, IR drop, gate-level simulation, the views
and the abstract were not checked on the new layout. Standard-cell power was
not measured. In release 1.2's power report the hold cells took 0.58 mW and
the rebuffers 1.75 mW of the 19.2 mW, so the hold cells alone cannot bring
standard-cell power to 17.3 mW. The placement seed moved the hold cells by up
to 101 and the cell area by up to 31 um2 (runs r4 and r6a, r7a and r8), and
each setting above was judged on one or two seeds.
