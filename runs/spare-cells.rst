Spare cells
===========

The block now carries 26 groups of spare cells, so that a functional fix after
hand-off can be made in metal alone. The placement stage adds them right after
the first global placement, once the chains are stitched and the ports
buffered, so they count in the utilization at first placement and are
legalized by the stage's detailed placement. Each group holds a flop, a NAND2,
a NOR2, an AOI21, an OAI21, an AO22 for a 2:1 mux (the kit has none), INVx1,
INVx2, INVx4, BUFx2 and BUFx4f, all LVT, and a TIELOx1 that holds every input
low, the flop's clock included. Outputs are open. The groups sit at the
medians of slices of each unit's registers, found by name: three in each lane,
three in the register file, four in the demapper, one in the combiner, two in
the unpacker, two in the coefficient read register and two in the output
stage. The rule is in the specification (Floorplan, Spare cells)::

    spare group 00: g_lane\[0\].u_lane.*, slice 1 of 3, at (27.8, 32.0)
    spare group 12: u_regfile.*, slice 1 of 3, at (152.4, 59.6)
    spare group 25: u_softbit_buf.llr_*, slice 2 of 2, at (268.7, 6.9)
    spares: 26 groups, 312 cells

All but the flops are dont_touch, and the routed block still holds all 312 on
their own masters (32.6 um2). Repair reports the tie nets it may not split::

    [WARNING RSZ-9918] 26 constant output(s), such as spare_00_tie/L, hold too
    many pins or too much wire and were left so.

Flow checks
-----------

Timing set-up listed the 26 spare flops as unclocked register pins, which
stopped the flow's own check of the constraints. That check now passes
unclocked clock pins of ``spare_NN_flop`` and nothing else. The scan-shift
script failed the routed netlist with ``FAIL scan-shift: 26 flops are on no
chain, such as spare_00_flop``, so it now leaves out flops named ``spare_``.
It then passed (8 chains of 693 to 694 flops, 758 shift cycles).
check_floorplan passed on the placed and the routed layout, and failed the
turned-SRAM layout as before. Its chain check counts scan flops only, so the
spare flops needed no change there. The equivalence of the placed netlist with
the RTL passed.

Figures
-------

Before is the current layout (run slot-numbers, rebuilt in build/flow), after
is the layout with spares (run spare-cells, build/flow-spares). Setup and hold
are from sign-off's slack check, in func mode. The cells are the flow's count
of the routed block, utilization is sign-off's.

======================================  ==============  ==============
Figure                                  slot-numbers    spare-cells
======================================  ==============  ==============
Setup at SS                             +40.9 ps        +38.5 ps
Hold at FF                              +8.6 ps         +8.6 ps
Setup at SS, flow's routed report       +33.5 ps        +32.4 ps
Utilization at first placement          53.4%           53.5%
Utilization, routed                     54.6%           55.0%
Cell area                               4,817.7 um2     4,933.9 um2
Cells, routed                           31,226          32,174
Spare cells                             0               312
======================================  ==============  ==============

The spares cost 2.4 ps of setup slack at sign-off and no hold. The block
grew by 948 cells, of which only 312 are spares. A rebuild of the commit
before the change gave build/flow's figures exactly, so the flow repeats
itself and the other 636 cells follow from the spares. Legalizing the groups
added 248 um to the cells' total displacement, the tree came out different
(7.2 ps of skew against 13.0 ps), and hold repair added 195 more buffers than
before after the tree and 421 more at global route. A trial build with every
group one row higher gave 31,977 cells, with 161 and 344 more hold buffers.
These buffers cost area but no slack, and were left as they are.

Sign-off
--------

Each was a ``--only`` run on a copy of the configuration with its files
pointed at build/flow-spares::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed

Structure found no unread input, open output or constant output to list, and
constrained counts no register whose clock pin is tied, so no [[allow]] entry
was needed and the flops stay in the groups. Equivalence compared 5,549
registers, the spare flops left out as they drive nothing. The rtl check is
still not a full proof, with 798 of 17,905 compare points resting on 20,000
random cycles (796 before).

No whole sign-off was run. The record check will see the new cell count, and
the power, IR drop and DRC figures were not measured on this build.
