Release 1.4 flow: closing the block at 909 ps
=============================================

Release 1.4 clocks func at 909 ps (1.1 GHz) on release 1.3's outline, pins and
RTL. The run record Release 1.4 paths placed and routed release 1.3's netlist,
synthesized at 1.0 GHz, with the new clock and nothing else changed. It met
setup after the placement repair, but only just, and it showed where the
period bites. This record gives the two changes made from it and from the
hold record of the SRAMs, and the layouts they gave. Every layout here was
built at eight threads.

What the paths showed
---------------------

At the first global placement 21 endpoints failed at SS (WNS -56.4 ps, TNS
-375.3 ps): 17 in the lanes' complex multipliers, from coefficient_q through
the partial products to the product registers, and 4 in the demapper's gain
scaling. They are 19 to 28 cells of arithmetic over about 25 um of wire, with
1.3% of their delay in the wires, so no floorplan change or region helps
them. The coefficient fan-out over the SRAMs kept at least 449 ps and the
register file's read ports at least 271 ps. The netlist had been mapped for a
1,000 ps clock, so its carry chains were built for a longer cycle.

Changes
-------

**Synthesis at 909 ps.** Synthesis reads the func SDC, whose period is now
909 ps, so it maps the multipliers' adders and the demapper's scaling for the
new cycle. The netlist grew from 24,892 to 25,564 cells and by 81 um2 of
standard cells (synthesis log, estimate of the whole at 909 ps: -73.6 ps,
against -91.6 ps for release 1.3's netlist at 1,000 ps). At the first global
placement one endpoint failed by 0.3 ps (lane to combiner), against 21. The
repair then has less to do, and the routed block uses fewer SLVT cells
(13.5% against 18.0%).

**SRAM clocks ahead of their launching registers** (run record Release 1.4
SRAM hold). The SRAMs were clocked from their nearest ungated leaf, 9 to 19
ps after the earliest register that launches into them at FF, so a flop and
an inverter into an SRAM pin fell short of the SRAM's 50 ps hold and repair
padded 587 SRAM pins one by one. flow/sram_hold.tcl now hangs each SRAM's
clock buffer, moved to its clock pin, on the latest net of the ungated tree
that still leads the earliest launching register by 20 ps at FF. No hold cell
stands ahead of an SRAM pin, and the SRAM inputs keep the new hold margins
of the specification (section Timing budgets).

Results
-------

Flow figures come from the final report (``reports/final_func.figures``),
sign-off figures from ``signoff run --only`` on the same layout, hold cells
from ``make hold-cells`` and the paths from ``make setup-paths``.

===================================  ==================  ==================  ==================
Item                                 base (release 1.3   r1: synthesis at    r2: and SRAM
                                     netlist)            909 ps              clocks ahead
===================================  ==================  ==================  ==================
Commit                               173e10b             173e10b             5202cdc
Failing endpoints at first global    21 (lane 17,        1 (lane to          1 (the same
placement, SS                        demapper 4),        combiner),          placement)
                                     -56.4 ps            -0.3 ps
Setup at SS, flow, routed            +28.0 ps            +27.2 ps            +26.6 ps
Setup at SS, sign-off                not run             +32.5 ps            +31.0 ps
Hold at FF, sign-off                 not run             +4.0 ps             +3.6 ps
Hold-repair cells                    1,263               1,206               557
Hold cells at SRAM pins              552                 587                 0
SLVT share                           18.0%               13.5%               14.7%
Cells after routing                  29,386              29,207              28,649
Cell area (flow)                     4,677.5 um2         4,675.8 um2         4,626.8 um2
Standard cells' power at TT          not run             17.62 mW            17.71 mW
===================================  ==================  ==================  ==================

Sign-off of r1 (``--only parasitics,slack,clocks,power,ir``) gave setup
+32.5 ps at SS and +212.5 ps at FF, hold +18.1 ps at SS and +4.0 ps at FF,
1.24% IR drop and 60.3 mW in all. Sign-off of r2 (``--only`` with every
layout and timing check but DRC and LVS) gave setup +31.0 ps at SS, hold
+3.6 ps at FF, and 60.4 mW, of which 17.71 mW in the standard cells. The
goals of cell area and power passed there; the goal of the bench's
throughput needs the bench and was left to the whole run.

Moving the SRAM clocks up the tree cost 0.6 ps of flow setup and freed 649
hold cells. Hold cells ahead of logic, almost all behind input ports, rose
from 171 to 270 because the four coefficient SRAMs' buffers now share one
branch of the tree.

Not done
--------

No placement region, floorplan change, useful skew or RTL stage was tried:
the worst paths are deep arithmetic inside one unit, and setup was met once
synthesis mapped for the new clock. The worst paths are still the lanes'
multipliers (+27.3 ps in the open timer at r1), and 135 endpoints are
within 50 ps there, so the block has little room for a faster grade without
changes to the multipliers.
